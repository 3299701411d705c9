// ----------------------------------------------------------------------
// dpc_tile_adder.sv    parallel-prefix adder with carry in
// ----------------------------------------------------------------------

// The carries are a Sklansky prefix tree whose nodes are kept nets.
// Synthesis would otherwise plan the sum anew as a slower chain wherever
// its own estimate of the layout shows slack, and that chain misses the
// clock once placed. The carry out of the top bit is not formed.

module dpc_tile_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Carries into bits 1 to WIDTH-1 come from prefixes of bits 0 to
  // WIDTH-2
  localparam int SPAN   = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0] half_sum;
  logic [SPAN-1:0]  bit_generate;

  assign half_sum = a ^ b;

  always_comb begin
    bit_generate    = a[SPAN-1:0] & b[SPAN-1:0];
    bit_generate[0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  end

  // Level l merges the upper half of each block of 2^l bits with the top
  // of its lower half. A group's propagate is formed only while the
  // group has not yet reached bit 0, where its generate is the carry.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    (* keep *) logic [SPAN-1:0] group_generate;
    (* keep *) logic [SPAN-1:0] group_propagate;

    for (genvar position = 0; position < SPAN; position++) begin : g_position
      localparam int HALF  = (level == 0) ? 1 : (1 << (level - 1));
      localparam int BELOW = (position / HALF) * HALF - 1;

      if (level == 0) begin : g_bit
        assign group_generate[position]  = bit_generate[position];
        assign group_propagate[position] = (position > 0) ? half_sum[position] : 1'b0;
      end else if ((position / HALF) % 2 == 1) begin : g_merge
        assign group_generate[position] = g_level[level-1].group_generate[position]
                                        | (g_level[level-1].group_propagate[position] & g_level[level-1].group_generate[BELOW]);
        if ((position >> level) != 0) begin : g_propagate
          assign group_propagate[position] = g_level[level-1].group_propagate[position]
                                           & g_level[level-1].group_propagate[BELOW];
        end else begin : g_settled
          assign group_propagate[position] = 1'b0;
        end
      end else begin : g_pass
        assign group_generate[position]  = g_level[level-1].group_generate[position];
        assign group_propagate[position] = g_level[level-1].group_propagate[position];
      end
    end
  end

  // Sum
  assign sum = half_sum ^ {g_level[LEVELS].group_generate, carry_in};

endmodule
