// ----------------------------------------------------------------------
// dpc_tile_tb.sv    tile smoke testbench, passes across K chunks
// ----------------------------------------------------------------------

module dpc_tile_tb;

  import dpc_pkg::*;
  import dpc_tile_reference_pkg::*;

  localparam logic [1:0] TARGET_SCALE = 2'd3;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  beat_valid;
  logic [63:0]           beat_data;
  logic [7:0]            beat_scale;
  logic [1:0]            beat_format;
  logic [7:0]            beat_word;
  logic [7:0]            beat_block;
  logic [6:0]            beat_row;
  logic                  beat_first;
  logic                  beat_last;
  logic                  beat_cut;
  logic                  beat_error;
  logic                  chunk_first;
  logic                  chunk_last;
  logic                  load_valid;
  logic [1:0]            load_target;
  logic [7:0]            load_word;
  logic [63:0]           load_data;
  logic                  result_valid;
  logic [6:0]            result_row;
  logic [32*COLUMNS-1:0] result_data;
  logic                  scan_en;
  logic [3:0]            scan_in;
  logic [3:0]            scan_out;

  dpc_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_scale   (beat_scale),
    .beat_format  (beat_format),
    .beat_word    (beat_word),
    .beat_block   (beat_block),
    .beat_row     (beat_row),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_cut     (beat_cut),
    .beat_error   (beat_error),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .load_valid   (load_valid),
    .load_target  (load_target),
    .load_word    (load_word),
    .load_data    (load_data),
    .result_valid (result_valid),
    .result_row   (result_row),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  int edges;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // ====================================================================
  // Memory images and the reference model of each column
  // ====================================================================

  logic [63:0] b_image     [COLUMNS][256];
  logic [31:0] scale_image [256];
  logic [63:0] saved       [COLUMNS][128];
  running_sum  model       [COLUMNS];

  // Expected row ends, by the edge count at which they stand
  logic [6:0]            expect_row  [int];
  logic [32*COLUMNS-1:0] expect_data [int];

  // Edges of the last beats of rows that save, for admission
  int save_edges [$];

  int checks;
  int failed;
  int results;

  task automatic fail(input string message);
    failed = failed + 1;
    if (failed <= 10) begin
      $display("MISMATCH edge %0d: %s", edges, message);
    end
  endtask

  // Checks at every negedge, before the next inputs are driven
  task automatic next_cycle();
    @(negedge clk);
    if (expect_row.exists(edges)) begin
      checks  = checks + 1;
      results = results + 1;
      if (result_valid !== 1'b1 || result_row !== expect_row[edges] || result_data !== expect_data[edges]) begin
        fail($sformatf("row end %b row %0d data %h, expected row %0d data %h", result_valid, result_row, result_data,
                       expect_row[edges], expect_data[edges]));
      end
    end else if (rst_n === 1'b1 && result_valid !== 1'b0) begin
      fail($sformatf("row end %b where none was due", result_valid));
    end
    beat_valid  = 1'b0;
    load_valid  = 1'b0;
    beat_data   = 'x;
    beat_scale  = 'x;
    beat_format = 'x;
    beat_word   = 'x;
    beat_block  = 'x;
    beat_row    = 'x;
    beat_first  = 'x;
    beat_last   = 'x;
    beat_cut    = 'x;
    beat_error  = 'x;
    load_target = 'x;
    load_word   = 'x;
    load_data   = 'x;
  endtask

  task automatic load(input logic [1:0] target, input logic [7:0] word, input logic [63:0] data);
    next_cycle();
    load_valid  = 1'b1;
    load_target = target;
    load_word   = word;
    load_data   = data;
    if (target < 2'(COLUMNS)) begin
      b_image[target][word] = data;
    end
    if (target == TARGET_SCALE) begin
      scale_image[word] = data[31:0];
    end
  endtask

  // Fresh B words and scales for the next chunk; the last write must
  // land before the first beat reads.
  task automatic load_memories(input int words, input int blocks);
    for (int column = 0; column < 4; column++) begin
      for (int word = 0; word < words; word++) begin
        load(2'(column), 8'(word), {$urandom, $urandom});
      end
    end
    for (int block = 0; block < blocks; block++) begin
      load(TARGET_SCALE, 8'(block), {$urandom, 8'($urandom_range(100, 140)), 8'($urandom_range(100, 140)),
                                     8'($urandom_range(100, 140)), 8'($urandom_range(100, 140))});
    end
    next_cycle();
    next_cycle();
  endtask

  // ====================================================================
  // One beat
  // ====================================================================

  task automatic beat(input int row, input int index, input int block, input logic [1:0] format, input logic [7:0] scale,
                      input bit first, input bit last, input bit error, input bit cleared, input bit final_chunk);
    logic [63:0]           a;
    logic [7:0]            scale_b;
    bit                    cut;
    logic [32*COLUMNS-1:0] row_results;

    // A restore read may not meet the save write of an earlier row end
    if (first && !cleared) begin
      while (save_edges.size() > 0 && save_edges[0] < edges - 6) begin
        void'(save_edges.pop_front());
      end
      while (save_edges.size() > 0 && save_edges[0] == edges - 6) begin
        next_cycle();
        void'(save_edges.pop_front());
      end
    end

    next_cycle();
    a           = {$urandom, $urandom};
    cut         = index >= 256;
    beat_valid  = 1'b1;
    beat_data   = a;
    beat_scale  = scale;
    beat_format = format;
    beat_word   = 8'(index);
    beat_block  = 8'(block);
    beat_row    = 7'(row);
    beat_first  = first;
    beat_last   = last;
    beat_cut    = cut;
    beat_error  = error;
    chunk_first = cleared;
    chunk_last  = final_chunk;

    for (int column = 0; column < COLUMNS; column++) begin
      if (first) begin
        model[column].start(cleared, saved[column][row]);
      end
      scale_b = scale_image[8'(block)][8*column +: 8];
      model[column].add(product_term(a, b_image[column][8'(index)], format), term_weight(scale, scale_b, format),
                        error || scale == 8'hFF || scale_b == 8'hFF, cut);
      if (last && final_chunk) begin
        row_results[32*column +: 32] = fp32_result(model[column].resolved(), model[column].exponent, model[column].nan);
      end
      if (last && !final_chunk) begin
        saved[column][row] = partial_sum_word(model[column].resolved(), model[column].exponent, model[column].nan);
      end
    end

    // Pins are driven after edge count n, so edge 2 is count n + 1 and
    // the row end stands after edge 10, count n + 9
    if (last && final_chunk) begin
      expect_row[edges + 9]  = 7'(row);
      expect_data[edges + 9] = row_results;
    end
    if (last && !final_chunk) begin
      save_edges.push_back(edges);
    end
  endtask

  // ====================================================================
  // One pass
  // ====================================================================

  task automatic pass(input int rows, input int blocks, input bit cleared, input bit final_chunk, input bit faults);
    logic [1:0] format;
    logic [7:0] scale;
    int         index;
    int         length;
    bit         error;

    for (int row = 0; row < rows; row++) begin
      index = 0;
      for (int block = 0; block < blocks; block++) begin
        format = 2'($urandom_range(0, 2));
        scale  = 8'($urandom_range(100, 140));
        if (faults && $urandom_range(0, 9) == 0) begin
          scale = 8'hFF;
        end
        if (faults && $urandom_range(0, 14) == 0) begin
          format = 2'd3;
        end
        length = (format == 2'd0) ? 4 : (format == 2'd1) ? 2 : 1;
        for (int step = 0; step < length; step++) begin
          error = format == 2'd3;
          if (faults && step > 0 && $urandom_range(0, 9) == 0) begin
            format = 2'($urandom_range(0, 2));
            error  = 1'b1;
          end
          while ($urandom_range(0, 5) == 0) begin
            next_cycle();
          end
          beat(row, index, block, format, scale, index == 0, block == blocks - 1 && step == length - 1, error, cleared, final_chunk);
          index = index + 1;
        end
      end
    end
    for (int wait_cycle = 0; wait_cycle < 14; wait_cycle++) begin
      next_cycle();
    end
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  initial begin
    int    seed;
    string test;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "passes";
    end
    void'($urandom(seed));
    for (int column = 0; column < COLUMNS; column++) begin
      model[column] = new();
    end
    edges     = 0;
    checks    = 0;
    failed    = 0;
    results   = 0;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    next_cycle();
    next_cycle();
    next_cycle();
    rst_n = 1'b1;

    if (test == "passes") begin
      // Single chunk, then a K of three chunks with fresh B words each
      load_memories(64, 16);
      pass(12, 6, 1'b1, 1'b1, 1'b0);
      pass(40, 1, 1'b1, 1'b1, 1'b1);
      load_memories(64, 16);
      pass(20, 4, 1'b1, 1'b0, 1'b1);
      load_memories(64, 16);
      pass(20, 4, 1'b0, 1'b0, 1'b0);
      load_memories(64, 16);
      pass(20, 4, 1'b0, 1'b1, 1'b0);

      // Rows of one MXINT2 block, a row end every beat
      pass(128, 1, 1'b1, 1'b0, 1'b0);
      pass(128, 1, 1'b0, 1'b1, 1'b0);

      // A row beyond the memory depth, cut after 256 beats
      load_memories(256, 256);
      pass(1, 260, 1'b1, 1'b1, 1'b0);
    end

    // A beat on the heels of a B word, which the sequencer never issues
    if (test == "load_hazard") begin
      load(2'd0, 8'd0, '0);
      beat(0, 0, 0, 2'd2, 8'd127, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
      next_cycle();
    end

    // A restore read on the save write of an earlier row end
    if (test == "psum_hazard") begin
      beat(0, 0, 0, 2'd2, 8'd127, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0);
      for (int wait_cycle = 0; wait_cycle < 6; wait_cycle++) begin
        next_cycle();
      end
      save_edges.delete();
      beat(1, 0, 0, 2'd2, 8'd127, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
      for (int wait_cycle = 0; wait_cycle < 14; wait_cycle++) begin
        next_cycle();
      end
    end

    $display("tile %s: %0d passed, %0d failed (%0d row ends)", test, checks - failed, failed, results);
    if (failed == 0 && (checks > 0 || test != "passes")) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of %0d checks failed", failed, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
