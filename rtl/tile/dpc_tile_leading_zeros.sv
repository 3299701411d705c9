// ----------------------------------------------------------------------
// dpc_tile_leading_zeros.sv    leading-zero count by a binary tree
// ----------------------------------------------------------------------

// The count is valid where zero is low. The levels are kept nets, so
// that synthesis does not fold the tree back into a priority chain.

module dpc_tile_leading_zeros #(
  parameter  int WIDTH      = 46,
  localparam int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count,
  output logic                  zero
);

  localparam int SIZE = 1 << COUNT_BITS;

  // Value padded below to a power of two
  logic [SIZE-1:0] padded;

  assign padded = {value, {(SIZE-WIDTH){1'b0}}};

  // Group g of a level covers bits [g*2^level +: 2^level]. Its found flag
  // is set where any of them is, and its count holds the zeros above the
  // first one in its low bits.
  for (genvar level = 0; level <= COUNT_BITS; level++) begin : g_level
    localparam int GROUPS = SIZE >> level;

    (* keep *) logic [GROUPS-1:0]                 found;
    (* keep *) logic [GROUPS-1:0][COUNT_BITS-1:0] zeros;

    if (level == 0) begin : g_bits
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign found[group] = padded[group];
        assign zeros[group] = '0;
      end
    end else begin : g_merge
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic upper_found;

        assign upper_found  = g_level[level-1].found[2*group+1];
        assign found[group] = upper_found | g_level[level-1].found[2*group];

        always_comb begin
          zeros[group]          = upper_found ? g_level[level-1].zeros[2*group+1] : g_level[level-1].zeros[2*group];
          zeros[group][level-1] = ~upper_found;
        end
      end
    end
  end

  assign count = g_level[COUNT_BITS].zeros[0][COUNT_BITS-1:0];
  assign zero  = ~g_level[COUNT_BITS].found[0];

endmodule
