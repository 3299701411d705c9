// ----------------------------------------------------------------------
// dpc_tile_incrementer.sv    parallel-prefix incrementer
// ----------------------------------------------------------------------

// The carry into each bit is the carry in and the AND of all bits below.
// Those ANDs are a Sklansky prefix tree whose nodes are kept nets, so
// that synthesis cannot turn them into a chain. The carry out of the top
// bit is not formed.

module dpc_tile_incrementer #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] value,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int SPAN   = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  // Level l merges the upper half of each block of 2^l bits with the top
  // of its lower half
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    (* keep *) logic [SPAN-1:0] all_set;

    for (genvar position = 0; position < SPAN; position++) begin : g_position
      localparam int HALF  = (level == 0) ? 1 : (1 << (level - 1));
      localparam int BELOW = (position / HALF) * HALF - 1;

      if (level == 0) begin : g_bit
        assign all_set[position] = value[position];
      end else if ((position / HALF) % 2 == 1) begin : g_merge
        assign all_set[position] = g_level[level-1].all_set[position] & g_level[level-1].all_set[BELOW];
      end else begin : g_pass
        assign all_set[position] = g_level[level-1].all_set[position];
      end
    end
  end

  // Sum
  assign sum = value ^ {g_level[LEVELS].all_set & {SPAN{carry_in}}, carry_in};

endmodule
