--- a/model/dpc_model_pkg.sv
+++ b/model/dpc_model_pkg.sv
@@ -357,6 +357,12 @@
     return result[30:0] == FP32_INFINITY[30:0];
   endfunction
 
+  // NAN is set by a NaN result of either sign taken on the results port.
+  // Infinities and finite results leave it as it is.
+  function automatic bit result_nan(logic [31:0] result);
+    return result[30:23] == 8'hFF && result[22:0] != 23'd0;
+  endfunction
+
   // ERROR after one clk edge, a set winning over a clear of the same bit
   function automatic logic [31:0] error_next(logic [31:0] error, logic [31:0] set, logic [31:0] clear);
     return (error & ~clear) | set;
