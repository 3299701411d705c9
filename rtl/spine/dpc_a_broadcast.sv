// ----------------------------------------------------------------------
// dpc_a_broadcast.sv    A port register and pair broadcast
// ----------------------------------------------------------------------

module dpc_a_broadcast
  import dpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // A port and beat control
  input  logic                          a_valid,
  input  logic                          a_admit,
  input  logic [63:0]                   a_data,
  input  logic [7:0]                    a_scale,
  input  logic [1:0]                    a_format,
  input  logic [7:0]                    beat_word,
  input  logic [7:0]                    beat_block,
  input  logic [6:0]                    beat_row,
  input  logic                          beat_first,
  input  logic                          beat_last,
  input  logic                          beat_cut,
  input  logic                          beat_error,
  input  logic                          chunk_first,
  input  logic                          chunk_last,

  // Pair registers
  output logic [TILES/2-1:0]            pair_valid,
  output logic [TILES/2-1:0][63:0]      pair_data,
  output logic [TILES/2-1:0][7:0]       pair_scale,
  output logic [TILES/2-1:0][1:0]       pair_format,
  output logic [TILES/2-1:0][7:0]       pair_word,
  output logic [TILES/2-1:0][7:0]       pair_block,
  output logic [TILES/2-1:0][6:0]       pair_row,
  output logic [TILES/2-1:0]            pair_first,
  output logic [TILES/2-1:0]            pair_last,
  output logic [TILES/2-1:0]            pair_cut,
  output logic [TILES/2-1:0]            pair_error,
  output logic [TILES/2-1:0]            pair_chunk_first,
  output logic [TILES/2-1:0]            pair_chunk_last
);

  localparam int PAIRS = TILES / 2;

  // ====================================================================
  // A port register, edge 0
  // ====================================================================

  logic                                 port_valid;
  logic [63:0]                          port_data;
  logic [7:0]                           port_scale;
  logic [1:0]                           port_format;
  logic [7:0]                           port_word;
  logic [7:0]                           port_block;
  logic [6:0]                           port_row;
  logic                                 port_first;
  logic                                 port_last;
  logic                                 port_cut;
  logic                                 port_error;
  logic                                 port_chunk_first;
  logic                                 port_chunk_last;

  always_ff @(posedge clk) begin
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= a_valid & a_admit;
  end

  // Loaded on the admission register alone, to keep a_valid off the
  // enables. The broadcast is still quiet while the port is closed.
  always_ff @(posedge clk) begin
    if (a_admit) begin
      port_data        <= a_data;
      port_scale       <= a_scale;
      port_format      <= a_format;
      port_word        <= beat_word;
      port_block       <= beat_block;
      port_row         <= beat_row;
      port_first       <= beat_first;
      port_last        <= beat_last;
      port_cut         <= beat_cut;
      port_error       <= beat_error;
      port_chunk_first <= chunk_first;
      port_chunk_last  <= chunk_last;
    end
  end

  // ====================================================================
  // Pair registers, edge 1
  // ====================================================================

  // The hop from the port register to the farthest pair is about 350 um
  // and takes the whole cycle, so it carries no logic, not even a reset.
  // The valid bit clears one edge after the port register's.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_valid[pair]       <= port_valid;
      pair_data[pair]        <= port_data;
      pair_scale[pair]       <= port_scale;
      pair_format[pair]      <= port_format;
      pair_word[pair]        <= port_word;
      pair_block[pair]       <= port_block;
      pair_row[pair]         <= port_row;
      pair_first[pair]       <= port_first;
      pair_last[pair]        <= port_last;
      pair_cut[pair]         <= port_cut;
      pair_error[pair]       <= port_error;
      pair_chunk_first[pair] <= port_chunk_first;
      pair_chunk_last[pair]  <= port_chunk_last;
    end
  end

endmodule
