// ----------------------------------------------------------------------
// dpc_tile_accumulator_tb.sv    unit testbench of exponent, loop and drain
// ----------------------------------------------------------------------

module dpc_tile_accumulator_tb;

  import dpc_pkg::*;
  import dpc_tile_reference_pkg::*;

  localparam int TERM_BITS = 19;
  localparam int ROWS      = 3000;

  // ====================================================================
  // Device under test: exponent stage, accumulator and drain
  // ====================================================================

  logic                   clk;
  logic                   valid;
  logic                   first;
  logic                   cut;
  logic                   chunk_first;
  logic [TERM_BITS-1:0]   term_in;
  logic [EXP_BITS-1:0]    term_exponent;
  logic                   term_nan;
  logic [63:0]            restored;
  logic [TERM_BITS-1:0]   term;
  logic [5:0]             pair_shift;
  logic [5:0]             term_shift;
  logic                   load;
  logic                   update;
  logic [WINDOW_BITS-3:0] initial_sum;
  logic [EXP_BITS-1:0]    exponent;
  logic                   nan;
  logic [WINDOW_BITS-1:0] sum;
  logic [WINDOW_BITS-1:0] carry;
  logic                   result_load;
  logic [31:0]            result_data;
  logic [63:0]            save_word;

  dpc_tile_exponent #(
    .TERM_BITS (TERM_BITS)
  ) u_exponent (
    .clk           (clk),
    .valid         (valid),
    .first         (first),
    .cut           (cut),
    .chunk_first   (chunk_first),
    .term_in       (term_in),
    .term_exponent (term_exponent),
    .term_nan      (term_nan),
    .restored      (restored),
    .term          (term),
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
    .clk         (clk),
    .term        (term),
    .pair_shift  (pair_shift),
    .term_shift  (term_shift),
    .load        (load),
    .update      (update),
    .initial_sum (initial_sum),
    .sum         (sum),
    .carry       (carry)
  );

  dpc_tile_drain u_drain (
    .clk         (clk),
    .exponent    (exponent),
    .nan         (nan),
    .sum         (sum),
    .carry       (carry),
    .result_load (result_load),
    .result_data (result_data),
    .save_word   (save_word)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // ====================================================================
  // Reference model
  // ====================================================================

  running_sum model;

  // ====================================================================
  // Stimulus and checks
  // ====================================================================

  // Expectations, by the edge count at which they are checked
  logic [47:0] expect_sum    [int];
  logic [47:0] expect_carry  [int];
  logic [31:0] expect_result [int];
  logic [63:0] expect_save   [int];
  bit          expect_load   [int];

  int edges;
  int checks;
  int failed;
  int results;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  task automatic fail(input string message);
    failed = failed + 1;
    if (failed <= 10) begin
      $display("MISMATCH edge %0d: %s", edges, message);
    end
  endtask

  // One cycle: check what is due, then drive the next inputs
  task automatic step(input bit beat_valid, input bit beat_first, input bit beat_last, input bit beat_cut,
                      input bit cleared, input bit final_chunk, input int value, input int weight,
                      input bit beat_nan, input logic [63:0] word);
    logic [47:0] resolved;
    @(negedge clk);
    if (expect_sum.exists(edges)) begin
      checks = checks + 1;
      if (sum !== expect_sum[edges] || carry !== expect_carry[edges]) begin
        fail($sformatf("pair %h %h, expected %h %h", sum, carry, expect_sum[edges], expect_carry[edges]));
      end
    end
    if (expect_result.exists(edges)) begin
      checks  = checks + 1;
      results = results + 1;
      if (result_data !== expect_result[edges]) begin
        fail($sformatf("result %h, expected %h", result_data, expect_result[edges]));
      end
    end
    if (expect_save.exists(edges)) begin
      checks = checks + 1;
      if (save_word !== expect_save[edges]) begin
        fail($sformatf("save word %h, expected %h", save_word, expect_save[edges]));
      end
    end
    result_load = expect_load.exists(edges);

    valid         = beat_valid;
    first         = beat_first;
    cut           = beat_cut;
    chunk_first   = cleared;
    term_in       = beat_cut ? 'x : TERM_BITS'(value);
    term_exponent = EXP_BITS'(weight);
    term_nan      = beat_nan | beat_cut;
    restored      = (beat_valid && beat_first && !cleared) ? word : 'x;
    if (!beat_valid) begin
      return;
    end

    if (beat_first) begin
      model.start(cleared, word);
    end
    model.add(value, weight, beat_nan, beat_cut);
    expect_sum[edges + 2]   = model.sum;
    expect_carry[edges + 2] = model.carry;
    if (beat_last) begin
      resolved = model.resolved();
      if (final_chunk) begin
        expect_load[edges + 5]   = 1'b1;
        expect_result[edges + 6] = fp32_result(resolved, model.exponent, model.nan);
      end else begin
        expect_save[edges + 6]   = partial_sum_word(resolved, model.exponent, model.nan);
      end
    end
  endtask

  task automatic idle();
    step(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 0, 0, 1'b0, 'x);
  endtask

  // A row of one repeated term, then one closing term
  task automatic run_row(input int count, input int value, input int weight, input int closing_value, input int closing_weight,
                         input bit cleared, input bit final_chunk, input logic [63:0] word);
    for (int beat = 0; beat < count; beat++) begin
      step(1'b1, beat == 0, 1'b0, 1'b0, cleared, final_chunk, value, weight, 1'b0, word);
    end
    step(1'b1, count == 0, 1'b1, 1'b0, cleared, final_chunk, closing_value, closing_weight, 1'b0, word);
  endtask

  // Directed rows whose FP32 results are given as worked cases
  task automatic check_worked(input logic [31:0] expected);
    for (int wait_cycle = 0; wait_cycle < 8; wait_cycle++) begin
      idle();
    end
    if (result_data !== expected) begin
      fail($sformatf("worked case gave %h, expected %h", result_data, expected));
    end
  endtask

  // A restored word as the memory holds it: normalized or zero
  function automatic logic [63:0] draw_restored();
    logic [44:0] mantissa;
    int          saved_exponent;
    mantissa       = {1'b1, 12'($urandom), $urandom};
    saved_exponent = $urandom_range(0, 400) - 200;
    if ($urandom_range(0, 9) == 0) begin
      return {1'($urandom_range(0, 9) == 0), 63'd0};
    end
    return {1'($urandom_range(0, 19) == 0), 1'($urandom), 10'(saved_exponent), 7'd0, mantissa};
  endfunction

  function automatic int draw_term();
    int choice;
    choice = $urandom_range(0, 19);
    if (choice < 4) begin
      return 0;
    end
    if (choice == 4) begin
      return 131072;
    end
    if (choice == 5) begin
      return -130048;
    end
    if (choice == 6) begin
      return -1;
    end
    if (choice < 10) begin
      return $urandom_range(0, 64) - 32;
    end
    return $urandom_range(0, 261120) - 130048;
  endfunction

  initial begin
    int          seed;
    int          length;
    int          row_weight;
    int          weight;
    bit          cleared;
    bit          final_chunk;
    logic [63:0] word;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model         = new();
    edges         = 0;
    checks        = 0;
    failed        = 0;
    results       = 0;
    result_load   = 1'b0;
    idle();
    idle();

    // Kept sum 2^41 + 2^17, a tie that rounds to even
    step(1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 131072, 4, 1'b0, 'x);
    for (int beat = 0; beat < 3; beat++) begin
      step(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 0, 4, 1'b0, 'x);
    end
    step(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1, -3, 1'b0, 'x);
    step(1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1, -20, 1'b0, 'x);
    check_worked(32'h5400_0000);

    // 32.0, then a zero block of large scales
    for (int beat = 0; beat < 8; beat++) begin
      step(1'b1, beat == 0, beat == 7, 1'b0, 1'b1, 1'b1, (beat < 4) ? 32768 : 0, (beat < 4) ? -32 : 222, 1'b0, 'x);
    end
    check_worked(32'h4200_0000);

    // Sixty-five terms of -1, then +1 one place higher
    run_row(65, -1, -20, 1, -19, 1'b1, 1'b1, 'x);
    check_worked(32'hC27C_0000);

    // Long rows of one sign with rising exponents
    for (int row = 0; row < 40; row++) begin
      run_row(255, (row % 2 == 0) ? -130048 : 131072, -20 + row, -1, -20 + row + (row % 3), 1'b1, row % 2 == 0, 'x);
    end

    // Random rows
    for (int row = 0; row < ROWS; row++) begin
      cleared     = $urandom_range(0, 2) != 0;
      final_chunk = $urandom_range(0, 1) != 0;
      word        = cleared ? 'x : draw_restored();
      length      = ($urandom_range(0, 15) == 0) ? $urandom_range(1, 256) : $urandom_range(1, 12);
      row_weight  = $urandom_range(0, 300) - 200;
      for (int beat = 0; beat < length; beat++) begin
        while ($urandom_range(0, 3) == 0) begin
          idle();
        end
        weight = row_weight + $urandom_range(0, 16) - 8;
        if ($urandom_range(0, 15) == 0) begin
          weight = row_weight + $urandom_range(0, 140) - 70;
        end
        if (weight > 234) begin
          weight = 234;
        end
        step(1'b1, beat == 0, beat == length - 1, (beat > 0) && ($urandom_range(0, 40) == 0), cleared, final_chunk,
             draw_term(), weight, $urandom_range(0, 60) == 0, word);
      end
    end

    for (int wait_cycle = 0; wait_cycle < 10; wait_cycle++) begin
      idle();
    end
    $display("accumulator: %0d passed, %0d failed (%0d results)", checks - failed, failed, results);
    if (failed == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of %0d checks failed", failed, checks);
    end
    $finish;
  end

endmodule
