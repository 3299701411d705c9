// ----------------------------------------------------------------------
// dpc_tile_column.sv    one output column of the tile
// ----------------------------------------------------------------------

module dpc_tile_column
  import dpc_pkg::*;
(
  input  logic          clk,
  input  logic          gated_clk,

  // Beat at edge 1
  input  logic [63:0]   beat_data,
  input  logic [1:0]    beat_format,

  // B memory port
  input  logic          b_enable,
  input  logic          b_write,
  input  logic [7:0]    b_address,
  input  logic [63:0]   b_write_data,

  // Beat at edge 2
  input  logic [7:0]    scale_a,
  input  logic [7:0]    scale_b,
  input  logic          beat_fault,

  // Beat at edge 4
  input  logic          valid_4,
  input  logic          first_4,
  input  logic          cut_4,
  input  logic          chunk_first_4,

  // Partial-sum memory port
  input  logic          psum_enable,
  input  logic          psum_write,
  input  logic [6:0]    psum_address,

  // Row end at edge 9
  input  logic          result_load,
  output logic [31:0]   result_data
);

  localparam int TERM_BITS = 19;

  // Exponent offset of a term word: 254 of bias and 20 guard bits
  localparam int EXPONENT_OFFSET = 254 + GUARD_BITS;

  // ====================================================================
  // Memories
  // ====================================================================

  logic [63:0] b_data;
  logic [63:0] restored;
  logic [63:0] save_word;

  dpc_mem_b u_mem_b (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (b_write_data),
    .read_data  (b_data)
  );

  dpc_mem_psum u_mem_psum (
    .clk        (clk),
    .enable     (psum_enable),
    .write      (psum_write),
    .address    (psum_address),
    .write_data (save_word),
    .read_data  (restored)
  );

  // ====================================================================
  // Term (edges 2 to 4)
  // ====================================================================

  logic [TERM_BITS-1:0] term_4;

  dpc_tile_product #(
    .TERM_BITS (TERM_BITS)
  ) u_product (
    .clk         (gated_clk),
    .beat_data   (beat_data),
    .beat_format (beat_format),
    .b_data      (b_data),
    .term        (term_4)
  );

  // Term exponent less the guard bits, Et - 20
  logic [1:0]          format_2;
  logic [EXP_BITS-1:0] fraction_offset;
  logic [EXP_BITS-1:0] term_exponent_3;
  logic [EXP_BITS-1:0] term_exponent_4;
  logic                term_nan_3;
  logic                term_nan_4;

  always_ff @(posedge gated_clk) begin
    format_2 <= beat_format;
  end

  always_comb begin
    case (format_2)
      FORMAT_MXINT8: fraction_offset = EXP_BITS'(EXPONENT_OFFSET + 12);
      FORMAT_MXINT4: fraction_offset = EXP_BITS'(EXPONENT_OFFSET + 4);
      default:       fraction_offset = EXP_BITS'(EXPONENT_OFFSET);
    endcase
  end

  always_ff @(posedge gated_clk) begin
    term_exponent_3 <= EXP_BITS'(scale_a) + EXP_BITS'(scale_b) - fraction_offset;
    term_nan_3      <= beat_fault | (scale_a == 8'hFF) | (scale_b == 8'hFF);
    term_exponent_4 <= term_exponent_3;
    term_nan_4      <= term_nan_3;
  end

  // ====================================================================
  // Exponent stage (edge 5) and accumulator (edge 6)
  // ====================================================================

  logic [TERM_BITS-1:0]   term_5;
  logic [5:0]             pair_shift;
  logic [5:0]             term_shift;
  logic                   load;
  logic                   update;
  logic [WINDOW_BITS-3:0] initial_sum;
  logic [EXP_BITS-1:0]    exponent;
  logic                   nan;
  logic [WINDOW_BITS-1:0] sum;
  logic [WINDOW_BITS-1:0] carry;

  dpc_tile_exponent #(
    .TERM_BITS (TERM_BITS)
  ) u_exponent (
    .clk           (gated_clk),
    .valid         (valid_4),
    .first         (first_4),
    .cut           (cut_4),
    .chunk_first   (chunk_first_4),
    .term_in       (term_4),
    .term_exponent (term_exponent_4),
    .term_nan      (term_nan_4),
    .restored      (restored),
    .term          (term_5),
    .pair_shift    (pair_shift),
    .term_shift    (term_shift),
    .load          (load),
    .update        (update),
    .initial_sum   (initial_sum),
    .exponent      (exponent),
    .nan           (nan)
  );

  dpc_tile_accumulator #(
    .TERM_BITS (TERM_BITS)
  ) u_accumulator (
    .clk         (gated_clk),
    .term        (term_5),
    .pair_shift  (pair_shift),
    .term_shift  (term_shift),
    .load        (load),
    .update      (update),
    .initial_sum (initial_sum),
    .sum         (sum),
    .carry       (carry)
  );

  // ====================================================================
  // Drain (edges 7 to 10)
  // ====================================================================

  dpc_tile_drain u_drain (
    .clk         (gated_clk),
    .exponent    (exponent),
    .nan         (nan),
    .sum         (sum),
    .carry       (carry),
    .result_load (result_load),
    .result_data (result_data),
    .save_word   (save_word)
  );

endmodule
