// ----------------------------------------------------------------------
// dpc_reset_distribution.sv    core reset stages to the tile pairs
// ----------------------------------------------------------------------

module dpc_reset_distribution
  import dpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset_n,
  output logic [TILES/2-1:0]   pair_reset_n
);

  localparam int PAIRS = TILES / 2;

  logic west_reset_n;

  // West end stage
  always_ff @(posedge clk) begin
    west_reset_n <= core_reset_n;
  end

  // Pair stages
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_reset_n[pair] <= west_reset_n;
    end
  end

endmodule
