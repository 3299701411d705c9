// ----------------------------------------------------------------------
// dpc_tile_reset_tb.sv    four-state reset testbench of the tile
// ----------------------------------------------------------------------

module dpc_tile_reset_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import dpc_pkg::*;

  // ====================================================================
  // Constants
  // ====================================================================

  // The tile's own reset register, then the register that it clears
  localparam int          RESET_EDGES     = 2;

  localparam int          POWER_UP_CYCLES = 20;
  localparam int          IDLE_CYCLES     = 300;
  localparam int          ROW_GAP         = 20;
  localparam int          WAIT_LIMIT      = 200;
  localparam int          MISSES_FATAL    = 20;

  localparam logic [1:0]  TARGET_SCALE    = 2'd3;
  localparam logic [7:0]  SCALE_ONE       = 8'd127;

  // Row 0 drains, row 1 saves and then drains from its restore
  localparam int          PASS_RESULTS    = 2;

  // ====================================================================
  // Ports
  // ====================================================================

  logic                  clk = 1'b0;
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

  dpc_tile dut (.*);

  // ====================================================================
  // Settings
  // ====================================================================

  // idle: known, or unknown for the beat and load fields while their
  // valid is 0
  string                 idle = "known";
  bit                    unknown_idle;

  // ====================================================================
  // Clock
  // ====================================================================

  always begin
    #555ps clk = 1'b1;
    #556ps clk = 1'b0;
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // The control output is result_valid. It must be 0 or 1 at every edge
  // once the reset has acted, and 0 through a reset. result_row and
  // result_data must be known where result_valid is 1 and are free
  // elsewhere. scan_out is left to the scan shift simulation.
  bit                    watch;
  bit                    window;
  int                    edges;
  int                    results;
  int                    misses;

  task automatic miss(string text);
    misses++;
    $error("%s at %0t", text, $realtime);
    if (misses >= MISSES_FATAL) begin
      $display("RESET FAIL dpc_tile: %0d misses, run stopped", misses);
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (watch) begin
      edges++;
      if ($isunknown(result_valid))
        miss("result_valid unknown");
      else if (window && result_valid)
        miss("result_valid high in reset");
      if (result_valid === 1'b1) begin
        results++;
        if ($isunknown({result_row, result_data}))
          miss($sformatf("row end unknown with result_valid: row %h data %h", result_row, result_data));
      end
    end
  end

  // ====================================================================
  // Reset
  // ====================================================================

  task automatic reset_assert();
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    window = 1'b1;
    watch  = 1'b1;
  endtask

  task automatic reset_release();
    rst_n = 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    window = 1'b0;
  endtask

  // ====================================================================
  // Beats and loads
  // ====================================================================

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic beat_idle();
    beat_valid = 1'b0;
    if (unknown_idle) begin
      {beat_data, beat_scale, beat_format, beat_word, beat_block, beat_row} = 'x;
      {beat_first, beat_last, beat_cut, beat_error, chunk_first, chunk_last} = 'x;
    end else begin
      {beat_data, beat_scale, beat_format, beat_word, beat_block, beat_row} = {random_word(), $urandom, $urandom};
      {beat_first, beat_last, beat_cut, beat_error, chunk_first, chunk_last} = 6'($urandom);
    end
  endtask

  task automatic load_idle();
    load_valid = 1'b0;
    if (unknown_idle)
      {load_target, load_word, load_data} = 'x;
    else
      {load_target, load_word, load_data} = {$urandom, random_word()};
  endtask

  // Inputs move at the falling edge and are taken at the next rising one
  task automatic load(logic [1:0] target, logic [63:0] data);
    load_valid  = 1'b1;
    load_target = target;
    load_word   = 8'd0;
    load_data   = data;
    @(negedge clk);
    load_idle();
  endtask

  // A row of one MXINT2 beat
  task automatic beat(logic [6:0] row, logic first_chunk, logic last_chunk);
    beat_valid  = 1'b1;
    beat_data   = random_word();
    beat_scale  = SCALE_ONE;
    beat_format = FORMAT_MXINT2;
    beat_word   = 8'd0;
    beat_block  = 8'd0;
    beat_row    = row;
    beat_first  = 1'b1;
    beat_last   = 1'b1;
    beat_cut    = 1'b0;
    beat_error  = 1'b0;
    chunk_first = first_chunk;
    chunk_last  = last_chunk;
    @(negedge clk);
    beat_idle();
  endtask

  // Word 0 of every B memory and of the scale memory
  task automatic load_words();
    for (int column = 0; column < COLUMNS; column++)
      load(2'(column), random_word());
    load(TARGET_SCALE, {32'd0, {4{SCALE_ONE}}});
  endtask

  // The rows keep ROW_GAP cycles apart, clear of the writes and of the
  // save of the row before
  task automatic run_rows();
    load_words();
    repeat (ROW_GAP) @(negedge clk);
    beat(7'd0, 1'b1, 1'b1);
    repeat (ROW_GAP) @(negedge clk);
    beat(7'd1, 1'b1, 1'b0);
    repeat (ROW_GAP) @(negedge clk);
    beat(7'd1, 1'b0, 1'b1);
  endtask

  task automatic run_pass(string label);
    int start = results;
    run_rows();
    repeat (IDLE_CYCLES) @(negedge clk);
    if (results - start != PASS_RESULTS)
      miss($sformatf("%s: %0d row ends, %0d expected", label, results - start, PASS_RESULTS));
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("idle=%s", idle));
    if (!(idle inside {"known", "unknown"})) begin
      $error("unknown setting: idle %s", idle);
      $display("RESET FAIL dpc_tile: settings");
      $finish;
    end
    unknown_idle = (idle == "unknown");

    scan_en = 1'b0;
    scan_in = unknown_idle ? 'x : '0;
    beat_idle();
    load_idle();

    // Power-up: every register unknown, reset asserted
    #10ps;
    $display("power-up with idle %s", idle);
    reset_assert();
    repeat (POWER_UP_CYCLES) @(posedge clk);
    @(negedge clk);
    reset_release();

    // Idle, then loads and rows
    repeat (IDLE_CYCLES) @(negedge clk);
    run_pass("rows after power-up");

    // Reset in mid-traffic, and a load at its first cycle
    fork
      run_rows();
      repeat (5 + $urandom_range(60, 0)) @(negedge clk);
    join_any
    disable fork;
    beat_idle();
    load_idle();
    reset_assert();
    repeat ($urandom_range(10, 0)) @(posedge clk);
    @(negedge clk);
    fork
      reset_release();
      begin
        @(posedge clk);
        @(negedge clk);
        run_pass("rows after a reset");
      end
    join

    $display("%0d edges checked, %0d row ends", edges, results);
    if (misses == 0)
      $display("RESET PASS dpc_tile: idle %s", idle);
    else
      $display("RESET FAIL dpc_tile: %0d misses, idle %s", misses, idle);
    $finish;
  end

endmodule
