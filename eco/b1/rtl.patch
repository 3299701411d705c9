--- a/rtl/dpc.sv
+++ b/rtl/dpc.sv
@@ -266,9 +266,15 @@
   logic                              mirror_request;
   logic                              mirror_acknowledge;
   logic [16:0]                       mirror_shape;
-  logic [2:0]                        mirror_error;
+  logic [3:0]                        mirror_error;
   logic [2:0]                        mirror_status;
 
+  // A result of either infinity taken on the port, seen at the port
+  // register's outputs, so that the flag adds no load to its inputs
+  logic                              error_overflow;
+
+  assign error_overflow = res_valid & res_ready & (res_data[30:0] == 31'h7F80_0000);
+
   dpc_registers u_registers (
     .clk                (clk),
     .reset_n            (core_reset_n),
@@ -290,6 +296,7 @@
     .error_code3        (error_code3),
     .error_change       (error_change),
     .error_cut          (error_cut),
+    .error_overflow     (error_overflow),
     .pass_active        (pass_active),
     .load_open          (load_open),
     .result_waiting     (result_waiting)
--- a/rtl/spine/dpc_registers.sv
+++ b/rtl/spine/dpc_registers.sv
@@ -20,7 +20,7 @@
   input  logic                 mirror_acknowledge,
   output logic                 mirror_request,
   output logic [16:0]          mirror_shape,
-  output logic [2:0]           mirror_error,
+  output logic [3:0]           mirror_error,
   output logic [2:0]           mirror_status,
 
   // Shape
@@ -33,6 +33,7 @@
   input  logic                 error_code3,
   input  logic                 error_change,
   input  logic                 error_cut,
+  input  logic                 error_overflow,
   input  logic                 pass_active,
   input  logic                 load_open,
   input  logic                 result_waiting
@@ -106,9 +107,9 @@
   // Registers
   // ====================================================================
 
-  logic [2:0]                  error;
-  logic [2:0]                  error_clear;
-  logic [2:0]                  error_set;
+  logic [3:0]                  error;
+  logic [3:0]                  error_clear;
+  logic [3:0]                  error_set;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -125,12 +126,12 @@
   end
 
   // A set wins over a clear of the same bit
-  assign error_set   = {error_cut, error_change, error_code3};
-  assign error_clear = (write_apply && write_register == ADDRESS_ERROR) ? write_fields[2:0] : 3'd0;
+  assign error_set   = {error_overflow, error_cut, error_change, error_code3};
+  assign error_clear = (write_apply && write_register == ADDRESS_ERROR) ? write_fields[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!reset_n)
-      error <= 3'd0;
+      error <= 4'd0;
     else
       error <= (error & ~error_clear) | error_set;
   end
--- a/rtl/spine/dpc_ring_stop.sv
+++ b/rtl/spine/dpc_ring_stop.sv
@@ -27,7 +27,7 @@
   // Core domain, mirror handshake
   input  logic                 mirror_request,
   input  logic [16:0]          mirror_shape,
-  input  logic [2:0]           mirror_error,
+  input  logic [3:0]           mirror_error,
   input  logic [2:0]           mirror_status,
   output logic                 mirror_acknowledge
 );
@@ -141,7 +141,7 @@
   logic [31:0]                 answer_data;
 
   logic [16:0]                 shape_copy;
-  logic [2:0]                  error_copy;
+  logic [3:0]                  error_copy;
   logic [2:0]                  status_copy;
 
   assign command     = packet[47:46];
@@ -158,7 +158,7 @@
   always_comb begin
     case (address)
       ADDRESS_SHAPE:  read_value = {14'd0, shape_copy[16:15], 1'b0, shape_copy[14:0]};
-      ADDRESS_ERROR:  read_value = {29'd0, error_copy};
+      ADDRESS_ERROR:  read_value = {28'd0, error_copy};
       ADDRESS_STATUS: read_value = {26'd0, 2'(COLUMNS), 1'b0, status_copy};
       default:        read_value = 32'd0;
     endcase
