// ----------------------------------------------------------------------
// dpc_tile_drain.sv    row-end resolve, normalize, round and pack
// ----------------------------------------------------------------------

module dpc_tile_drain
  import dpc_pkg::*;
(
  input  logic                   clk,

  // Running sum after the row's last beat (edges 5 and 6)
  input  logic [EXP_BITS-1:0]    exponent,
  input  logic                   nan,
  input  logic [WINDOW_BITS-1:0] sum,
  input  logic [WINDOW_BITS-1:0] carry,

  // Edge 10
  input  logic                   result_load,
  output logic [31:0]            result_data,
  output logic [63:0]            save_word
);

  localparam int MAGNITUDE_BITS = WINDOW_BITS - 2;
  localparam int COUNT_BITS     = $clog2(MAGNITUDE_BITS);
  localparam int RESULT_BITS    = EXP_BITS + 1;
  localparam int RESULT_BIAS    = 127 + MAGNITUDE_BITS - 1;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ====================================================================
  // Edge 6: row state beside the final pair
  // ====================================================================

  logic [EXP_BITS-1:0] exponent_6;
  logic                nan_6;

  always_ff @(posedge clk) begin
    exponent_6 <= exponent;
    nan_6      <= nan;
  end

  // ====================================================================
  // Edge 7: resolve
  // ====================================================================

  // The sum stays below 2^46 in magnitude, so bit 46 repeats the sign
  // and is not kept.
  logic [WINDOW_BITS-1:0]    total;
  logic [MAGNITUDE_BITS-1:0] resolved;
  logic                      resolved_sign;
  logic [EXP_BITS-1:0]       exponent_7;
  logic                      nan_7;

  dpc_tile_adder #(
    .WIDTH (WINDOW_BITS)
  ) u_resolve (
    .a        (sum),
    .b        (carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    resolved      <= total[MAGNITUDE_BITS-1:0];
    resolved_sign <= total[WINDOW_BITS-1];
    exponent_7    <= exponent_6;
    nan_7         <= nan_6;
  end

  // ====================================================================
  // Edge 8: magnitude and leading-one position
  // ====================================================================

  // Both exponents take their constant parts here, so that edge 9 only
  // subtracts the normalizing shift.
  logic [MAGNITUDE_BITS-1:0]     absolute;
  logic [COUNT_BITS-1:0]         absolute_zeros;
  logic                          absolute_zero;
  logic [MAGNITUDE_BITS-1:0]     magnitude;
  logic [COUNT_BITS-1:0]         zeros;
  logic                          zero_8;
  logic                          negative;
  logic [EXP_BITS-1:0]           save_base;
  logic signed [RESULT_BITS-1:0] result_base;
  logic                          nan_8;

  dpc_tile_negator #(
    .WIDTH (MAGNITUDE_BITS)
  ) u_absolute (
    .value  (resolved),
    .negate (resolved_sign),
    .result (absolute)
  );

  dpc_tile_leading_zeros #(
    .WIDTH (MAGNITUDE_BITS)
  ) u_leading_zeros (
    .value (absolute),
    .count (absolute_zeros),
    .zero  (absolute_zero)
  );

  always_ff @(posedge clk) begin
    magnitude   <= absolute;
    zeros       <= absolute_zeros;
    zero_8      <= absolute_zero;
    negative    <= resolved_sign;
    save_base   <= exponent_7 + EXP_BITS'(1);
    result_base <= RESULT_BITS'(signed'(exponent_7)) + RESULT_BITS'(RESULT_BIAS);
    nan_8       <= nan_7;
  end

  // ====================================================================
  // Edge 9: normalize
  // ====================================================================

  // The leading one moves to bit MAGNITUDE_BITS-1. The saved exponent is
  // the weight of the saved magnitude's bit 0, one place above that of
  // the normalized word. Bits below the rounding guard are kept only as
  // their sticky OR, and the rounding carry and the exponent limits are
  // prepared for both outcomes of the rounding.
  logic        [MAGNITUDE_BITS-1:0] shifted;
  logic signed [RESULT_BITS-1:0]    shifted_exponent;
  logic        [MAGNITUDE_BITS-1:1] normalized;
  logic                             sticky;
  logic                             fraction_full;
  logic        [EXP_BITS-1:0]       save_exponent;
  logic        [7:0]                result_field;
  logic                             overflow_plain;
  logic                             overflow_carry;
  logic                             flush_plain;
  logic                             flush_carry;
  logic                             negative_9;
  logic                             zero_9;
  logic                             nan_9;

  assign shifted          = magnitude << zeros;
  assign shifted_exponent = result_base - RESULT_BITS'(zeros);

  always_ff @(posedge clk) begin
    normalized      <= shifted[MAGNITUDE_BITS-1:1];
    sticky          <= |shifted[MAGNITUDE_BITS-26:0];
    fraction_full   <= &shifted[MAGNITUDE_BITS-2 -: 23];
    save_exponent   <= save_base - EXP_BITS'(zeros);
    result_field    <= shifted_exponent[7:0];
    overflow_plain  <= shifted_exponent >= 255;
    overflow_carry  <= shifted_exponent >= 254;
    flush_plain     <= shifted_exponent <= 0;
    flush_carry     <= shifted_exponent <= -1;
    negative_9      <= negative;
    zero_9          <= zero_8;
    nan_9           <= nan_8;
  end

  // ====================================================================
  // Edge 10: round to FP32 and pack
  // ====================================================================

  // The hidden bit is always set here, so a carry out of the fraction
  // is the carry out of the significand.
  logic [22:0] fraction;
  logic        guard;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [7:0]  biased;
  logic        overflow;
  logic        flush;
  logic [31:0] result_next;

  assign fraction    = normalized[MAGNITUDE_BITS-2 -: 23];
  assign guard       = normalized[MAGNITUDE_BITS-25];
  assign round_up    = guard & (sticky | fraction[0]);
  assign round_carry = round_up & fraction_full;
  assign overflow    = round_carry ? overflow_carry : overflow_plain;
  assign flush       = round_carry ? flush_carry : flush_plain;

  dpc_tile_incrementer #(
    .WIDTH (23)
  ) u_round (
    .value    (fraction),
    .carry_in (round_up),
    .sum      (rounded)
  );

  dpc_tile_incrementer #(
    .WIDTH (8)
  ) u_biased (
    .value    (result_field),
    .carry_in (round_carry),
    .sum      (biased)
  );

  always_comb begin
    result_next = {negative_9, biased, rounded};
    if (overflow) begin
      result_next = {negative_9, 8'hFF, 23'd0};
    end
    if (flush) begin
      result_next = {negative_9, 31'd0};
    end
    if (zero_9) begin
      result_next = '0;
    end
    if (nan_9) begin
      result_next = CANONICAL_NAN;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_data <= result_next;
    end
  end

  // Partial-sum word
  logic                save_nan;
  logic                save_sign;
  logic [EXP_BITS-1:0] save_weight;
  logic [44:0]         save_magnitude;

  always_ff @(posedge clk) begin
    save_nan       <= nan_9;
    save_sign      <= negative_9;
    save_weight    <= zero_9 ? '0 : save_exponent;
    save_magnitude <= normalized;
  end

  assign save_word = {save_nan, save_sign, save_weight, 7'd0, save_magnitude};

endmodule
