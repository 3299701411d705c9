--- a/model/dpc_model_pkg.sv
+++ b/model/dpc_model_pkg.sv
@@ -347,4 +347,19 @@
     return difference <= half_ulp + bound;
   endfunction
 
+  // ====================================================================
+  // ERROR register
+  // ====================================================================
+
+  // OVERFLOW is set by a result of either infinity taken on the results
+  // port. NaN and finite results leave it as it is.
+  function automatic bit result_overflows(logic [31:0] result);
+    return result[30:0] == FP32_INFINITY[30:0];
+  endfunction
+
+  // ERROR after one clk edge, a set winning over a clear of the same bit
+  function automatic logic [31:0] error_next(logic [31:0] error, logic [31:0] set, logic [31:0] clear);
+    return (error & ~clear) | set;
+  endfunction
+
 endpackage
