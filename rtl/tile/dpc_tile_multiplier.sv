// ----------------------------------------------------------------------
// dpc_tile_multiplier.sv    subword partial products of one byte pair
// ----------------------------------------------------------------------

// The sub-products of a format share one array of eight rows, in the
// manner of the sub-units of "Design and Evaluation of a
// Precision-Scalable Block Floating-Point Multiplier", section 3.1.4.
// Row r holds a[i] & b[r] for the sub-product that b[r] belongs to, at
// its weight within that sub-product, so every sub-product starts at bit
// 0 and the rows add up to the sum of the byte's products. Signs use the
// Baugh-Wooley form: a bit holding exactly one sign bit of its
// sub-product is inverted, and the term stage adds the constant that
// this leaves, once per column.

module dpc_tile_multiplier #(
  parameter int ROW_BITS = 15
) (
  input  logic [7:0]                a,
  input  logic [7:0]                b,
  input  logic [2:0]                format_select,
  output logic [7:0][ROW_BITS-1:0]  rows
);

  for (genvar row = 0; row < 8; row++) begin : g_row
    for (genvar position = 0; position < ROW_BITS; position++) begin : g_position
      logic [2:0] candidate;

      // One candidate bit per format, sub-products of 8, 4 and 2 bits
      for (genvar format = 0; format < 3; format++) begin : g_format
        localparam int SIZE   = 8 >> format;
        localparam int GROUP  = (row / SIZE) * SIZE;
        localparam int OFFSET = row - GROUP;
        localparam int INDEX  = GROUP + position - OFFSET;
        localparam int SIGN   = GROUP + SIZE - 1;

        if (position >= OFFSET && position < OFFSET + SIZE) begin : g_bit
          localparam bit INVERT = (INDEX == SIGN) != (row == SIGN);

          assign candidate[format] = format_select[format] & ((a[INDEX] & b[row]) ^ INVERT);
        end else begin : g_empty
          assign candidate[format] = 1'b0;
        end
      end

      assign rows[row][position] = |candidate;
    end
  end

endmodule
