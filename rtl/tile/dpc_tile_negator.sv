// ----------------------------------------------------------------------
// dpc_tile_negator.sv    conditional two's complement negation
// ----------------------------------------------------------------------

// The negation inverts every bit above the lowest set bit, so each bit
// is flipped by the OR of the bits below it. Those ORs are a Sklansky
// prefix tree of kept nets that does not depend on the negate input,
// which meets the tree only at the last gate.

module dpc_tile_negator #(
  parameter int WIDTH = 46
) (
  input  logic [WIDTH-1:0] value,
  input  logic             negate,
  output logic [WIDTH-1:0] result
);

  localparam int SPAN   = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  // Level l merges the upper half of each block of 2^l bits with the top
  // of its lower half
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    (* keep *) logic [SPAN-1:0] any_set;

    for (genvar position = 0; position < SPAN; position++) begin : g_position
      localparam int HALF  = (level == 0) ? 1 : (1 << (level - 1));
      localparam int BELOW = (position / HALF) * HALF - 1;

      if (level == 0) begin : g_bit
        assign any_set[position] = value[position];
      end else if ((position / HALF) % 2 == 1) begin : g_merge
        assign any_set[position] = g_level[level-1].any_set[position] | g_level[level-1].any_set[BELOW];
      end else begin : g_pass
        assign any_set[position] = g_level[level-1].any_set[position];
      end
    end
  end

  // Result
  assign result = value ^ {g_level[LEVELS].any_set & {SPAN{negate}}, 1'b0};

endmodule
