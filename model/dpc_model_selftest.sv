// ----------------------------------------------------------------------
// dpc_model_selftest.sv    self-test of the column reference model
// ----------------------------------------------------------------------

module dpc_model_selftest;

  import dpc_model_pkg::*;

  // ====================================================================
  // Tally
  // ====================================================================

  int passed;
  int failed;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic void check_word(logic [31:0] actual, logic [31:0] expected, string name);
    check(actual === expected, $sformatf("%s: %08h, expected %08h", name, actual, expected));
  endfunction

  // ====================================================================
  // Random numbers
  // ====================================================================

  // A generator of its own gives the same rows in every simulator
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;

    value = random64();
    return int'({1'b0, value[62:32]} % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // ====================================================================
  // Row under test
  // ====================================================================

  accumulator_t row;
  exact_t       row_exact;
  int           row_terms;
  int           row_chunks;
  int           row_largest;
  bit           row_nan;
  bit           row_range_ok;

  function automatic void row_begin();
    row          = row_start(1'b1, 64'd0);
    row_exact    = exact_zero();
    row_terms    = 0;
    row_chunks   = 1;
    row_largest  = -1000;
    row_nan      = 1'b0;
    row_range_ok = 1'b1;
  endfunction

  // Each add must keep S + C exact as a plain integer, inside 2^46
  function automatic void row_term(int term, int exponent, bit nan);
    logic signed [49:0] plain;
    logic signed [47:0] total;

    row       = add_term(row, term, exponent, nan);
    row_exact = exact_add(row_exact, term, exponent);
    row_nan   = row_nan | nan;
    if (term != 0) begin
      row_terms++;
      if (exponent > row_largest)
        row_largest = exponent;
    end

    plain = 50'($signed(row.sum_word)) + 50'($signed(row.carry_word));
    total = resolve(row);
    if (plain != 50'(total) || plain >= 50'sh400000000000 || plain <= -50'sh400000000000)
      row_range_ok = 1'b0;
  endfunction

  function automatic void row_beat(logic [63:0] a_data, logic [63:0] b_data, logic [7:0] scale_a,
                                   logic [7:0] scale_b, logic [1:0] format);
    row_term(term_integer(a_data, b_data, format),
             term_exponent(scale_a, scale_b, format),
             scale_a == 8'hFF || scale_b == 8'hFF || format == 2'd3);
  endfunction

  // Save and restore between chunks, checking that the word survives
  function automatic void row_next_chunk(string name);
    logic [63:0] word;

    word = save_word(row);
    row  = row_start(1'b0, word);
    check(save_word(row) === word, $sformatf("%s: restored word %016h saves unchanged", name, word));
    row_chunks++;
  endfunction

  function automatic bit row_bounded();
    return within_bound(row_exact, round_fp32(row), row_terms, row_chunks, row_largest);
  endfunction

  function automatic exact_t exact_power(int exponent);
    return exact_add(exact_zero(), 1, exponent);
  endfunction

  function automatic accumulator_t make_accumulator(logic [47:0] sum_word, logic [47:0] carry_word,
                                                    int exponent);
    accumulator_t acc;

    acc            = row_start(1'b1, 64'd0);
    acc.sum_word   = sum_word;
    acc.carry_word = carry_word;
    acc.exponent   = exponent;
    acc.empty      = 1'b0;
    return acc;
  endfunction

  // ====================================================================
  // Element patterns
  // ====================================================================

  function automatic int element_bits(logic [1:0] format);
    case (format)
      2'd0:    return 8;
      2'd1:    return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int block_beats(logic [1:0] format);
    case (format)
      2'd0:    return 4;
      2'd1:    return 2;
      default: return 1;
    endcase
  endfunction

  function automatic logic [63:0] replicate(logic [7:0] element, logic [1:0] format);
    logic [63:0] word;
    int          width;

    width = element_bits(format);
    word  = '0;
    for (int i = 0; i < 64 / width; i++)
      for (int b = 0; b < width; b++)
        word[width * i + b] = element[b];
    return word;
  endfunction

  function automatic logic [63:0] single(logic [7:0] element, logic [1:0] format);
    logic [63:0] word;

    word = '0;
    for (int b = 0; b < element_bits(format); b++)
      word[b] = element[b];
    return word;
  endfunction

  function automatic logic [7:0] most_negative(logic [1:0] format);
    return 8'd1 << (element_bits(format) - 1);
  endfunction

  function automatic logic [7:0] most_positive(logic [1:0] format);
    return (8'd1 << (element_bits(format) - 1)) - 8'd1;
  endfunction

  // One in MXINT8, MXINT4 and MXINT2
  function automatic logic [7:0] element_one(logic [1:0] format);
    case (format)
      2'd0:    return 8'h40;
      2'd1:    return 8'h04;
      default: return 8'h01;
    endcase
  endfunction

  // ====================================================================
  // Specified rows
  // ====================================================================

  task automatic test_specified_rows();
    exact_t expected;

    // Window keeps 2^17 but drops the final 1
    row_begin();
    row_beat(replicate(8'h80, 2'd0), replicate(8'h80, 2'd0), 8'd145, 8'd145, 2'd0);
    for (int beat = 1; beat < 4; beat++)
      row_beat(64'd0, 64'd0, 8'd145, 8'd145, 2'd0);
    row_beat(single(8'h01, 2'd2), single(8'h01, 2'd2), 8'd135, 8'd136, 2'd2);
    row_beat(single(8'h01, 2'd2), single(8'h01, 2'd2), 8'd127, 8'd127, 2'd2);
    expected = exact_power(41) + exact_power(17);
    check(exact_kept(row) == expected, "sticky-free window: kept sum 2^41 + 2^17");
    check(row_exact == expected + exact_power(0), "sticky-free window: exact sum 2^41 + 2^17 + 1");
    check_word(round_fp32(row), 32'h5400_0000, "sticky-free window: FP32");
    check(row_bounded(), "sticky-free window: within bound");

    // Large-scale zero block after a nonzero block
    row_begin();
    for (int beat = 0; beat < 4; beat++)
      row_beat(replicate(8'h40, 2'd0), replicate(8'h40, 2'd0), 8'd127, 8'd127, 2'd0);
    for (int beat = 0; beat < 4; beat++)
      row_beat(64'd0, 64'd0, 8'd254, 8'd254, 2'd0);
    check(exact_kept(row) == exact_power(5), "zero block: kept sum 32.0");
    check_word(round_fp32(row), 32'h4200_0000, "zero block: FP32");
    check(row_bounded(), "zero block: within bound");

    // Sign kept through a pair shift
    row_begin();
    for (int block = 0; block < 65; block++)
      row_beat(single(8'h03, 2'd2), single(8'h01, 2'd2), 8'd127, 8'd127, 2'd2);
    row_beat(single(8'h01, 2'd2), single(8'h01, 2'd2), 8'd128, 8'd127, 2'd2);
    check(exact_kept(row) == -exact_add(exact_zero(), 63, 0), "sixty-five blocks: kept sum -63.0");
    check_word(round_fp32(row), 32'hC27C_0000, "sixty-five blocks: FP32");
    check(row_bounded(), "sixty-five blocks: within bound");
    check(row_range_ok, "sixty-five blocks: pair in range");

    // The 29th add leaves both words at 01 before the correction, and
    // the next add shifts the pair, so only this row needs the correction
    row_begin();
    for (int block = 0; block < 29; block++)
      row_beat(single(8'h03, 2'd2), single(8'h01, 2'd2), 8'd127, 8'd127, 2'd2);
    row_beat(single(8'h01, 2'd2), single(8'h01, 2'd2), 8'd128, 8'd127, 2'd2);
    check(exact_kept(row) == -exact_add(exact_zero(), 27, 0), "twenty-nine blocks: kept sum -27.0");
    check_word(round_fp32(row), 32'hC1D8_0000, "twenty-nine blocks: FP32");
    check(row_bounded(), "twenty-nine blocks: within bound");
    check(row_range_ok, "twenty-nine blocks: pair in range");
  endtask

  // ====================================================================
  // Terms and exponents
  // ====================================================================

  task automatic test_terms();
    check(term_integer(replicate(8'h80, 2'd0), replicate(8'h80, 2'd0), 2'd0) == 131072, "MXINT8 -128 x -128");
    check(term_integer(replicate(8'h80, 2'd0), replicate(8'h7F, 2'd0), 2'd0) == -130048, "MXINT8 -128 x 127");
    check(term_integer(replicate(8'h08, 2'd1), replicate(8'h08, 2'd1), 2'd1) == 1024, "MXINT4 -8 x -8");
    check(term_integer(replicate(8'h08, 2'd1), replicate(8'h07, 2'd1), 2'd1) == -896, "MXINT4 -8 x 7");
    check(term_integer(replicate(8'h02, 2'd2), replicate(8'h02, 2'd2), 2'd2) == 128, "MXINT2 -2 x -2");
    check(term_integer(replicate(8'h03, 2'd2), replicate(8'h01, 2'd2), 2'd2) == -32, "MXINT2 -1 x 1");
    check(term_integer(64'h0000_0000_0000_FF02, 64'h0000_0000_0000_0305, 2'd0) == 7, "MXINT8 lanes 0 and 1");
    check(term_integer(64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000, 2'd2) == 4, "MXINT2 lane 31");
    check(term_integer(64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF, 2'd3) == 0, "code 3 term");
    check(term_exponent(8'd127, 8'd127, 2'd0) == -12, "MXINT8 exponent at unit scales");
    check(term_exponent(8'd127, 8'd127, 2'd1) == -4, "MXINT4 exponent at unit scales");
    check(term_exponent(8'd127, 8'd127, 2'd2) == 0, "MXINT2 exponent at unit scales");
    check(term_exponent(8'd0, 8'd0, 2'd0) == -266, "smallest exponent");
    check(term_exponent(8'd254, 8'd254, 2'd2) == 254, "largest exponent");
  endtask

  // ====================================================================
  // Zero terms and empty sums
  // ====================================================================

  task automatic test_zero_terms();
    logic [1:0]   format;
    accumulator_t previous;

    // Zero block after a nonzero one, in each format and across a chunk
    for (int f = 0; f < 3; f++) begin
      format = 2'(f);
      for (int split = 0; split < 3; split++) begin
        row_begin();
        if (split == 2) begin
          for (int beat = 0; beat < block_beats(format); beat++)
            row_beat(64'd0, 64'd0, 8'd254, 8'd254, format);
          row_next_chunk("zero block first");
        end
        for (int beat = 0; beat < block_beats(format); beat++)
          row_beat(replicate(element_one(format), format), replicate(element_one(format), format),
                   8'd127, 8'd127, format);
        if (split == 1)
          row_next_chunk("zero block after");
        if (split != 2)
          for (int beat = 0; beat < block_beats(format); beat++)
            row_beat(64'd0, replicate(8'h7F, format), 8'd254, 8'd254, format);
        check(exact_kept(row) == exact_power(5),
              $sformatf("zero block format %0d split %0d: kept sum 32.0", f, split));
        check_word(round_fp32(row), 32'h4200_0000, $sformatf("zero block format %0d split %0d: FP32", f, split));
      end
    end

    // A zero term leaves everything but the NaN flag
    row_begin();
    row_term(3, 10, 1'b0);
    previous = row;
    row_term(0, 200, 1'b0);
    check(row.sum_word === previous.sum_word && row.carry_word === previous.carry_word &&
          row.exponent == previous.exponent && !row.empty && !row.nan, "zero term changes nothing");
    row_term(0, 200, 1'b1);
    check(row.sum_word === previous.sum_word && row.carry_word === previous.carry_word &&
          row.exponent == previous.exponent && !row.empty && row.nan, "cut beat sets only NaN");
    check_word(round_fp32(row), 32'h7FC0_0000, "cut beat: FP32");

    // Terms that cancel give +0
    row_begin();
    row_term(5, -3, 1'b0);
    row_term(-5, -3, 1'b0);
    check(!row.empty, "cancelled sum is not empty");
    check_word(round_fp32(row), 32'h0000_0000, "cancelled sum: FP32");
    check(row_bounded(), "cancelled sum: within bound");

    // An empty row
    row_begin();
    check(row.empty && !row.nan, "first chunk starts empty");
    check_word(round_fp32(row), 32'h0000_0000, "empty row: FP32");
    check(save_word(row) === 64'd0, "empty row: saved word");
  endtask

  // ====================================================================
  // Long rows
  // ====================================================================

  task automatic test_long_rows();
    logic [7:0] scale;

    // Window overflow across four chunks
    row_begin();
    for (int chunk = 0; chunk < 4; chunk++) begin
      if (chunk > 0)
        row_next_chunk("window overflow");
      for (int beat = 0; beat < 256; beat++)
        row_beat(replicate(8'h80, 2'd0), replicate(8'h80, 2'd0), 8'd127, 8'd127, 2'd0);
    end
    check(row_range_ok, "window overflow: pair in range");
    check(exact_kept(row) == row_exact, "window overflow: kept sum exact");
    check_word(round_fp32(row), 32'h4700_0000, "window overflow: FP32");
    check(row_bounded(), "window overflow: within bound");

    // Same sign, scale rising each block
    for (int sign = 0; sign < 2; sign++) begin
      row_begin();
      for (int block = 0; block < 256; block++) begin
        scale = 8'(100 + block / 4);
        row_beat(replicate(8'h03, 2'd2), replicate(sign != 0 ? 8'h01 : 8'h03, 2'd2), scale, 8'd127, 2'd2);
      end
      check(row_range_ok, $sformatf("same sign %0d rising: pair in range", sign));
      check(int'(round_fp32(row)[31]) == sign, $sformatf("same sign %0d rising: sign", sign));
      check(row_bounded(), $sformatf("same sign %0d rising: within bound", sign));
    end

    // Same sign at full magnitude, one step per chunk
    for (int sign = 0; sign < 2; sign++) begin
      row_begin();
      for (int chunk = 0; chunk < 4; chunk++) begin
        if (chunk > 0)
          row_next_chunk("full magnitude");
        for (int beat = 0; beat < 256; beat++)
          row_beat(replicate(8'h80, 2'd0), replicate(sign != 0 ? 8'h7F : 8'h80, 2'd0), 8'(120 + chunk), 8'd127, 2'd0);
      end
      check(row_range_ok, $sformatf("full magnitude %0d: pair in range", sign));
      check(int'(round_fp32(row)[31]) == sign, $sformatf("full magnitude %0d: sign", sign));
      check(row_bounded(), $sformatf("full magnitude %0d: within bound", sign));
    end

    // Alternating sign with exponent steps both ways
    row_begin();
    for (int block = 0; block < 256; block++) begin
      scale = 8'(block % 2 != 0 ? 127 + block % 7 : 127 - block % 5);
      row_beat(replicate(8'h02, 2'd2), replicate(block % 2 != 0 ? 8'h01 : 8'h02, 2'd2), scale, 8'd127, 2'd2);
    end
    check(row_range_ok, "alternating sign: pair in range");
    check(row_bounded(), "alternating sign: within bound");
  endtask

  // ====================================================================
  // Rounding
  // ====================================================================

  task automatic test_rounding();
    check_word(round_fp32(make_accumulator(48'h100_0001, 48'd0, 0)), 32'h4B80_0000, "tie to even, down");
    check_word(round_fp32(make_accumulator(48'h100_0003, 48'd0, 0)), 32'h4B80_0002, "tie to even, up");
    check_word(round_fp32(make_accumulator(48'h200_0003, 48'd0, 0)), 32'h4C00_0001, "above half");
    check_word(round_fp32(make_accumulator(48'h200_0001, 48'd0, 0)), 32'h4C00_0000, "below half");
    check_word(round_fp32(make_accumulator(48'h100_0000, 48'd3, 0)), 32'h4B80_0002, "carry word resolved");
    check_word(round_fp32(make_accumulator(-48'sh100_0003, 48'd0, 0)), 32'hCB80_0002, "negative tie");
    check_word(round_fp32(make_accumulator(48'h1FF_FFFF, 48'd0, 0)), 32'h4C00_0000, "carry into exponent");
    check_word(round_fp32(make_accumulator(48'h3FFF_FFFF_FFFF, 48'd0, -45)), 32'h4000_0000, "carry at top of window");
    check_word(round_fp32(make_accumulator(48'd5, 48'd0, -3)), 32'h3F20_0000, "short significand");
    check_word(round_fp32(make_accumulator(48'h8000_0000_0000, 48'd0, 0)), 32'hD700_0000, "most negative word");

    // Overflow
    check_word(round_fp32(make_accumulator(48'd1, 48'd0, 127)), 32'h7F00_0000, "largest exponent");
    check_word(round_fp32(make_accumulator(48'hFF_FFFF, 48'd0, 104)), 32'h7F7F_FFFF, "largest normal");
    check_word(round_fp32(make_accumulator(48'd1, 48'd0, 128)), 32'h7F80_0000, "overflow, positive");
    check_word(round_fp32(make_accumulator(-48'sd1, 48'd0, 128)), 32'hFF80_0000, "overflow, negative");
    check_word(round_fp32(make_accumulator(48'h1FF_FFFF, 48'd0, 103)), 32'h7F80_0000, "overflow by carry");
    check_word(round_fp32(make_accumulator(48'd1, 48'd0, 234)), 32'h7F80_0000, "overflow far");

    // Flush
    check_word(round_fp32(make_accumulator(48'd1, 48'd0, -126)), 32'h0080_0000, "smallest normal");
    check_word(round_fp32(make_accumulator(48'd1, 48'd0, -127)), 32'h0000_0000, "flush, positive");
    check_word(round_fp32(make_accumulator(-48'sd1, 48'd0, -127)), 32'h8000_0000, "flush, negative");
    check_word(round_fp32(make_accumulator(48'hFF_FFFF, 48'd0, -150)), 32'h0000_0000, "flush below smallest");
    check_word(round_fp32(make_accumulator(48'h1FF_FFFF, 48'd0, -151)), 32'h0080_0000, "normal by carry");
    check_word(round_fp32(make_accumulator(-48'sd7, 48'd0, -286)), 32'h8000_0000, "flush far");

    // NaN
    row_begin();
    row_beat(replicate(8'h40, 2'd0), replicate(8'h40, 2'd0), 8'hFF, 8'd127, 2'd0);
    check_word(round_fp32(row), 32'h7FC0_0000, "NaN A scale");
    row_begin();
    row_beat(replicate(8'h01, 2'd2), replicate(8'h01, 2'd2), 8'd127, 8'd127, 2'd2);
    row_beat(replicate(8'h01, 2'd2), replicate(8'h01, 2'd2), 8'd127, 8'hFF, 2'd2);
    row_beat(replicate(8'h01, 2'd2), replicate(8'h01, 2'd2), 8'd127, 8'd127, 2'd2);
    check_word(round_fp32(row), 32'h7FC0_0000, "NaN B scale mid-row");
    row_next_chunk("NaN kept");
    check(row.nan, "NaN restored");
    check_word(round_fp32(row), 32'h7FC0_0000, "NaN across a chunk");
    row_begin();
    row_beat(64'd0, 64'd0, 8'd127, 8'd127, 2'd3);
    check_word(round_fp32(row), 32'h7FC0_0000, "NaN code 3");
  endtask

  // ====================================================================
  // Partial-sum word
  // ====================================================================

  task automatic test_saved_words();
    accumulator_t acc;
    logic [63:0]  word;

    // Leading one at bit 45 drops a bit
    acc  = make_accumulator(48'h2000_0000_0001, 48'd0, 0);
    word = save_word(acc);
    check(word === {1'b0, 1'b0, 10'd1, 7'd0, 45'h1000_0000_0000}, $sformatf("save, p = 45: %016h", word));

    // Small negative at the lowest exponent
    acc  = make_accumulator(-48'sd3, 48'd0, -286);
    word = save_word(acc);
    check(word === {1'b0, 1'b1, 10'h2B7, 7'd0, 45'h1800_0000_0000}, $sformatf("save, EXP -329: %016h", word));
    acc = row_start(1'b0, word);
    check(acc.sum_word === -48'sh1800_0000_0000 && acc.carry_word === 48'd0 && acc.exponent == -329 &&
          !acc.empty && !acc.nan, "restore, EXP -329");
    check(exact_kept(acc) == -exact_add(exact_zero(), 3, -286), "restore keeps the value");

    // Carry-save pair resolved for the save
    acc  = make_accumulator(48'h0000_0000_0100, 48'hFFFF_FFFF_FF00, 7);
    word = save_word(acc);
    check(word === 64'd0, "save of a cancelled pair");

    // NaN word
    acc     = make_accumulator(48'd6, 48'd0, 2);
    acc.nan = 1'b1;
    word    = save_word(acc);
    check(word === {1'b1, 1'b0, 10'(2 + 2 - 44), 7'd0, 45'h1800_0000_0000}, $sformatf("save, NaN: %016h", word));
    acc = row_start(1'b0, word);
    check(acc.nan && !acc.empty, "restore, NaN");
    acc = row_start(1'b0, 64'h8000_0000_0000_0000);
    check(acc.nan && acc.empty, "restore, NaN zero");

    // Restored zero takes no part in alignment
    acc = row_start(1'b0, 64'd0);
    check(acc.empty && !acc.nan && acc.sum_word === 48'd0, "restore, zero");
    acc = add_term(acc, 1, -200, 1'b0);
    check(acc.exponent == -220, "restore, zero then term");
  endtask

  // ====================================================================
  // Bound checker
  // ====================================================================

  task automatic test_bound_checker();
    exact_t thirty_two;
    exact_t tiny;

    thirty_two = exact_power(5);
    tiny       = exact_power(-140);
    check(within_bound(thirty_two, 32'h4200_0000, 4, 1, -12), "bound: exact result");
    check(!within_bound(thirty_two, 32'h4200_0001, 4, 1, -12), "bound: one ulp off");
    check(!within_bound(thirty_two, 32'hC200_0000, 4, 1, -12), "bound: wrong sign");
    check(!within_bound(thirty_two, 32'h0000_0000, 4, 1, -12), "bound: zero for 32.0");
    check(!within_bound(thirty_two, 32'h7F80_0000, 4, 1, -12), "bound: infinity for 32.0");
    check(!within_bound(thirty_two, 32'h7FC0_0000, 4, 1, -12), "bound: NaN");
    check(!within_bound(thirty_two, 32'h0000_0001, 4, 1, -12), "bound: subnormal");
    check(within_bound(thirty_two + exact_power(-20), 32'h4200_0000, 4, 1, -12), "bound: inside half ulp");
    check(within_bound(thirty_two + exact_power(-16), 32'h4200_0000, 4, 1, 4), "bound: inside truncation");
    check(!within_bound(thirty_two + exact_power(-16), 32'h4200_0000, 4, 1, -12), "bound: outside truncation");
    check(within_bound(exact_zero(), 32'h0000_0000, 0, 1, -266), "bound: +0 for zero");
    check(within_bound(exact_zero(), 32'h8000_0000, 0, 1, -266), "bound: -0 for zero");
    check(within_bound(tiny, 32'h0000_0000, 1, 1, -266), "bound: +0 for tiny positive");
    check(!within_bound(tiny, 32'h8000_0000, 1, 1, -266), "bound: -0 for tiny positive");
    check(within_bound(-tiny, 32'h8000_0000, 1, 1, -266), "bound: -0 for tiny negative");
    check(!within_bound(exact_power(-100), 32'h0000_0000, 1, 1, -266), "bound: +0 for 2^-100");
    check(within_bound(exact_power(128), 32'h7F80_0000, 1, 1, 100), "bound: infinity for 2^128");
    check(!within_bound(exact_power(127), 32'h7F80_0000, 1, 1, 100), "bound: infinity for 2^127");
    check(within_bound(-exact_power(130), 32'hFF80_0000, 1, 1, 100), "bound: -infinity");
    check(!within_bound(exact_power(130), 32'hFF80_0000, 1, 1, 100), "bound: -infinity for positive");
  endtask

  // ====================================================================
  // Random rows
  // ====================================================================

  function automatic logic [63:0] random_data(int mode, logic [1:0] format, bit negative);
    logic [63:0] word;
    int          width;

    width = element_bits(format);
    case (mode)
      0: word = random64();
      1: begin
        word = random64();
        for (int i = 0; i < 64 / width; i++)
          if (random_below(4) != 0)
            for (int b = 0; b < width; b++)
              word[width * i + b] = 1'b0;
      end
      2: word = replicate(negative ? most_positive(format) : most_negative(format), format);
      3: begin
        word = '0;
        for (int i = 0; i < 64 / width; i++)
          case (random_below(3))
            0: for (int b = 0; b < width; b++) word[width * i + b] = 1'b1;
            1: word[width * i] = 1'b1;
            default: ;
          endcase
      end
      default: word = '0;
    endcase
    return word;
  endfunction

  function automatic logic [7:0] random_scale(int center, int spread);
    int scale;

    scale = center + random_range(-spread, spread);
    if (scale < 0)
      scale = 0;
    if (scale > 254)
      scale = 254;
    return 8'(scale);
  endfunction

  task automatic test_random_rows(int rows);
    int          chunks;
    int          target;
    int          beats;
    int          center_a;
    int          center_b;
    int          spread;
    int          mode;
    int          nan_block;
    int          block;
    int          nan_rows;
    int          zero_rows;
    int          infinite_rows;
    logic [31:0] signature;
    logic [1:0]  format;
    logic [7:0]  scale_a;
    logic [7:0]  scale_b;
    logic [63:0] b_data;
    logic [31:0] result;
    bit          negative;

    signature     = 32'd0;
    nan_rows      = 0;
    zero_rows     = 0;
    infinite_rows = 0;
    for (int index = 0; index < rows; index++) begin
      chunks = random_below(3) == 0 ? 1 : random_range(1, 4);

      // Scales of the row
      case (random_below(10))
        0, 1:    begin center_a = random_range(0, 254); center_b = random_range(0, 254); spread = 254; end
        2:       begin center_a = random_range(0, 20);  center_b = random_range(0, 40);  spread = 8;   end
        3:       begin center_a = random_range(234, 254); center_b = random_range(200, 254); spread = 8; end
        default: begin center_a = random_range(110, 144); center_b = random_range(110, 144);
                       spread = random_below(4) == 0 ? 0 : random_range(1, 30); end
      endcase
      negative  = random_below(2) != 0;
      nan_block = random_below(20) == 0 ? random_below(64) : -1;

      row_begin();
      block = 0;
      for (int chunk = 0; chunk < chunks; chunk++) begin
        if (chunk > 0)
          row_next_chunk($sformatf("random row %0d", index));

        // Fill the chunk with whole blocks, at most 256 beats
        case (random_below(4))
          0:       target = random_range(1, 16);
          1:       target = 256;
          default: target = random_range(1, 256);
        endcase
        beats = 0;
        while (beats < target) begin
          format = 2'(random_below(3));
          if (beats + block_beats(format) > 256)
            break;
          scale_a = random_scale(center_a, spread);
          scale_b = block == nan_block ? 8'hFF : random_scale(center_b, spread);
          mode    = random_below(10);
          mode    = mode < 4 ? 0 : mode < 6 ? 1 : mode < 8 ? 2 : mode < 9 ? 3 : 4;
          for (int beat = 0; beat < block_beats(format); beat++) begin
            b_data = random_data(mode, format, negative);
            row_beat(random_data(mode, format, 1'b0), b_data, scale_a, scale_b, format);
          end
          beats += block_beats(format);
          block++;
        end
      end

      // Judge the row
      result    = round_fp32(row);
      signature = {signature[30:0], signature[31]} ^ result;
      if (row_nan) begin
        nan_rows++;
        check_word(result, 32'h7FC0_0000, $sformatf("random row %0d, NaN", index));
      end
      else begin
        check(row_bounded() && row_range_ok,
              $sformatf("random row %0d: %08h, %0d terms, %0d chunks, largest exponent %0d, range %0d",
                        index, result, row_terms, row_chunks, row_largest, row_range_ok));
        if (result[30:0] == 31'd0)
          zero_rows++;
        else if (result[30:23] == 8'hFF)
          infinite_rows++;
      end
    end

    $display("random rows: %0d, NaN %0d, zero %0d, infinite %0d, signature %08h",
             rows, nan_rows, zero_rows, infinite_rows, signature);
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    int seed;
    int rows;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rows=%d", rows))
      rows = 3000;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

    test_specified_rows();
    test_terms();
    test_zero_terms();
    test_long_rows();
    test_rounding();
    test_saved_words();
    test_bound_checker();
    test_random_rows(rows);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
  end

endmodule
