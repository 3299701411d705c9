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
// sub-product is inverted, and the constant that this leaves is added
// once per column.

module dpc_tile_multiplier #(
  parameter int ROW_BITS = 15
) (
  input  logic [7:0]               a,
  input  logic [7:0]               b,
  input  logic [1:0][2:0]          format_select,
  output logic [7:0][ROW_BITS-1:0] rows
);

  // Whether any format inverts the bit at a row and position
  function automatic bit inverted(input int row, input int position);
    int size;
    int group;
    int offset;
    int index;
    int sign;
    bit result;
    result = 1'b0;
    for (int format = 0; format < 3; format++) begin
      size   = 8 >> format;
      group  = (row / size) * size;
      offset = row - group;
      index  = group + position - offset;
      sign   = group + size - 1;
      if (position >= offset && position < offset + size && ((index == sign) != (row == sign))) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // Rows 0 to 3 and rows 4 to 7 each read their own copy of the format
  // select. The B bit comes late from the memory, so it enters each
  // product bit at the last gate. Where a format inverts the bit, the bit
  // is a choice by B between two values formed from A and the format
  // alone, held as kept nets, since synthesis otherwise puts three gates
  // behind B.
  for (genvar row = 0; row < 8; row++) begin : g_row
    for (genvar position = 0; position < ROW_BITS; position++) begin : g_position
      logic [2:0] when_set;
      logic [2:0] when_clear;

      // One candidate bit per format, sub-products of 8, 4 and 2 bits
      for (genvar format = 0; format < 3; format++) begin : g_format
        localparam int SIZE   = 8 >> format;
        localparam int GROUP  = (row / SIZE) * SIZE;
        localparam int OFFSET = row - GROUP;
        localparam int INDEX  = GROUP + position - OFFSET;
        localparam int SIGN   = GROUP + SIZE - 1;

        if (position >= OFFSET && position < OFFSET + SIZE) begin : g_bit
          localparam bit INVERT = (INDEX == SIGN) != (row == SIGN);

          assign when_set[format]   = format_select[row/4][format] & (a[INDEX] ^ INVERT);
          assign when_clear[format] = format_select[row/4][format] & INVERT;
        end else begin : g_empty
          assign when_set[format]   = 1'b0;
          assign when_clear[format] = 1'b0;
        end
      end

      if (inverted(row, position)) begin : g_inverted
        (* keep *) logic set_value;
        (* keep *) logic clear_value;

        assign set_value           = |when_set;
        assign clear_value         = |when_clear;
        assign rows[row][position] = b[row] ? set_value : clear_value;
      end else begin : g_plain
        assign rows[row][position] = b[row] & (|when_set);
      end
    end
  end

endmodule
