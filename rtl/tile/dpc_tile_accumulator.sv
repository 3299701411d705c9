// ----------------------------------------------------------------------
// dpc_tile_accumulator.sv    carry-save running sum of one column
// ----------------------------------------------------------------------

module dpc_tile_accumulator
  import dpc_pkg::*;
#(
  parameter int TERM_BITS = 19
) (
  input  logic                   clk,
  input  logic [TERM_BITS-1:0]   term,
  input  logic [5:0]             pair_shift,
  input  logic [5:0]             term_shift,
  input  logic                   load,
  input  logic                   update,
  input  logic [WINDOW_BITS-3:0] initial_sum,
  output logic [WINDOW_BITS-1:0] sum,
  output logic [WINDOW_BITS-1:0] carry
);

  localparam int TOP = WINDOW_BITS - 1;

  // The carry word enters shifted, so its bit 0 is never set
  logic [TOP:1] carry_high;

  assign carry = {carry_high, 1'b0};

  // ====================================================================
  // Alignment
  // ====================================================================

  logic signed [WINDOW_BITS-1:0] pair_sum;
  logic signed [WINDOW_BITS-1:0] pair_carry;
  logic signed [WINDOW_BITS-1:0] term_word;
  logic        [WINDOW_BITS-1:0] aligned_sum;
  logic        [WINDOW_BITS-1:0] aligned_carry;
  logic        [WINDOW_BITS-1:0] aligned_term;

  assign pair_sum      = load ? WINDOW_BITS'(signed'(initial_sum)) : sum;
  assign pair_carry    = load ? '0 : carry;
  assign term_word     = {{(WINDOW_BITS-TERM_BITS-GUARD_BITS){term[TERM_BITS-1]}}, term, {GUARD_BITS{1'b0}}};
  assign aligned_sum   = pair_sum >>> pair_shift;
  assign aligned_carry = pair_carry >>> pair_shift;
  assign aligned_term  = term_word >>> term_shift;

  // ====================================================================
  // 3:2 compression
  // ====================================================================

  logic [TOP-1:0]         majority;
  logic [WINDOW_BITS-1:0] next_sum;
  logic [WINDOW_BITS-1:0] next_carry;

  assign majority   = (aligned_sum[TOP-1:0] & aligned_carry[TOP-1:0])
                    | (aligned_sum[TOP-1:0] & aligned_term[TOP-1:0])
                    | (aligned_carry[TOP-1:0] & aligned_term[TOP-1:0]);
  assign next_sum   = aligned_sum ^ aligned_carry ^ aligned_term;
  assign next_carry = {majority, 1'b0};

  // ====================================================================
  // Top-bit correction
  // ====================================================================

  // Where both words start 10 or both start 01, inverting bit 47 of each
  // keeps the sum and brings both words back into range, so the next
  // arithmetic shift of each word shifts the sum.
  logic flip;

  assign flip = (next_sum[TOP] ^ next_sum[TOP-1]) & (next_sum[TOP:TOP-1] == next_carry[TOP:TOP-1]);

  always_ff @(posedge clk) begin
    if (update) begin
      sum        <= {next_sum[TOP] ^ flip, next_sum[TOP-1:0]};
      carry_high <= {next_carry[TOP] ^ flip, next_carry[TOP-1:1]};
    end
  end

endmodule
