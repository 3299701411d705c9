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

  localparam int MULTIPLIERS    = 8;
  localparam int ROW_BITS       = 15;
  localparam int ROWS           = 8 * MULTIPLIERS;
  localparam int PARTIAL_ROWS   = 8;
  localparam int PARTIAL_LEVELS = $clog2(ROWS / PARTIAL_ROWS);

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

  // Each half of each multiplier has its own copy of the format select,
  // so that no select fans out across the column.
  logic [63:0]                      a_data;
  logic [MULTIPLIERS-1:0][1:0][2:0] format_select;

  always_ff @(posedge clk) begin
    a_data <= beat_data;
    for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
      for (int half = 0; half < 2; half++) begin
        format_select[multiplier][half][0] <= beat_format == FORMAT_MXINT8;
        format_select[multiplier][half][1] <= beat_format == FORMAT_MXINT4;
        format_select[multiplier][half][2] <= beat_format == FORMAT_MXINT2;
      end
    end
  end

  // ====================================================================
  // Edge 3: partial products, first three levels of the tree
  // ====================================================================

  logic [ROWS-1:0][ROW_BITS-1:0]          product_rows;
  logic [TERM_BITS-1:0]                   correction_word;
  logic [ROWS-1:0][TERM_BITS-1:0]         wide_rows;
  logic [PARTIAL_ROWS-1:0][TERM_BITS-1:0] tree_rows;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
    dpc_tile_multiplier #(
      .ROW_BITS (ROW_BITS)
    ) u_multiplier (
      .a             (a_data[8*multiplier +: 8]),
      .b             (b_data[8*multiplier +: 8]),
      .format_select (format_select[multiplier]),
      .rows          (product_rows[8*multiplier +: 8])
    );
  end

  always_comb begin
    correction_word = '0;
    if (format_select[0][0][0]) begin
      correction_word = CORRECTION_MXINT8;
    end
    if (format_select[0][0][1]) begin
      correction_word = CORRECTION_MXINT4;
    end
    if (format_select[0][0][2]) begin
      correction_word = CORRECTION_MXINT2;
    end
  end

  // The constant takes bits that the first row leaves clear in the same
  // format (8 and up in MXINT8, 4 and up in MXINT4, 2 and up in MXINT2),
  // so it joins that row without a level of its own.
  for (genvar row = 0; row < ROWS; row++) begin : g_widen
    if (row == 0) begin : g_correction
      assign wide_rows[row] = TERM_BITS'(product_rows[row]) | correction_word;
    end else begin : g_plain
      assign wide_rows[row] = TERM_BITS'(product_rows[row]);
    end
  end

  dpc_tile_compressor #(
    .INPUTS  (ROWS),
    .OUTPUTS (PARTIAL_ROWS),
    .WIDTH   (TERM_BITS)
  ) u_compressor_3 (
    .rows    (wide_rows),
    .outputs (tree_rows)
  );

  // Only the bits that a partial row can set are registered, so that no
  // register holds a constant. Each row of the tree is followed as the
  // range of bits that it can set. A product row of local index j spans
  // bits j%2 to j+7, and the first row takes the constant up to the top
  // bit. In a 4:2 compressor the carry of the first three inputs spans
  // their median range one bit up, the sum spans that and all inputs,
  // and the carry out spans it and the fourth input, one bit up.
  function automatic int median(input int x, input int y, input int z);
    int smallest;
    int largest;
    smallest = (x < y) ? ((x < z) ? x : z) : ((y < z) ? y : z);
    largest  = (x > y) ? ((x > z) ? x : z) : ((y > z) ? y : z);
    return x + y + z - smallest - largest;
  endfunction

  // The larger for a high end, the smaller for a low end
  function automatic int outer(input int x, input int y, input bit high);
    return (high == (x > y)) ? x : y;
  endfunction

  function automatic int live_bit(input int row, input bit high);
    int bound [ROWS];
    int next [ROWS];
    int child [4];
    int shifted;
    int parity;
    for (int index = 0; index < ROWS; index++) begin
      bound[index] = high ? index % 8 + 7 : index % 2;
    end
    if (high) begin
      bound[0] = TERM_BITS - 1;
    end
    for (int level = 1; level <= PARTIAL_LEVELS; level++) begin
      for (int index = 0; index < (ROWS >> level); index++) begin
        for (int input_row = 0; input_row < 4; input_row++) begin
          child[input_row] = bound[4 * (index / 2) + input_row];
        end
        shifted     = median(child[0], child[1], child[2]) + 1;
        parity      = outer(outer(child[0], child[1], high), outer(child[2], child[3], high), high);
        next[index] = (index % 2 == 0) ? outer(parity, shifted, high) : outer(child[3], shifted, high) + 1;
        if (high && next[index] > TERM_BITS - 1) begin
          next[index] = TERM_BITS - 1;
        end
      end
      bound = next;
    end
    return bound[row];
  endfunction

  logic [PARTIAL_ROWS-1:0][TERM_BITS-1:0] partial_rows;

  for (genvar row = 0; row < PARTIAL_ROWS; row++) begin : g_partial
    localparam int LOW  = live_bit(row, 1'b0);
    localparam int HIGH = live_bit(row, 1'b1);

    logic [HIGH:LOW] live;

    always_ff @(posedge clk) begin
      live <= tree_rows[row][HIGH:LOW];
    end

    assign partial_rows[row] = TERM_BITS'(live) << LOW;
  end

  // ====================================================================
  // Edge 4: last two levels of the tree and carry-propagate add
  // ====================================================================

  logic [1:0][TERM_BITS-1:0] pair;
  logic [TERM_BITS-1:0]      term_next;

  dpc_tile_compressor #(
    .INPUTS  (PARTIAL_ROWS),
    .OUTPUTS (2),
    .WIDTH   (TERM_BITS)
  ) u_compressor_4 (
    .rows    (partial_rows),
    .outputs (pair)
  );

  dpc_tile_adder #(
    .WIDTH (TERM_BITS)
  ) u_adder (
    .a        (pair[0]),
    .b        (pair[1]),
    .carry_in (1'b0),
    .sum      (term_next)
  );

  always_ff @(posedge clk) begin
    term <= term_next;
  end

endmodule
