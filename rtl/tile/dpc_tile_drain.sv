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
  localparam int COUNT_BITS     = $clog2(MAGNITUDE_BITS + 1);
  localparam int RESULT_BITS    = EXP_BITS + 1;
  localparam int RESULT_BIAS    = 127 + MAGNITUDE_BITS - 1;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Leading zeros above the leading one, MAGNITUDE_BITS for zero
  function automatic logic [COUNT_BITS-1:0] leading_zeros(input logic [MAGNITUDE_BITS-1:0] value);
    logic [COUNT_BITS-1:0] count;
    count = COUNT_BITS'(MAGNITUDE_BITS);
    for (int position = 0; position < MAGNITUDE_BITS; position++) begin
      if (value[position]) begin
        count = COUNT_BITS'(MAGNITUDE_BITS - 1 - position);
      end
    end
    return count;
  endfunction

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

  assign total = sum + carry;

  always_ff @(posedge clk) begin
    resolved      <= total[MAGNITUDE_BITS-1:0];
    resolved_sign <= total[WINDOW_BITS-1];
    exponent_7    <= exponent_6;
    nan_7         <= nan_6;
  end

  // ====================================================================
  // Edge 8: magnitude and leading-one position
  // ====================================================================

  logic [MAGNITUDE_BITS-1:0] absolute;
  logic [MAGNITUDE_BITS-1:0] magnitude;
  logic [COUNT_BITS-1:0]     zeros;
  logic                      negative;
  logic [EXP_BITS-1:0]       exponent_8;
  logic                      nan_8;

  assign absolute = resolved_sign ? -resolved : resolved;

  always_ff @(posedge clk) begin
    magnitude  <= absolute;
    zeros      <= leading_zeros(absolute);
    negative   <= resolved_sign;
    exponent_8 <= exponent_7;
    nan_8      <= nan_7;
  end

  // ====================================================================
  // Edge 9: normalize
  // ====================================================================

  // The leading one moves to bit MAGNITUDE_BITS-1. The saved exponent is
  // the weight of the saved magnitude's bit 0, one place above that of
  // the normalized word.
  logic        [MAGNITUDE_BITS-1:0] normalized;
  logic        [EXP_BITS-1:0]       save_exponent;
  logic signed [RESULT_BITS-1:0]    result_exponent;
  logic                             negative_9;
  logic                             zero_9;
  logic                             nan_9;

  always_ff @(posedge clk) begin
    normalized      <= magnitude << zeros;
    save_exponent   <= exponent_8 + EXP_BITS'(1) - EXP_BITS'(zeros);
    result_exponent <= RESULT_BITS'(signed'(exponent_8)) + RESULT_BITS'(RESULT_BIAS) - RESULT_BITS'(zeros);
    negative_9      <= negative;
    zero_9          <= zeros == COUNT_BITS'(MAGNITUDE_BITS);
    nan_9           <= nan_8;
  end

  // ====================================================================
  // Edge 10: round to FP32 and pack
  // ====================================================================

  // The hidden bit is always set here, so a carry out of the fraction
  // is the carry out of the significand.
  logic [22:0]                   fraction;
  logic                          guard;
  logic                          sticky;
  logic                          round_up;
  logic [23:0]                   rounded;
  logic signed [RESULT_BITS-1:0] biased;
  logic [31:0]                   result_next;

  assign fraction    = normalized[MAGNITUDE_BITS-2 -: 23];
  assign guard       = normalized[MAGNITUDE_BITS-25];
  assign sticky      = |normalized[MAGNITUDE_BITS-26:0];
  assign round_up    = guard & (sticky | fraction[0]);
  assign rounded     = {1'b0, fraction} + 24'(round_up);
  assign biased      = result_exponent + RESULT_BITS'(rounded[23]);

  always_comb begin
    result_next = {negative_9, biased[7:0], rounded[22:0]};
    if (biased >= 255) begin
      result_next = {negative_9, 8'hFF, 23'd0};
    end
    if (biased <= 0) begin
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
    save_magnitude <= normalized[MAGNITUDE_BITS-1:1];
  end

  assign save_word = {save_nan, save_sign, save_weight, 7'd0, save_magnitude};

endmodule
