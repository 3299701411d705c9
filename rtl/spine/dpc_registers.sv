// ----------------------------------------------------------------------
// dpc_registers.sv    core-domain registers and ring handshakes
// ----------------------------------------------------------------------

module dpc_registers
  import dpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // Ring domain, write handshake
  input  logic                 ring_held,
  input  logic                 write_request,
  input  logic [4:0]           write_register,
  input  logic [16:0]          write_fields,
  output logic                 core_held,
  output logic                 write_acknowledge,

  // Ring domain, mirror handshake
  input  logic                 mirror_acknowledge,
  output logic                 mirror_request,
  output logic [16:0]          mirror_shape,
  output logic [2:0]           mirror_error,
  output logic [2:0]           mirror_status,

  // Shape
  output logic [7:0]           shape_blocks,
  output logic [6:0]           shape_rows,
  output logic                 shape_first,
  output logic                 shape_last,

  // Error and status
  input  logic                 error_code3,
  input  logic                 error_change,
  input  logic                 error_cut,
  input  logic                 pass_active,
  input  logic                 load_open,
  input  logic                 result_waiting
);

  localparam logic [4:0] ADDRESS_SHAPE = 5'd0;
  localparam logic [4:0] ADDRESS_ERROR = 5'd1;

  // ====================================================================
  // Synchronizers
  // ====================================================================

  logic                        ring_held_sync;
  logic                        write_request_sync;
  logic                        mirror_acknowledge_sync;

  dpc_sync_2ff u_sync_ring_held (
    .clk      (clk),
    .data_in  (ring_held),
    .data_out (ring_held_sync)
  );

  dpc_sync_2ff u_sync_write_request (
    .clk      (clk),
    .data_in  (write_request),
    .data_out (write_request_sync)
  );

  dpc_sync_2ff u_sync_mirror_acknowledge (
    .clk      (clk),
    .data_in  (mirror_acknowledge),
    .data_out (mirror_acknowledge_sync)
  );

  // ====================================================================
  // Link state
  // ====================================================================

  // core_held rises with the core reset and stays until ring_held
  // answers, so that even a short reset reaches the ring stop. This side
  // keeps both handshakes cleared while either side is held.
  logic                        link_down;

  always_ff @(posedge clk) begin
    if (!reset_n)
      core_held <= 1'b1;
    else
      core_held <= core_held & ~ring_held_sync;
  end

  assign link_down = ~reset_n | core_held | ring_held_sync;

  // ====================================================================
  // Write handshake
  // ====================================================================

  // The buffered register and data are held in the ring domain while
  // the request is open, and are read only in the cycle of the apply.
  logic                        write_apply;

  assign write_apply = ~link_down & (write_request_sync != write_acknowledge);

  always_ff @(posedge clk) begin
    if (link_down)
      write_acknowledge <= 1'b0;
    else if (write_apply)
      write_acknowledge <= ~write_acknowledge;
  end

  // ====================================================================
  // Registers
  // ====================================================================

  logic [2:0]                  error;
  logic [2:0]                  error_clear;
  logic [2:0]                  error_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shape_blocks <= 8'd0;
      shape_rows   <= 7'd0;
      shape_first  <= 1'b1;
      shape_last   <= 1'b1;
    end else if (write_apply && write_register == ADDRESS_SHAPE) begin
      shape_blocks <= write_fields[7:0];
      shape_rows   <= write_fields[14:8];
      shape_first  <= write_fields[15];
      shape_last   <= write_fields[16];
    end
  end

  // A set wins over a clear of the same bit
  assign error_set   = {error_cut, error_change, error_code3};
  assign error_clear = (write_apply && write_register == ADDRESS_ERROR) ? write_fields[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      error <= 3'd0;
    else
      error <= (error & ~error_clear) | error_set;
  end

  // ====================================================================
  // Mirror handshake
  // ====================================================================

  // A new snapshot is taken only once the ring stop has copied the last
  // one, so the snapshot is stable whenever the ring stop reads it.
  logic                        mirror_take;

  assign mirror_take = ~link_down & (mirror_acknowledge_sync == mirror_request);

  always_ff @(posedge clk) begin
    if (link_down)
      mirror_request <= 1'b0;
    else if (mirror_take)
      mirror_request <= ~mirror_request;
  end

  always_ff @(posedge clk) begin
    if (mirror_take) begin
      mirror_shape  <= {shape_last, shape_first, shape_rows, shape_blocks};
      mirror_error  <= error;
      mirror_status <= {result_waiting, load_open, pass_active};
    end
  end

endmodule
