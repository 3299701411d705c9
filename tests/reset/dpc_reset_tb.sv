// ----------------------------------------------------------------------
// dpc_reset_tb.sv    four-state reset testbench of the cluster
// ----------------------------------------------------------------------

module dpc_reset_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import dpc_pkg::*;

  // ====================================================================
  // Constants
  // ====================================================================

  // Pin rise to the release of the tile stage: two synchronizer edges,
  // then the west, pair and tile stages
  localparam int          CORE_RELEASE_EDGES = 5;
  localparam int          RING_RELEASE_EDGES = 2;

  localparam int          POWER_UP_CYCLES    = 40;
  localparam int          IDLE_CYCLES        = 300;
  localparam int          WAIT_LIMIT         = 2000;
  localparam int          RING_TRIES         = 60;
  localparam int          MISSES_FATAL       = 20;

  localparam logic [8:0]  STOP               = 9'd77;
  localparam logic [1:0]  RING_READ_CODE     = 2'd0;
  localparam logic [1:0]  RING_WRITE_CODE    = 2'd1;
  localparam logic [1:0]  RING_ACK_CODE      = 2'd2;
  localparam logic [4:0]  REGISTER_SHAPE     = 5'd0;
  localparam logic [4:0]  REGISTER_STATUS    = 5'd2;

  // One block a row, two rows, first and last chunk
  localparam logic [31:0] SHAPE_SHORT        = 32'h0003_0201;
  localparam int          PASS_ROWS          = 2;
  localparam int          PASS_RESULTS       = PASS_ROWS * TILES * COLUMNS;
  localparam logic [7:0]  SCALE_ONE          = 8'd127;

  // ====================================================================
  // Ports
  // ====================================================================

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n;

  logic                   a_valid;
  logic [63:0]            a_data;
  logic [7:0]             a_scale;
  logic [1:0]             a_format;
  logic                   a_ready;

  logic                   b_valid;
  logic [63:0]            b_data;
  logic [12:0]            b_addr;
  logic                   b_ready;

  logic                   res_valid;
  logic [31:0]            res_data;
  logic [11:0]            res_tag;
  logic                   res_ready;

  logic                   ring_in_valid;
  logic [47:0]            ring_in_data;
  logic [8:0]             ring_id;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;

  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  dpc dut (.*);

  // ====================================================================
  // Settings
  // ====================================================================

  // order: together, ring_first or core_first
  // idle:  known, or unknown for the data pins of a port whose valid is 0
  string                  order = "together";
  string                  idle  = "known";
  bit                     unknown_idle;
  int                     ring_phase_ps;

  // ====================================================================
  // Clocks
  // ====================================================================

  // clk at 1.111 ns from half periods of 555 and 556 ps
  always begin
    #555ps clk = 1'b1;
    #556ps clk = 1'b0;
  end

  // ring_clk at 10 ns, with a phase drawn from the seed
  initial begin
    ring_phase_ps = $urandom_range(9999, 0);
    #(ring_phase_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  end

  realtime                last_ring_rise = -1.0;

  always @(posedge ring_clk) last_ring_rise = $realtime;

  // ====================================================================
  // Checks
  // ====================================================================

  // Control outputs: a_ready, b_ready and res_valid on clk, and
  // ring_out_valid on ring_clk. They must be 0 or 1 at every edge once
  // the reset has acted, and the three core ones 0 through a core reset.
  // Data outputs (res_data, res_tag, ring_out_data) must be known where
  // their valid is 1 and are free elsewhere. scan_out is left to the scan
  // shift simulation.
  bit                     core_watch;
  bit                     core_window;
  bit                     ring_watch;
  bit                     ring_window;
  int                     core_edges;
  int                     ring_edges;
  int                     misses;

  task automatic miss(string text);
    misses++;
    $error("%s at %0t", text, $realtime);
    if (misses >= MISSES_FATAL) begin
      $display("RESET FAIL dpc: %0d misses, run stopped", misses);
      $finish;
    end
  endtask

  task automatic check_core(string where);
    if ($isunknown({a_ready, b_ready, res_valid}))
      miss($sformatf("core control output unknown %s: a_ready %b b_ready %b res_valid %b",
                     where, a_ready, b_ready, res_valid));
    else if (core_window && (a_ready || b_ready || res_valid))
      miss($sformatf("core control output high in core reset %s: a_ready %b b_ready %b res_valid %b",
                     where, a_ready, b_ready, res_valid));
    if (res_valid === 1'b1 && $isunknown({res_data, res_tag}))
      miss($sformatf("result unknown with res_valid %s: res_data %h res_tag %h", where, res_data, res_tag));
  endtask

  task automatic check_ring(string where);
    if ($isunknown(ring_out_valid))
      miss($sformatf("ring_out_valid unknown %s", where));
    else if (ring_window && ring_out_valid)
      miss($sformatf("ring_out_valid high in ring reset %s", where));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      miss($sformatf("ring packet unknown with ring_out_valid %s: %h", where, ring_out_data));
  endtask

  // Outputs are sampled at the falling edge, where they hold the value
  // that the next rising edge sees
  always @(negedge clk) begin
    if (core_watch) begin
      core_edges++;
      check_core("at an edge");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      ring_edges++;
      check_ring("at a ring edge");
    end
  end

  // ====================================================================
  // Resets
  // ====================================================================

  int                     release_edges;

  // Pins move 10 ps after a falling clk edge and never within 20 ps of
  // a ring edge, so that no synchronizer sees a race
  function automatic bit ring_edge_near();
    realtime now  = $realtime;
    realtime next = last_ring_rise + 10.0;
    return (last_ring_rise >= 0.0) && ((now - last_ring_rise < 0.02) || (next - now < 0.02));
  endfunction

  task automatic pin_slot();
    do begin
      @(negedge clk);
      #10ps;
    end while (ring_edge_near());
  endtask

  task automatic core_reset_assert();
    rst_n       = 1'b0;
    core_window = 1'b1;
    #1ps;
    core_watch  = 1'b1;
    check_core("just after the assertion of rst_n");
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    repeat (CORE_RELEASE_EDGES) @(posedge clk);
    core_window   = 1'b0;
    release_edges = CORE_RELEASE_EDGES;
    #1ps;
    while (b_ready !== 1'b1 && release_edges < WAIT_LIMIT) begin
      @(posedge clk);
      release_edges++;
      #1ps;
    end
    if (b_ready !== 1'b1)
      miss("b_ready never rose after the core reset");
    else
      $display("core reset released: b_ready high after edge %0d of the release", release_edges);
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    ring_window = 1'b1;
    ring_watch  = 1'b1;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
    ring_window = 1'b0;
  endtask

  // ====================================================================
  // Core ports
  // ====================================================================

  int                     results;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic a_idle();
    a_valid = 1'b0;
    if (unknown_idle) begin
      a_data   = 'x;
      a_scale  = 'x;
      a_format = 'x;
    end else begin
      a_data   = random_word();
      a_scale  = 8'($urandom);
      a_format = 2'($urandom);
    end
  endtask

  task automatic b_idle();
    b_valid = 1'b0;
    if (unknown_idle) begin
      b_data = 'x;
      b_addr = 'x;
    end else begin
      b_data = random_word();
      b_addr = 13'($urandom);
    end
  endtask

  // Called just after a falling edge. The word is taken at the next
  // rising edge where b_ready, as it stands at the falling edge, is 1.
  task automatic b_send(logic [12:0] address, logic [63:0] data);
    int waited = 0;
    b_valid = 1'b1;
    b_addr  = address;
    b_data  = data;
    while (b_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        miss("B word never accepted");
        break;
      end
    end
    @(negedge clk);
    b_idle();
  endtask

  task automatic a_send(logic [63:0] data, logic [7:0] scale, logic [1:0] format);
    int waited = 0;
    a_valid  = 1'b1;
    a_data   = data;
    a_scale  = scale;
    a_format = format;
    while (a_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        miss("A beat never accepted");
        break;
      end
    end
    @(negedge clk);
    a_idle();
  endtask

  // res_ready changes at random, and a result counts at the rising edge
  // that follows a falling edge with res_valid and res_ready both 1
  always @(negedge clk) begin
    res_ready = 1'($urandom);
    if (res_valid === 1'b1 && res_ready)
      results++;
  end

  // Word 0 of every B and scale memory, one MXINT2 beat a row, and every
  // result of the pass. The pass must find SHAPE_SHORT.
  task automatic load_words();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int column = 0; column < COLUMNS; column++)
        b_send({3'(tile), 2'(column), 8'd0}, random_word());
      b_send({3'(tile), 2'd3, 8'd0}, {32'd0, {4{SCALE_ONE}}});
    end
  endtask

  task automatic run_pass(string label);
    int start  = results;
    int waited = 0;
    for (int row = 0; row < PASS_ROWS; row++)
      a_send(random_word(), SCALE_ONE, FORMAT_MXINT2);
    while (results - start < PASS_RESULTS && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (results - start != PASS_RESULTS)
      miss($sformatf("%s: %0d of %0d results", label, results - start, PASS_RESULTS));
    repeat (IDLE_CYCLES) @(negedge clk);
    if (results - start != PASS_RESULTS)
      miss($sformatf("%s: %0d results after the idle, %0d expected", label, results - start, PASS_RESULTS));
  endtask

  // ====================================================================
  // Ring port
  // ====================================================================

  int                     ring_answers;

  task automatic ring_idle();
    ring_in_valid = 1'b0;
    ring_in_data  = unknown_idle ? 'x : {$urandom, 16'($urandom)};
  endtask

  // One packet to this stop and its answer, within six ring edges
  task automatic ring_request(logic [1:0] command, logic [4:0] register, logic [31:0] data,
                              output logic [47:0] answer);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {command, STOP, register, data};
    @(negedge ring_clk);
    ring_idle();
    answer = 'x;
    for (int edge_count = 0; edge_count < 6; edge_count++) begin
      if (ring_out_valid === 1'b1 && ring_out_data[45:37] == STOP) begin
        answer = ring_out_data;
        ring_answers++;
        break;
      end
      @(negedge ring_clk);
    end
    if ($isunknown(answer))
      miss($sformatf("no ring answer to command %0d", command));
  endtask

  // A refusal is sent again, as the sender of the ring must
  task automatic ring_write(logic [4:0] register, logic [31:0] data);
    logic [47:0] answer;
    for (int tries = 0; tries < RING_TRIES; tries++) begin
      ring_request(RING_WRITE_CODE, register, data, answer);
      if (answer[47:46] === RING_ACK_CODE)
        return;
      repeat (2) @(negedge ring_clk);
    end
    miss($sformatf("ring write to register %0d never acknowledged", register));
  endtask

  task automatic ring_read_until(logic [4:0] register, logic [31:0] value);
    logic [47:0] answer;
    for (int tries = 0; tries < RING_TRIES; tries++) begin
      ring_request(RING_READ_CODE, register, 32'd0, answer);
      if (answer[47:46] === RING_ACK_CODE && answer[31:0] === value)
        return;
      repeat (2) @(negedge ring_clk);
    end
    miss($sformatf("ring read of register %0d never returned %h", register, value));
  endtask

  task automatic shape_short();
    ring_write(REGISTER_SHAPE, SHAPE_SHORT);
    ring_read_until(REGISTER_SHAPE, SHAPE_SHORT);
  endtask

  // Ring packets sent while the ring is in reset
  task automatic ring_noise(int packets);
    repeat (packets) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = {RING_READ_CODE, STOP, REGISTER_STATUS, 32'd0};
    end
    @(negedge ring_clk);
    ring_idle();
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("idle=%s", idle));
    if (!(order inside {"together", "ring_first", "core_first"}) || !(idle inside {"known", "unknown"})) begin
      $error("unknown setting: order %s, idle %s", order, idle);
      $display("RESET FAIL dpc: settings");
      $finish;
    end
    unknown_idle = (idle == "unknown");

    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = unknown_idle ? 'x : '0;
    ring_id   = STOP;
    a_idle();
    b_idle();
    ring_idle();

    // Power-up: every register unknown, both resets asserted
    #10ps;
    $display("power-up with order %s, idle %s, ring phase %0d ps", order, idle, ring_phase_ps);
    fork
      core_reset_assert();
      ring_reset_assert();
    join
    repeat (POWER_UP_CYCLES) @(posedge clk);

    // Release in the order asked for
    case (order)
      "together": begin
        pin_slot();
        fork
          core_reset_release();
          ring_reset_release();
        join
      end
      "ring_first": begin
        @(negedge ring_clk);
        #10ps;
        ring_reset_release();
        repeat (5) @(posedge ring_clk);
        pin_slot();
        core_reset_release();
      end
      "core_first": begin
        pin_slot();
        core_reset_release();
        repeat (100) @(posedge clk);
        @(negedge ring_clk);
        #10ps;
        ring_reset_release();
      end
    endcase

    // Idle, then one short pass on every port
    repeat (IDLE_CYCLES) @(negedge clk);
    fork
      load_words();
      shape_short();
    join
    run_pass("pass after power-up");

    // Core reset alone, in mid-traffic, and an access at its first cycle
    fork
      begin
        load_words();
        for (int row = 0; row < PASS_ROWS; row++)
          a_send(random_word(), SCALE_ONE, FORMAT_MXINT2);
      end
      repeat (40 + $urandom_range(40, 0)) @(negedge clk);
    join_any
    disable fork;
    pin_slot();
    a_idle();
    b_idle();
    core_reset_assert();
    repeat (3 + $urandom_range(20, 0)) @(posedge clk);
    pin_slot();
    fork
      core_reset_release();
      begin
        @(negedge clk);
        load_words();
      end
      shape_short();
    join
    run_pass("pass after a core reset");

    // Ring reset alone, with packets arriving and a pass under way
    fork
      begin
        load_words();
        run_pass("pass across a ring reset");
      end
      begin
        repeat ($urandom_range(8, 1)) @(negedge ring_clk);
        #10ps;
        fork
          ring_reset_assert();
          ring_noise(3);
        join
        repeat ($urandom_range(3, 1)) @(negedge ring_clk);
        #10ps;
        fork
          ring_reset_release();
          ring_noise(2);
        join
        ring_read_until(REGISTER_SHAPE, SHAPE_SHORT);
      end
    join

    // Closing idle
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("%0d clk edges and %0d ring edges checked, %0d results, %0d ring answers",
             core_edges, ring_edges, results, ring_answers);
    if (misses == 0)
      $display("RESET PASS dpc: order %s, idle %s", order, idle);
    else
      $display("RESET FAIL dpc: %0d misses, order %s, idle %s", misses, order, idle);
    $finish;
  end

endmodule
