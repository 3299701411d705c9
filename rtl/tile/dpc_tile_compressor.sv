// ----------------------------------------------------------------------
// dpc_tile_compressor.sv    4:2 compressor tree over rows of bits
// ----------------------------------------------------------------------

// The tree stops at the first level with OUTPUTS rows or fewer. Sums are
// taken modulo 2^WIDTH: carries out of the top bit are dropped.
//
// Each 4:2 compressor is built from the parity of its four inputs in two
// levels of XOR, held apart by kept nets, so that its sum is three XOR
// gates deep. Synthesis would otherwise build it from two full-adder
// cells, whose weak sum outputs each take a slew buffer once placed.

module dpc_tile_compressor #(
  parameter int INPUTS  = 64,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 19
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] outputs
);

  // Rows left after one level
  function automatic int reduce(input int count);
    int remainder;
    remainder = count % 4;
    if (remainder == 3) begin
      remainder = 2;
    end
    return 2 * (count / 4) + remainder;
  endfunction

  // Rows at a level of the tree
  function automatic int rows_at(input int level);
    int count;
    count = INPUTS;
    for (int step = 0; step < level; step++) begin
      count = reduce(count);
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count  = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count  = reduce(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Carries of the bits below the top one
  function automatic logic [WIDTH-2:0] majority(input logic [WIDTH-2:0] x, input logic [WIDTH-2:0] y, input logic [WIDTH-2:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  localparam int LEVELS = depth();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][WIDTH-1:0] node;

    if (level == 0) begin : g_input
      assign node = rows;
    end else begin : g_reduce
      localparam int ABOVE     = rows_at(level - 1);
      localparam int QUADS     = ABOVE / 4;
      localparam int REMAINDER = ABOVE % 4;

      // 4:2 compressors
      for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
        logic [WIDTH-1:0]            in_0;
        logic [WIDTH-1:0]            in_1;
        logic [WIDTH-1:0]            in_2;
        logic [WIDTH-1:0]            in_3;
        logic [WIDTH-2:0]            first_carry;
        logic [WIDTH-1:0]            first_shifted;
        logic [WIDTH-2:0]            second_carry;
        (* keep *) logic [WIDTH-1:0] low_parity;
        (* keep *) logic [WIDTH-1:0] high_parity;
        (* keep *) logic [WIDTH-1:0] parity;

        assign in_0           = g_level[level-1].node[4*quad];
        assign in_1           = g_level[level-1].node[4*quad+1];
        assign in_2           = g_level[level-1].node[4*quad+2];
        assign in_3           = g_level[level-1].node[4*quad+3];
        assign first_carry    = majority(in_0[WIDTH-2:0], in_1[WIDTH-2:0], in_2[WIDTH-2:0]);
        assign first_shifted  = {first_carry, 1'b0};
        assign low_parity     = in_0 ^ in_1;
        assign high_parity    = in_2 ^ in_3;
        assign parity         = low_parity ^ high_parity;
        assign second_carry   = (parity[WIDTH-2:0] & first_shifted[WIDTH-2:0]) | (~parity[WIDTH-2:0] & in_3[WIDTH-2:0]);
        assign node[2*quad]   = parity ^ first_shifted;
        assign node[2*quad+1] = {second_carry, 1'b0};
      end

      // Leftover rows
      if (REMAINDER == 3) begin : g_triple
        logic [WIDTH-1:0] in_0;
        logic [WIDTH-1:0] in_1;
        logic [WIDTH-1:0] in_2;
        logic [WIDTH-2:0] carry_out;

        assign in_0              = g_level[level-1].node[4*QUADS];
        assign in_1              = g_level[level-1].node[4*QUADS+1];
        assign in_2              = g_level[level-1].node[4*QUADS+2];
        assign carry_out         = majority(in_0[WIDTH-2:0], in_1[WIDTH-2:0], in_2[WIDTH-2:0]);
        assign node[2*QUADS]     = in_0 ^ in_1 ^ in_2;
        assign node[2*QUADS+1]   = {carry_out, 1'b0};
      end else if (REMAINDER == 2) begin : g_pair
        assign node[2*QUADS]     = g_level[level-1].node[4*QUADS];
        assign node[2*QUADS+1]   = g_level[level-1].node[4*QUADS+1];
      end else if (REMAINDER == 1) begin : g_single
        assign node[2*QUADS]     = g_level[level-1].node[4*QUADS];
      end
    end
  end

  // Rows of the last level, and zero rows where it has fewer
  for (genvar row = 0; row < OUTPUTS; row++) begin : g_output
    if (row < rows_at(LEVELS)) begin : g_row
      assign outputs[row] = g_level[LEVELS].node[row];
    end else begin : g_zero
      assign outputs[row] = '0;
    end
  end

endmodule
