// ----------------------------------------------------------------------
// dpc_ring_stop.sv    register ring stop in the ring domain
// ----------------------------------------------------------------------

module dpc_ring_stop
  import dpc_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset_n,
  input  logic                 core_reset_n,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [47:0]          ring_in_data,
  input  logic [8:0]           ring_id,
  output logic                 ring_out_valid,
  output logic [47:0]          ring_out_data,

  // Core domain, write handshake
  input  logic                 core_held,
  input  logic                 write_acknowledge,
  output logic                 ring_held,
  output logic                 write_request,
  output logic [4:0]           write_register,
  output logic [16:0]          write_fields,

  // Core domain, mirror handshake
  input  logic                 mirror_request,
  input  logic [16:0]          mirror_shape,
  input  logic [2:0]           mirror_error,
  input  logic [2:0]           mirror_status,
  output logic                 mirror_acknowledge
);

  localparam logic [4:0] ADDRESS_SHAPE  = 5'd0;
  localparam logic [4:0] ADDRESS_ERROR  = 5'd1;
  localparam logic [4:0] ADDRESS_STATUS = 5'd2;

  // ====================================================================
  // Synchronizers
  // ====================================================================

  logic                        core_held_sync;
  logic                        write_acknowledge_sync;
  logic                        mirror_request_sync;

  dpc_sync_2ff u_sync_core_held (
    .clk      (ring_clk),
    .data_in  (core_held),
    .data_out (core_held_sync)
  );

  dpc_sync_2ff u_sync_write_acknowledge (
    .clk      (ring_clk),
    .data_in  (write_acknowledge),
    .data_out (write_acknowledge_sync)
  );

  dpc_sync_2ff u_sync_mirror_request (
    .clk      (ring_clk),
    .data_in  (mirror_request),
    .data_out (mirror_request_sync)
  );

  // ====================================================================
  // Link state
  // ====================================================================

  // ring_held rises at the first ring edge of a ring reset or a held
  // core, and the handshake registers clear one ring cycle later, so the
  // core domain stops watching the toggles before they move.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      ring_held <= 1'b1;
    else
      ring_held <= core_held_sync;
  end

  // core_held reaches ring_held three ring edges late, so the stop also
  // holds on its own copy of the core reset. core_reset_n falls with
  // rst_n and rises at the second ring edge after rst_n rises. core_wait
  // stretches it by two ring edges: by then ring_held has been taken
  // from a sample of core_held at least one ring cycle after the rise,
  // when core_held is 1 for any reset, a pulse with no clk edge in it
  // included, until the core has seen ring_held. core_hold samples the
  // stretched copy at the edge that samples the packet, so a packet's
  // answer depends only on the state at that edge.
  logic [1:0]                  core_wait;
  logic                        core_hold;
  logic                        held;

  always_ff @(posedge ring_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      core_wait <= 2'b00;
    else
      core_wait <= {core_wait[0], 1'b1};
  end

  always_ff @(posedge ring_clk) begin
    core_hold <= ~core_wait[1];
  end

  assign held = ring_held | core_hold;

  // ====================================================================
  // Packet registers
  // ====================================================================

  logic                        packet_valid;
  logic [47:0]                 packet;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      packet_valid   <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      packet_valid   <= ring_in_valid;
      ring_out_valid <= packet_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    packet <= ring_in_data;
  end

  // ====================================================================
  // Answer in place
  // ====================================================================

  logic [1:0]                  command;
  logic [8:0]                  stop;
  logic [4:0]                  address;
  logic [31:0]                 data;
  logic                        addressed;
  logic                        buffer_full;
  logic                        mirror_valid;
  logic                        write_accept;
  logic                        read_accept;
  logic                        answer_acknowledge;
  logic [31:0]                 read_value;
  logic [31:0]                 answer_data;

  logic [16:0]                 shape_copy;
  logic [2:0]                  error_copy;
  logic [2:0]                  status_copy;

  assign command     = packet[47:46];
  assign stop        = packet[45:37];
  assign address     = packet[36:32];
  assign data        = packet[31:0];
  assign addressed   = packet_valid & (stop == ring_id) & ((command == RING_READ) | (command == RING_WRITE));
  assign buffer_full = (write_request != write_acknowledge_sync);

  assign write_accept       = addressed & (command == RING_WRITE) & ~buffer_full & ~held;
  assign read_accept        = mirror_valid & ~held;
  assign answer_acknowledge = (command == RING_WRITE) ? write_accept : read_accept;

  always_comb begin
    case (address)
      ADDRESS_SHAPE:  read_value = {14'd0, shape_copy[16:15], 1'b0, shape_copy[14:0]};
      ADDRESS_ERROR:  read_value = {29'd0, error_copy};
      ADDRESS_STATUS: read_value = {26'd0, 2'(COLUMNS), 1'b0, status_copy};
      default:        read_value = 32'd0;
    endcase
  end

  assign answer_data = ((command == RING_READ) & read_accept) ? read_value : data;

  always_ff @(posedge ring_clk) begin
    if (addressed)
      ring_out_data <= {answer_acknowledge ? RING_ACKNOWLEDGE : RING_REFUSED, stop, address, answer_data};
    else
      ring_out_data <= packet;
  end

  // ====================================================================
  // Write buffer
  // ====================================================================

  always_ff @(posedge ring_clk) begin
    if (held)
      write_request <= 1'b0;
    else if (write_accept)
      write_request <= ~write_request;
  end

  // Only the register fields are buffered. SHAPE bit 15 is no field.
  always_ff @(posedge ring_clk) begin
    if (write_accept) begin
      write_register <= address;
      write_fields   <= {data[17:16], data[14:0]};
    end
  end

  // ====================================================================
  // Mirror
  // ====================================================================

  logic                        mirror_copy;

  assign mirror_copy = ~held & (mirror_request_sync != mirror_acknowledge);

  always_ff @(posedge ring_clk) begin
    if (held) begin
      mirror_acknowledge <= 1'b0;
      mirror_valid       <= 1'b0;
    end else if (mirror_copy) begin
      mirror_acknowledge <= ~mirror_acknowledge;
      mirror_valid       <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (mirror_copy) begin
      shape_copy  <= mirror_shape;
      error_copy  <= mirror_error;
      status_copy <= mirror_status;
    end
  end

endmodule
