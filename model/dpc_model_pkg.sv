// ----------------------------------------------------------------------
// dpc_model_pkg.sv    bit-exact reference model of a column
// ----------------------------------------------------------------------

package dpc_model_pkg;

  // ====================================================================
  // Types and constants
  // ====================================================================

  typedef struct {
    logic [47:0] sum_word;
    logic [47:0] carry_word;
    int          exponent;
    bit          empty;
    bit          nan;
  } accumulator_t;

  // Fixed point wide enough for any row, bit 0 weighs 2^-384
  typedef logic signed [767:0] exact_t;

  localparam int          GUARD_BITS    = 20;
  localparam int          EXACT_POINT   = 384;
  localparam logic [31:0] FP32_NAN      = 32'h7FC0_0000;
  localparam logic [31:0] FP32_INFINITY = 32'h7F80_0000;

  // ====================================================================
  // Formats and terms
  // ====================================================================

  function automatic int fraction_bits(logic [1:0] format);
    case (format)
      2'd0:    return 6;
      2'd1:    return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int term_integer(logic [63:0] a_data, logic [63:0] b_data, logic [1:0] format);
    logic signed [31:0] a_element;
    logic signed [31:0] b_element;
    int                 width;
    int                 total;

    case (format)
      2'd0:    width = 8;
      2'd1:    width = 4;
      2'd2:    width = 2;
      default: return 0;
    endcase

    // Sign-extend each element pair
    total = 0;
    for (int i = 0; i < 64 / width; i++) begin
      a_element = 32'(a_data >> (width * i)) << (32 - width);
      b_element = 32'(b_data >> (width * i)) << (32 - width);
      total    += (a_element >>> (32 - width)) * (b_element >>> (32 - width));
    end
    return total;
  endfunction

  // Code 3 is taken as F = 0, because its term never reaches a result
  function automatic int term_exponent(logic [7:0] scale_a, logic [7:0] scale_b, logic [1:0] format);
    return int'(scale_a) + int'(scale_b) - 254 - 2 * fraction_bits(format);
  endfunction

  // ====================================================================
  // Window helpers
  // ====================================================================

  function automatic logic [47:0] shift_right(logic [47:0] word, int amount);
    logic signed [47:0] value;

    value = word;
    if (amount > 47)
      amount = 47;
    return value >>> amount;
  endfunction

  function automatic logic signed [47:0] resolve(accumulator_t acc);
    return acc.sum_word + acc.carry_word;
  endfunction

  function automatic int leading_one(logic [47:0] magnitude);
    for (int b = 47; b >= 0; b--)
      if (magnitude[b])
        return b;
    return -1;
  endfunction

  // ====================================================================
  // Row start
  // ====================================================================

  function automatic accumulator_t row_start(bit first_chunk, logic [63:0] saved_word);
    accumulator_t       acc;
    logic        [47:0] magnitude;
    logic signed [9:0]  saved_exponent;

    acc.sum_word   = '0;
    acc.carry_word = '0;
    acc.exponent   = 0;
    acc.empty      = 1'b1;
    acc.nan        = 1'b0;
    if (first_chunk)
      return acc;

    // Restore the saved word
    magnitude      = {3'b000, saved_word[44:0]};
    saved_exponent = saved_word[61:52];
    acc.sum_word   = saved_word[62] ? -magnitude : magnitude;
    acc.exponent   = int'(saved_exponent);
    acc.empty      = (magnitude == '0);
    acc.nan        = saved_word[63];
    return acc;
  endfunction

  // ====================================================================
  // One add
  // ====================================================================

  function automatic accumulator_t add_term(accumulator_t acc, int term, int exponent, bit nan);
    logic signed [47:0] term_word;
    logic        [47:0] sum_next;
    logic        [47:0] carry_next;
    int                 window_exponent;
    int                 distance;

    acc.nan = acc.nan | nan;
    if (term == 0)
      return acc;

    term_word       = 48'(term);
    term_word       = term_word <<< GUARD_BITS;
    window_exponent = exponent - GUARD_BITS;

    // First nonzero term
    if (acc.empty) begin
      acc.sum_word   = term_word;
      acc.carry_word = '0;
      acc.exponent   = window_exponent;
      acc.empty      = 1'b0;
      return acc;
    end

    // Two-sided alignment
    distance = window_exponent - acc.exponent;
    if (distance > 0) begin
      acc.sum_word   = shift_right(acc.sum_word, distance);
      acc.carry_word = shift_right(acc.carry_word, distance);
      acc.exponent   = window_exponent;
    end
    else if (distance < 0) begin
      term_word = shift_right(term_word, -distance);
    end

    // 3:2 compression
    sum_next   = acc.sum_word ^ acc.carry_word ^ term_word;
    carry_next = ((acc.sum_word & acc.carry_word) |
                  (acc.sum_word & term_word)      |
                  (acc.carry_word & term_word)) << 1;

    // Top-bit correction
    if ((sum_next[47:46] == 2'b10 && carry_next[47:46] == 2'b10) ||
        (sum_next[47:46] == 2'b01 && carry_next[47:46] == 2'b01)) begin
      sum_next[47]   = ~sum_next[47];
      carry_next[47] = ~carry_next[47];
    end

    acc.sum_word   = sum_next;
    acc.carry_word = carry_next;
    return acc;
  endfunction

  // ====================================================================
  // Partial-sum word
  // ====================================================================

  // A magnitude of 2^46 or more cannot arise from legal rows; it is
  // shifted right like the p = 45 case so that the word stays defined.
  function automatic logic [63:0] save_word(accumulator_t acc);
    logic signed [47:0] total;
    logic        [47:0] magnitude;
    logic        [44:0] significand;
    logic        [9:0]  saved_exponent;
    int                 position;

    total = resolve(acc);
    if (total == '0)
      return {acc.nan, 63'd0};

    magnitude = total[47] ? -total : total;
    position  = leading_one(magnitude);
    if (position > 44)
      significand = 45'(magnitude >> (position - 44));
    else
      significand = 45'(magnitude << (44 - position));
    saved_exponent = 10'(acc.exponent + position - 44);

    return {acc.nan, total[47], saved_exponent, 7'd0, significand};
  endfunction

  // ====================================================================
  // Drain and rounding
  // ====================================================================

  function automatic logic [31:0] round_fp32(accumulator_t acc);
    logic signed [47:0] total;
    logic        [47:0] magnitude;
    logic        [47:0] remainder;
    logic        [47:0] half;
    logic        [24:0] significand;
    logic               sign;
    int                 position;
    int                 drop;
    int                 biased;

    if (acc.nan)
      return FP32_NAN;

    total = resolve(acc);
    if (total == '0)
      return 32'h0000_0000;

    sign      = total[47];
    magnitude = sign ? -total : total;
    position  = leading_one(magnitude);

    // Round to nearest even
    if (position <= 23) begin
      significand = 25'(magnitude << (23 - position));
    end
    else begin
      drop        = position - 23;
      significand = 25'(magnitude >> drop);
      remainder   = magnitude & ((48'd1 << drop) - 48'd1);
      half        = 48'd1 << (drop - 1);
      if (remainder > half || (remainder == half && significand[0]))
        significand = significand + 25'd1;
    end

    // Carry into the exponent
    biased = position + acc.exponent + 127;
    if (significand[24]) begin
      significand = significand >> 1;
      biased      = biased + 1;
    end

    // Overflow and flush are judged after the carry, as a rounding with
    // an unbounded exponent would judge them
    if (biased >= 255)
      return FP32_INFINITY | {sign, 31'd0};
    if (biased <= 0)
      return {sign, 31'd0};
    return {sign, 8'(biased), significand[22:0]};
  endfunction

  // ====================================================================
  // Exact sum and error bound
  // ====================================================================

  function automatic exact_t exact_zero();
    return '0;
  endfunction

  function automatic exact_t exact_scaled(exact_t value, int exponent);
    int position;

    position = exponent + EXACT_POINT;
    if (position >= 0)
      return value <<< position;
    return value >>> -position;
  endfunction

  function automatic exact_t exact_add(exact_t sum, int term, int exponent);
    exact_t value;

    value = exact_t'(term);
    return sum + exact_scaled(value, exponent);
  endfunction

  // Kept sum of the window, (S + C) x 2^E
  function automatic exact_t exact_kept(accumulator_t acc);
    exact_t value;

    value = exact_t'(resolve(acc));
    return exact_scaled(value, acc.exponent);
  endfunction

  function automatic exact_t exact_fp32(logic [31:0] result);
    exact_t value;

    value = exact_t'({1'b1, result[22:0]});
    value = exact_scaled(value, int'(result[30:23]) - 150);
    return result[31] ? -value : value;
  endfunction

  // A result passes where a kept sum that gives it lies within
  // B = (2N + 2K) x 2^(Tm - 21 + K) of the exact sum X, for N nonzero
  // terms over K chunks whose largest term exponent is Tm:
  //   normal   |result - X| <= half an ulp of the result + B
  //   +0       -B <= X <= 2^-126 + B       (kept sum zero, or flushed)
  //   -0       -2^-126 - B <= X <= B
  //   +inf     X >= 2^128 - 2^103 - B      (kept sum rounds past the largest normal)
  //   -inf     X <= -(2^128 - 2^103) + B
  // NaN and subnormal encodings never pass, so the caller checks NaN rows
  // against the canonical NaN on its own.
  function automatic bit within_bound(exact_t exact, logic [31:0] result, int terms, int chunks,
                                      int largest_exponent);
    exact_t bound;
    exact_t smallest_normal;
    exact_t overflow;
    exact_t half_ulp;
    exact_t difference;
    logic   sign;
    int     biased;

    bound           = exact_scaled(exact_t'(2 * terms + 2 * chunks), largest_exponent - 21 + chunks);
    smallest_normal = exact_scaled(exact_t'(1), -126);
    overflow        = exact_scaled(exact_t'(1), 128) - exact_scaled(exact_t'(1), 103);
    sign            = result[31];
    biased          = int'(result[30:23]);

    // Zero
    if (result[30:0] == 31'd0) begin
      if (sign)
        return exact >= -smallest_normal - bound && exact <= bound;
      return exact >= -bound && exact <= smallest_normal + bound;
    end

    // Infinity, NaN and subnormal
    if (biased == 255) begin
      if (result[22:0] != 23'd0)
        return 1'b0;
      if (sign)
        return exact <= -overflow + bound;
      return exact >= overflow - bound;
    end
    if (biased == 0)
      return 1'b0;

    // Normal
    half_ulp   = exact_scaled(exact_t'(1), biased - 151);
    difference = exact_fp32(result) - exact;
    if (difference < 0)
      difference = -difference;
    return difference <= half_ulp + bound;
  endfunction

endpackage
