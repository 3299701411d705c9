// ----------------------------------------------------------------------
// dpc_tile_product.sv    beat sum of products of one column
// ----------------------------------------------------------------------

module dpc_tile_product
  import dpc_pkg::*;
#(
  parameter int TERM_BITS = 19
) (
  input  logic                 clk,
  input  logic [63:0]          beat_data,
  input  logic [1:0]           beat_format,
  input  logic [63:0]          b_data,
  output logic [TERM_BITS-1:0] term
);

  localparam int MULTIPLIERS = 8;
  localparam int ROW_BITS    = 15;
  localparam int ROWS        = 8 * MULTIPLIERS;

  // Baugh-Wooley constant of all sub-products of a column, by format
  function automatic logic [TERM_BITS-1:0] correction(input int format);
    int size;
    int count;
    size  = 8 >> format;
    count = MULTIPLIERS * (8 / size);
    return TERM_BITS'(count * ((1 << size) - (1 << (2 * size - 1))));
  endfunction

  localparam logic [TERM_BITS-1:0] CORRECTION_MXINT8 = correction(0);
  localparam logic [TERM_BITS-1:0] CORRECTION_MXINT4 = correction(1);
  localparam logic [TERM_BITS-1:0] CORRECTION_MXINT2 = correction(2);

  // ====================================================================
  // Edge 2: column copy of the A beat
  // ====================================================================

  logic [63:0] a_data;
  logic [2:0]  format_select;

  always_ff @(posedge clk) begin
    a_data           <= beat_data;
    format_select[0] <= beat_format == FORMAT_MXINT8;
    format_select[1] <= beat_format == FORMAT_MXINT4;
    format_select[2] <= beat_format == FORMAT_MXINT2;
  end

  // ====================================================================
  // Edge 3: partial products compressed to carry-save
  // ====================================================================

  logic [ROWS-1:0][ROW_BITS-1:0]  product_rows;
  logic [ROWS-1:0][TERM_BITS-1:0] wide_rows;
  logic [TERM_BITS-1:0]           tree_sum;
  logic [TERM_BITS-1:0]           tree_carry;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
    dpc_tile_multiplier #(
      .ROW_BITS (ROW_BITS)
    ) u_multiplier (
      .a             (a_data[8*multiplier +: 8]),
      .b             (b_data[8*multiplier +: 8]),
      .format_select (format_select),
      .rows          (product_rows[8*multiplier +: 8])
    );
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_widen
    assign wide_rows[row] = TERM_BITS'(product_rows[row]);
  end

  dpc_tile_compressor #(
    .INPUTS (ROWS),
    .WIDTH  (TERM_BITS)
  ) u_compressor (
    .rows  (wide_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [TERM_BITS-1:0] partial_sum;
  logic [TERM_BITS-1:0] partial_carry;
  logic [2:0]           format_select_3;

  always_ff @(posedge clk) begin
    partial_sum     <= tree_sum;
    partial_carry   <= tree_carry;
    format_select_3 <= format_select;
  end

  // ====================================================================
  // Edge 4: correction and carry-propagate add
  // ====================================================================

  logic [TERM_BITS-1:0] correction_word;

  always_comb begin
    correction_word = '0;
    if (format_select_3[0]) begin
      correction_word = CORRECTION_MXINT8;
    end
    if (format_select_3[1]) begin
      correction_word = CORRECTION_MXINT4;
    end
    if (format_select_3[2]) begin
      correction_word = CORRECTION_MXINT2;
    end
  end

  always_ff @(posedge clk) begin
    term <= partial_sum + partial_carry + correction_word;
  end

endmodule
