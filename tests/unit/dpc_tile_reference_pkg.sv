// ----------------------------------------------------------------------
// dpc_tile_reference_pkg.sv    reference arithmetic for the tile testbenches
// ----------------------------------------------------------------------

package dpc_tile_reference_pkg;

  // ====================================================================
  // Terms
  // ====================================================================

  function automatic int element(input logic [63:0] word, input int index, input int size);
    int value;
    value = int'((word >> (size * index)) & ((64'd1 << size) - 1));
    if (value >= (1 << (size - 1))) begin
      value = value - (1 << size);
    end
    return value;
  endfunction

  // Sum of the products of one beat, 0 for the reserved format
  function automatic int product_term(input logic [63:0] a, input logic [63:0] b, input logic [1:0] format);
    int size;
    int total;
    if (format == 2'd3) begin
      return 0;
    end
    size  = 8 >> format;
    total = 0;
    for (int index = 0; index < 64 / size; index++) begin
      total = total + element(a, index, size) * element(b, index, size);
    end
    return total;
  endfunction

  // Weight of a term word's bit 0, Et - 20
  function automatic int term_weight(input logic [7:0] scale_a, input logic [7:0] scale_b, input logic [1:0] format);
    int fraction;
    fraction = (format == 2'd0) ? 6 : (format == 2'd1) ? 2 : 0;
    return int'(scale_a) + int'(scale_b) - 254 - 2 * fraction - 20;
  endfunction

  // ====================================================================
  // Running sum, one add at a time
  // ====================================================================

  function automatic logic [47:0] shift_right(input logic [47:0] word, input int amount);
    if (amount >= 47) begin
      return {48{word[47]}};
    end
    return 48'($signed(word) >>> amount);
  endfunction

  class running_sum;
    logic [47:0] sum;
    logic [47:0] carry;
    int          exponent;
    bit          empty;
    bit          nan;

    function void start(input bit cleared, input logic [63:0] word);
      logic [47:0] magnitude;
      magnitude = 48'(word[44:0]);
      carry     = '0;
      if (cleared) begin
        sum   = '0;
        empty = 1'b1;
        nan   = 1'b0;
      end else begin
        sum      = word[62] ? -magnitude : magnitude;
        exponent = int'($signed(word[61:52]));
        empty    = magnitude == '0;
        nan      = word[63];
      end
    endfunction

    function void add(input int value, input int weight, input bit beat_nan, input bit beat_cut);
      logic [47:0] word;
      logic [47:0] next_sum;
      logic [47:0] next_carry;
      int          difference;
      nan = nan | beat_nan | beat_cut;
      if (beat_cut || value == 0) begin
        return;
      end
      word = 48'(longint'(value) <<< 20);
      if (empty) begin
        exponent = weight;
        sum      = word;
        carry    = '0;
        empty    = 1'b0;
        return;
      end
      difference = weight - exponent;
      if (difference > 0) begin
        sum      = shift_right(sum, difference);
        carry    = shift_right(carry, difference);
        exponent = weight;
      end else begin
        word = shift_right(word, -difference);
      end
      next_sum   = sum ^ carry ^ word;
      next_carry = ((sum & carry) | (sum & word) | (carry & word)) << 1;
      if (next_sum[47:46] == next_carry[47:46] && next_sum[47] != next_sum[46]) begin
        next_sum[47]   = ~next_sum[47];
        next_carry[47] = ~next_carry[47];
      end
      sum   = next_sum;
      carry = next_carry;
    endfunction

    function logic [47:0] resolved();
      return sum + carry;
    endfunction
  endclass

  // ====================================================================
  // Row ends
  // ====================================================================

  // FP32 from the exact double of the kept sum, rounded to nearest even
  // on the double's own significand
  function automatic logic [31:0] fp32_result(input logic [47:0] resolved, input int weight, input bit row_nan);
    real         value;
    logic [63:0] double_bits;
    logic [52:0] significand;
    logic [24:0] kept;
    logic [28:0] rest;
    int          biased;
    if (row_nan) begin
      return 32'h7FC0_0000;
    end
    if (resolved == '0) begin
      return 32'h0000_0000;
    end
    value       = real'($signed(resolved)) * (2.0 ** weight);
    double_bits = $realtobits(value);
    significand = {1'b1, double_bits[51:0]};
    kept        = 25'(significand >> 29);
    rest        = significand[28:0];
    biased      = int'(double_bits[62:52]) - 1023 + 127;
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0])) begin
      kept = kept + 1;
    end
    if (kept[24]) begin
      kept   = kept >> 1;
      biased = biased + 1;
    end
    if (biased >= 255) begin
      return {double_bits[63], 8'hFF, 23'd0};
    end
    if (biased <= 0) begin
      return {double_bits[63], 31'd0};
    end
    return {double_bits[63], 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [63:0] partial_sum_word(input logic [47:0] resolved, input int weight, input bit row_nan);
    logic [47:0] magnitude;
    logic [9:0]  saved_exponent;
    logic [44:0] mantissa;
    int          position;
    magnitude = resolved[47] ? -resolved : resolved;
    if (magnitude == '0) begin
      return {row_nan, 63'd0};
    end
    position = 0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (magnitude[bit_index]) begin
        position = bit_index;
      end
    end
    if (position == 45) begin
      mantissa = 45'(magnitude >> 1);
    end else begin
      mantissa = 45'(magnitude << (44 - position));
    end
    saved_exponent = 10'(weight + position - 44);
    return {row_nan, resolved[47], saved_exponent, 7'd0, mantissa};
  endfunction

endpackage
