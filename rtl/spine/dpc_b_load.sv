// ----------------------------------------------------------------------
// dpc_b_load.sv    B port, address decode and write pipeline
// ----------------------------------------------------------------------

module dpc_b_load
  import dpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // B port
  input  logic                          b_valid,
  input  logic [63:0]                   b_data,
  input  logic [12:0]                   b_addr,
  input  logic                          b_admit,

  // Tile load pins
  output logic [TILES-1:0]              load_valid,
  output logic [TILES/2-1:0][1:0]       pair_target,
  output logic [TILES/2-1:0][7:0]       pair_word,
  output logic [TILES/2-1:0][63:0]      pair_data,

  // Words not yet written
  output logic                          load_busy
);

  localparam int         PAIRS        = TILES / 2;
  localparam logic [1:0] TARGET_SCALE = 2'd3;

  // ====================================================================
  // B port register, edge 0
  // ====================================================================

  // The write pipeline never stalls, so the port needs no second skid
  // entry behind the registered b_ready, of which b_admit is a copy.
  logic                                 port_valid;
  logic [63:0]                          port_data;
  logic [12:0]                          port_addr;

  always_ff @(posedge clk) begin
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= b_valid & b_admit;
  end

  always_ff @(posedge clk) begin
    if (b_admit) begin
      port_data <= b_data;
      port_addr <= b_addr;
    end
  end

  // ====================================================================
  // Decode, edge 1
  // ====================================================================

  logic [2:0]                           port_tile;
  logic [1:0]                           port_target;
  logic                                 target_written;
  logic [TILES-1:0]                     decode_valid;
  logic [1:0]                           decode_target;
  logic [7:0]                           decode_word;
  logic [63:0]                          decode_data;

  assign port_tile      = port_addr[12:10];
  assign port_target    = port_addr[9:8];
  assign target_written = (port_target == TARGET_SCALE) | (32'(port_target) < COLUMNS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        decode_valid[tile] <= port_valid & target_written & (port_tile == 3'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    decode_target <= port_target;
    decode_word   <= port_addr[7:0];
    decode_data   <= port_data;
  end

  // ====================================================================
  // Pair registers, edge 2
  // ====================================================================

  // Like the A broadcast, the hop to the pairs carries no logic, and the
  // pair valid bits clear one edge after the decode stage.
  always_ff @(posedge clk) begin
    load_valid <= decode_valid;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_target[pair] <= decode_target;
      pair_word[pair]   <= decode_word;
      pair_data[pair]   <= decode_data;
    end
  end

  // ====================================================================
  // Words in flight
  // ====================================================================

  // The tile registers its load pins at edge 3 and writes at edge 4.
  logic                                 tile_stage_busy;

  always_ff @(posedge clk) begin
    if (!reset_n)
      tile_stage_busy <= 1'b0;
    else
      tile_stage_busy <= |load_valid;
  end

  assign load_busy = port_valid | (|decode_valid) | (|load_valid) | tile_stage_busy;

endmodule
