--- a/tb/README.rst
+++ b/tb/README.rst
@@ -152,6 +152,15 @@
                             every row. One falls right after a row end of a last chunk,
                             with earlier results still in the collector, and a pass
                             follows.
+``+test=overflow``          ERROR.OVERFLOW: set by +infinity and by -infinity, left
+                            clear by NaN and by 0x7F7FFFFF and 0xFF7FFFFF, cleared by a
+                            write of one to bit 3 alone and by no other write, not set
+                            by an infinite result held under ``res_ready`` low until it
+                            is taken, the edge where a write clears it equal to the edge
+                            of a SHAPE write, a transfer one edge before, at and after
+                            that edge, kept by a ring reset and cleared
+                            by a core reset, and reads in the first ring cycles after
+                            each reset.
 ==========================  ===============================================================
 
 4 Review findings
@@ -269,9 +278,30 @@
 or two ring edges after it went in. The bench measures the latency once
 and holds every packet to it.
 
-The case of an ERROR bit set by the hardware in the cycle that a ring
-write clears it is not reached, because the bench cannot place a ring
-write on a given core edge.
+The overflow run places a ring write on a given core edge without
+looking inside the cluster. The edge at which a write is applied is a
+fixed number of core edges after the first core edge that follows the
+ring edge where the write enters the stop, as long as the two edges are
+more than a few picoseconds apart. The run measures that number once
+with SHAPE, whose write takes effect at a pass that leaves IDLE after
+the edge where it is applied, and sends every timed write at a ring
+edge at least 60 ps away from any core edge.
+
+A write of ERROR is timed the same way. With OVERFLOW set and infinite
+results held on the port, a write that clears OVERFLOW is met by one
+transfer a chosen number of edges later, and a search over 2 to 64
+edges finds the first transfer that leaves OVERFLOW set. The stop has
+one write buffer and handshake for every register, so that edge must be
+SHAPE's, and the run fails where the two differ. A transfer of an
+infinite result is then placed one edge before, at and after the write
+that clears OVERFLOW, and ERROR is held to the model each time.
+
+A clear of ERROR shows at the ports only against a set of OVERFLOW, so
+the search cannot tell a clear applied one edge before SHAPE's write
+and winning over a set from one applied at SHAPE's edge and losing.
+The two give the same outcome at the ports for every timing of the
+transfer. The same case for CODE3, CHANGE and CUT is not reached,
+because their set edge is not given at the ports.
 
 The default arm of the sequencer's state case is not reached, because
 no input leads to an unused state code. It is the one line and branch
--- a/tb/dpc_tb.sv
+++ b/tb/dpc_tb.sv
@@ -40,6 +40,8 @@
   localparam logic [31:0] ERROR_CODE3      = 32'h1;
   localparam logic [31:0] ERROR_CHANGE     = 32'h2;
   localparam logic [31:0] ERROR_CUT        = 32'h4;
+  localparam logic [31:0] ERROR_OVERFLOW   = 32'h8;
+  localparam logic [31:0] ERROR_FIELDS     = 32'hF;
   localparam logic [31:0] STATUS_ACTIVE    = 32'h1;
   localparam logic [31:0] STATUS_LOAD      = 32'h2;
   localparam logic [31:0] STATUS_WAITING   = 32'h4;
@@ -887,6 +889,8 @@
     expected = expected_front(tile*COLUMNS+column);
     expected_pop(tile*COLUMNS+column);
     results_seen++;
+    if (result_overflows(expected.data))
+      error_expected = error_next(error_expected, ERROR_OVERFLOW, 32'd0);
     if (expected.row != row)
       fail($sformatf("tile %0d column %0d: result of row %0d, expected row %0d next", tile, column, row,
                      expected.row));
@@ -1484,8 +1488,8 @@
         data = response.packet[31:0];
         if (register == REGISTER_STATUS && (data[5:4] != 2'(COLUMNS) || data[31:6] != 26'd0 || data[3]))
           fail($sformatf("STATUS reads %08h, expected COLUMNS %0d in [5:4] and zeros above", data, COLUMNS));
-        if (register == REGISTER_ERROR && data[31:3] != 29'd0)
-          fail($sformatf("ERROR reads %08h, bits above 2 set", data));
+        if (register == REGISTER_ERROR && data[31:4] != 28'd0)
+          fail($sformatf("ERROR reads %08h, bits above 3 set", data));
         if (register > REGISTER_STATUS && data != 32'd0)
           fail($sformatf("unlisted register %0d reads %08h", register, data));
         return;
@@ -1520,6 +1524,9 @@
     logic [31:0] data;
     logic [31:0] allowed;
 
+    // A result still to come may set OVERFLOW around the clear
+    if (overflow_waiting())
+      wait_results();
     allowed = error_expected | error_maybe;
     ring_expect(REGISTER_ERROR, error_expected, error_expected, what);
     ring_read(REGISTER_ERROR, data);
@@ -1527,7 +1534,7 @@
       fail($sformatf("%s: ERROR reads %08h, expected %08h (and maybe %08h)", what, data, error_expected,
                      error_maybe));
     if (allowed != 32'd0) begin
-      ring_write(REGISTER_ERROR, 32'h7);
+      ring_write(REGISTER_ERROR, ERROR_FIELDS);
       error_expected = 32'd0;
       error_maybe    = 32'd0;
       ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, {what, " after clearing"});
@@ -1709,6 +1716,14 @@
     end
   endtask
 
+  function automatic bit overflow_waiting();
+    for (int slot = 0; slot < TILES * COLUMNS; slot++)
+      for (int k = expected_head[slot], n = 0; n < expected_count[slot]; k = expected_next[k], n++)
+        if (result_overflows(expected_list[k].data))
+          return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic int results_waiting();
     int count;
 
@@ -1967,7 +1982,7 @@
     bench_setup();
     bench_start();
     if (!(test_name inside {"workload", "tables", "random", "stalls", "loads", "ring", "resets", "collide", "limits",
-                            "pulses"})) begin
+                            "pulses", "overflow"})) begin
       fail($sformatf("no test named %s", test_name));
       finish_run();
     end
@@ -2056,5 +2071,13 @@
       tests_done = 1'b1;
     end
   end
+
+  initial begin : overflow_test
+    wait (tests_go);
+    if (test_name == "overflow") begin
+      test_overflow();
+      tests_done = 1'b1;
+    end
+  end
 
 endmodule
--- a/tb/dpc_tb_tests.svh
+++ b/tb/dpc_tb_tests.svh
@@ -459,14 +459,17 @@
     block_random(FORMAT_MXINT2, 8'd127);
     wait_idle();
 
-    // Write one to clear, bit by bit
-    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE, 32'hFFFF_FFFF, "ERROR after code 3 and a change");
+    // Write one to clear, bit by bit. The infinite results above set OVERFLOW.
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE | ERROR_OVERFLOW, 32'hFFFF_FFFF,
+                "ERROR after code 3 and a change");
     ring_write(REGISTER_ERROR, 32'h0);
-    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE, 32'hFFFF_FFFF, "ERROR after writing zero");
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE | ERROR_OVERFLOW, 32'hFFFF_FFFF, "ERROR after writing zero");
     ring_write(REGISTER_ERROR, ERROR_CODE3);
-    ring_expect(REGISTER_ERROR, ERROR_CHANGE, 32'hFFFF_FFFF, "ERROR after clearing CODE3");
+    ring_expect(REGISTER_ERROR, ERROR_CHANGE | ERROR_OVERFLOW, 32'hFFFF_FFFF, "ERROR after clearing CODE3");
     ring_write(REGISTER_ERROR, ERROR_CHANGE);
-    ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after clearing CHANGE");
+    ring_expect(REGISTER_ERROR, ERROR_OVERFLOW, 32'hFFFF_FFFF, "ERROR after clearing CHANGE");
+    ring_write(REGISTER_ERROR, ERROR_OVERFLOW);
+    ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after clearing OVERFLOW");
     error_expected = 32'd0;
 
     pass_begin(2, 2, 1'b1, 1'b1, "code 3 later in a block");
@@ -745,6 +748,7 @@
 
   task automatic test_ring();
     logic [31:0]    data;
+    logic [31:0]    overflow;
     logic [31:0]    values [3];
     int             first;
     int             second;
@@ -841,11 +845,15 @@
     beat_push(random64(), 8'd127, FORMAT_RESERVED);
     block_random(FORMAT_MXINT4, 8'd127);
     wait_quiet();
-    ring_expect(REGISTER_ERROR, ERROR_CODE3, 32'hFFFF_FFFF, "ERROR after code 3");
+    // OVERFLOW as the model left it after the earlier passes
+    overflow = error_expected & ERROR_OVERFLOW;
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | overflow, 32'hFFFF_FFFF, "ERROR after code 3");
     ring_write(REGISTER_ERROR, 32'd0);
-    ring_expect(REGISTER_ERROR, ERROR_CODE3, 32'hFFFF_FFFF, "ERROR after writing zero");
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | overflow, 32'hFFFF_FFFF, "ERROR after writing zero");
     ring_write(REGISTER_ERROR, ERROR_CODE3);
-    ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after writing one");
+    ring_expect(REGISTER_ERROR, overflow, 32'hFFFF_FFFF, "ERROR after writing one");
+    ring_write(REGISTER_ERROR, ERROR_OVERFLOW);
+    ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after clearing OVERFLOW");
     error_expected = 32'd0;
 
     // Idle again
@@ -1339,3 +1347,365 @@
       random_row(2, 4, 0, 1'b0);
     wait_quiet();
   endtask
+
+  // ====================================================================
+  // ERROR.OVERFLOW
+  // ====================================================================
+
+  // A ring write that enters the stop at ring edge R is applied at core
+  // edge E + write_delay, E being the first clk edge after R
+  int write_delay;
+
+  // Rows of 21 MXINT2 beats against B words of +1 and B scales of 254.
+  // The kept sum is (2^25 - 1) x 2^(102 + step), a tie that rounds into
+  // infinity for step 1. Without its last term the row gives the largest
+  // finite value.
+  task automatic overflow_row(int sign, bit short, logic [7:0] first_scale = 8'd123);
+    beat_push(elements(FORMAT_MXINT2, sign, 31), first_scale, FORMAT_MXINT2);
+    for (int k = 19; k >= 0; k--)
+      beat_push((short && k == 0) ? 64'd0 : elements(FORMAT_MXINT2, sign, 1), 8'(103 + k), FORMAT_MXINT2);
+  endtask
+
+  task automatic overflow_pass(string label, int sign, bit short, logic [31:0] value,
+                               logic [7:0] first_scale = 8'd123);
+    pass_begin(21, 1, 1'b1, 1'b1, label);
+    overflow_row(sign, short, first_scale);
+    expect_constant(0, value);
+  endtask
+
+  // ERROR as it stands after every earlier transfer and write. A SHAPE
+  // write read back through the mirror shows that the mirror was taken
+  // after them, and ERROR comes from the same core cycle or a later one.
+  task automatic error_read_settled(output logic [31:0] data);
+    wait_cycles(2);
+    shape_write(shape_current ^ 32'h0000_0100);
+    ring_read(REGISTER_ERROR, data);
+  endtask
+
+  task automatic error_settled(logic [31:0] value, string what);
+    logic [31:0] data;
+
+    error_read_settled(data);
+    if (data !== value)
+      fail($sformatf("%s: ERROR reads %08h, expected %08h", what, data, value));
+    error_expected = value;
+  endtask
+
+  // Sends a packet into the stop at a ring edge at least 60 ps away from
+  // every clk edge, and gives the first clk edge after it. The time is
+  // taken into a real first: the simulator gives $realtime times a
+  // constant in whole nanoseconds.
+  task automatic ring_send_timed(logic [47:0] packet, output int id, output int first_edge);
+    int  period_ps;
+    int  offset_ps;
+    real now_ns;
+
+    period_ps = clock_high_ps + clock_low_ps;
+    forever begin
+      @(negedge ring_clk);
+      #(0.001);
+      now_ns    = $realtime;
+      offset_ps = ($rtoi(now_ns * 1000.0 + 0.5) + 5000 - clock_low_ps) % period_ps;
+      if (offset_ps >= 60 && offset_ps <= period_ps - 60)
+        break;
+      repeat (100) @(negedge ring_clk);
+    end
+    ring_send(packet, 0, id);
+    @(posedge ring_clk);
+    first_edge = cycle + 1;
+    if (ring_last_sent != id)
+      fail("bench: a timed ring packet did not go out at the next ring edge");
+  endtask
+
+  // Returns after the core step of the falling edge in cycle `target`
+  task automatic wait_for_cycle(int target);
+    do
+      wait_cycles(1);
+    while (cycle < target);
+    if (cycle != target)
+      fail($sformatf("bench: cycle %0d already passed at cycle %0d", target, cycle));
+  endtask
+
+  // Takes one result at core edge `target` with res_ready low around it
+  task automatic ready_pulse(int target);
+    int seen;
+
+    wait_for_cycle(target - 2);
+    seen       = results_seen;
+    ready_mode = READY_HIGH;
+    wait_cycles(1);
+    ready_mode = READY_LOW;
+    wait_cycles(1);
+    if (results_seen != seen + 1)
+      fail($sformatf("bench: no result taken at edge %0d", target));
+  endtask
+
+  // One calibration pass: SHAPE holds a saving pass and a write turns it
+  // into a last chunk, while the pass leaves IDLE `distance` edges after
+  // the write's first clk edge. The pass takes the SHAPE held before that
+  // edge, and only a last chunk shows res_valid. A core reset drops the
+  // held results, which the bench does not expect.
+  task automatic calibration_pass(int distance, output bit written);
+    ring_response_t response;
+    int             id;
+    int             first_edge;
+
+    ready_mode = READY_LOW;
+    port_hold  = 1'b1;
+    pass_begin(1, 1, 1'b1, 1'b0, "write-apply calibration");
+    beat_push(MXINT2_PLUS_ONE, 8'd127, FORMAT_MXINT2);
+    ring_send_timed(ring_packet(RING_WRITE, stop_number, REGISTER_SHAPE, shape_word(1, 1, 1'b1, 1'b1)), id,
+                    first_edge);
+    wait_for_cycle(first_edge + distance - 2);
+    port_hold = 1'b0;
+    ring_wait_for(id, response);
+    if (response.dropped || response.packet[47:46] != RING_ACKNOWLEDGE)
+      fail("calibration: the SHAPE write was refused");
+    wait_idle();
+    if (passes[passes.size() - 1].start_edge != first_edge + distance)
+      fail($sformatf("bench: calibration pass left IDLE at edge %0d, planned %0d", passes[passes.size() - 1].start_edge,
+                     first_edge + distance));
+    wait_cycles(30);
+    written = res_valid === 1'b1;
+    core_reset_pulse();
+    wait_idle();
+  endtask
+
+  // The last distance at which the pass still takes the old SHAPE is the
+  // write's delay
+  task automatic calibrate_write_delay();
+    bit written;
+    int low;
+    int high;
+    int middle;
+
+    low  = 2;
+    high = 64;
+    calibration_pass(low, written);
+    if (written)
+      fail($sformatf("calibration: a SHAPE write took effect within %0d edges", low));
+    calibration_pass(high, written);
+    if (!written)
+      fail($sformatf("calibration: a SHAPE write took no effect within %0d edges", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      calibration_pass(middle, written);
+      if (written)
+        high = middle;
+      else
+        low = middle;
+    end
+    write_delay = low;
+    $display("%0.1f ns: a ring write is applied at edge E + %0d", $realtime, write_delay);
+  endtask
+
+  // One probe of a write to ERROR. With OVERFLOW set and an infinite
+  // result held on the port, a write that clears OVERFLOW enters the stop
+  // and the result is taken `distance` edges after the write's first clk
+  // edge. OVERFLOW is left set where the transfer comes at or after the
+  // edge where the clear is applied, and clear where it comes before.
+  task automatic clear_probe(int distance, output bit applied);
+    ring_response_t response;
+    logic [31:0]    data;
+    int             id;
+    int             first_edge;
+
+    if (res_valid !== 1'b1 || !result_overflows(res_data))
+      fail($sformatf("bench: no infinite result held on the port (res_valid %b, res_data %08h)", res_valid,
+                     res_data));
+    ring_send_timed(ring_packet(RING_WRITE, stop_number, REGISTER_ERROR, ERROR_OVERFLOW), id, first_edge);
+    ready_pulse(first_edge + distance);
+    ring_wait_for(id, response);
+    if (response.dropped || response.packet[47:46] != RING_ACKNOWLEDGE)
+      fail("clear timing: the write that clears OVERFLOW was refused");
+    error_read_settled(data);
+    if (data !== ERROR_OVERFLOW && data !== 32'd0)
+      fail($sformatf("clear timing: ERROR reads %08h after a transfer %0d edges after a clear, expected 0 or 8",
+                     data, distance));
+    applied        = data === ERROR_OVERFLOW;
+    error_expected = data;
+    if (!applied) begin
+      ready_pulse(cycle + 3);
+      error_settled(ERROR_OVERFLOW, "clear timing: OVERFLOW set again");
+    end
+  endtask
+
+  // The first distance at which OVERFLOW outlives the clear is the edge
+  // of ERROR's own write. The stop has one write buffer and handshake for
+  // every register, so that edge must be the one measured with SHAPE, on
+  // which the transfers against a clear are placed.
+  task automatic measure_clear_delay();
+    bit applied;
+    int low;
+    int high;
+    int middle;
+
+    low  = 2;
+    high = 64;
+    clear_probe(low, applied);
+    if (applied)
+      fail($sformatf("clear timing: a write to ERROR took effect within %0d edges", low));
+    clear_probe(high, applied);
+    if (!applied)
+      fail($sformatf("clear timing: a write to ERROR took no effect within %0d edges", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      clear_probe(middle, applied);
+      if (applied)
+        high = middle;
+      else
+        low = middle;
+    end
+    $display("%0.1f ns: a clear of OVERFLOW is applied at edge E + %0d", $realtime, high);
+    if (high != write_delay)
+      fail($sformatf("clear timing: a clear of OVERFLOW is applied at edge E + %0d, a write of SHAPE at E + %0d",
+                     high, write_delay));
+  endtask
+
+  // With OVERFLOW set and an infinite result held on the port, a write
+  // that clears OVERFLOW meets a transfer `offset` edges after its apply
+  task automatic set_against_clear(int offset);
+    ring_response_t response;
+    logic [31:0]    data;
+    logic [31:0]    model;
+    int             id;
+    int             first_edge;
+    int             apply_edge;
+
+    if (res_valid !== 1'b1 || !result_overflows(res_data))
+      fail($sformatf("bench: no infinite result held on the port (res_valid %b, res_data %08h)", res_valid,
+                     res_data));
+    ring_send_timed(ring_packet(RING_WRITE, stop_number, REGISTER_ERROR, ERROR_OVERFLOW), id, first_edge);
+    apply_edge = first_edge + write_delay;
+    ready_pulse(apply_edge + offset);
+    ring_wait_for(id, response);
+    if (response.dropped || response.packet[47:46] != RING_ACKNOWLEDGE)
+      fail("ring: the write that clears OVERFLOW was refused");
+
+    // The model, edge by edge
+    model = ERROR_OVERFLOW;
+    for (int edge_number = apply_edge - 2; edge_number <= apply_edge + 2; edge_number++)
+      model = error_next(model, edge_number == apply_edge + offset ? ERROR_OVERFLOW : 32'd0,
+                         edge_number == apply_edge ? ERROR_OVERFLOW : 32'd0);
+    error_settled(model, $sformatf("transfer %0d edges after the clear of OVERFLOW", offset));
+    if (error_expected == 32'd0) begin
+      ready_pulse(cycle + 3);
+      error_settled(ERROR_OVERFLOW, "OVERFLOW set again");
+    end
+  endtask
+
+  task automatic test_overflow();
+    logic [31:0]    data;
+    int             id;
+    int             seen;
+    int             reads [3];
+    ring_response_t response;
+
+    watchdog_cycles = 30000;
+    ready_mode      = READY_HIGH;
+    for (int word = 0; word < 21; word++) begin
+      load_columns(word, MXINT2_ALL_ONE);
+      load_scale_bytes(word, 32'h00FE_FEFE);
+    end
+    load_scale_bytes(0, 32'h7F7F_7F7F);
+    wait_idle();
+    calibrate_write_delay();
+
+    // Reloads after the calibration's resets, which keep the memories
+    load_scale_bytes(0, 32'h00FE_FEFE);
+    ready_mode = READY_HIGH;
+    error_settled(32'd0, "after the core resets");
+
+    // Largest finite results and NaN leave it clear
+    overflow_pass("largest finite value", 1, 1'b1, 32'h7F7F_FFFF);
+    overflow_pass("largest negative value", -1, 1'b1, 32'hFF7F_FFFF);
+    wait_quiet();
+    error_settled(32'd0, "largest finite results");
+    overflow_pass("NaN from an A scale", 1, 1'b0, CANONICAL_NAN, 8'hFF);
+    wait_quiet();
+    error_settled(32'd0, "NaN results");
+
+    // Either infinity sets it; a write of one to bit 3 alone clears it
+    overflow_pass("positive infinity", 1, 1'b0, 32'h7F80_0000);
+    wait_quiet();
+    error_settled(ERROR_OVERFLOW, "+infinity");
+    ring_write(REGISTER_ERROR, 32'd0);
+    error_settled(ERROR_OVERFLOW, "OVERFLOW after writing zero");
+    ring_write(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE | ERROR_CUT);
+    error_settled(ERROR_OVERFLOW, "OVERFLOW after writing ones to bits 0 to 2");
+    ring_write(REGISTER_ERROR, ERROR_OVERFLOW);
+    wait_cycles(40);
+    error_settled(32'd0, "OVERFLOW after writing one, the last result still on res_data");
+    overflow_pass("negative infinity", -1, 1'b0, 32'hFF80_0000);
+    wait_quiet();
+    error_settled(ERROR_OVERFLOW, "-infinity");
+    ring_write(REGISTER_ERROR, ERROR_FIELDS);
+    error_settled(32'd0, "OVERFLOW after writing ones");
+
+    // Edge of a clear of ERROR, from held infinities taken one at a time
+    ready_mode = READY_LOW;
+    overflow_pass("infinities held for the clear's edge", 1, 1'b0, 32'h7F80_0000);
+    wait_idle();
+    wait_cycles(100);
+    ready_pulse(cycle + 3);
+    error_settled(ERROR_OVERFLOW, "first held infinity taken");
+    measure_clear_delay();
+    ready_mode = READY_HIGH;
+    wait_quiet();
+    error_settled(ERROR_OVERFLOW, "held infinities of the clear's edge taken");
+    ring_write(REGISTER_ERROR, ERROR_OVERFLOW);
+    error_settled(32'd0, "OVERFLOW after the clear's edge");
+
+    // Held on the port with res_ready low, then taken one at a time
+    ready_mode = READY_LOW;
+    overflow_pass("infinity held on the port", 1, 1'b0, 32'h7F80_0000);
+    wait_idle();
+    seen = results_seen;
+    wait_cycles(100);
+    if (res_valid !== 1'b1 || res_data !== 32'h7F80_0000)
+      fail($sformatf("bench: res_valid %b res_data %08h after 100 cycles of res_ready low", res_valid, res_data));
+    error_settled(32'd0, "infinity held with res_ready low");
+    if (results_seen != seen)
+      fail("results taken while res_ready was low");
+    ready_pulse(cycle + 3);
+    error_settled(ERROR_OVERFLOW, "one infinite result taken");
+
+    // A transfer one edge before, at and after the edge where a ring
+    // write clears OVERFLOW
+    for (int offset = -1; offset <= 1; offset++)
+      set_against_clear(offset);
+    ready_mode = READY_HIGH;
+    wait_quiet();
+    error_settled(ERROR_OVERFLOW, "held results taken");
+
+    // A ring reset alone keeps it. Reads at the first three ring edges
+    // after it are dropped while the stop leaves reset, then refused
+    // until the first refresh.
+    ring_reset_assert();
+    repeat (4) @(negedge ring_clk);
+    for (int k = 0; k < 3; k++)
+      ring_send(ring_packet(RING_READ, stop_number, REGISTER_ERROR, 32'd0), 0, reads[k]);
+    ring_reset_release();
+    for (int k = 0; k < 3; k++) begin
+      ring_wait_for(reads[k], response);
+      if (!response.dropped && response.packet[47:46] == RING_ACKNOWLEDGE)
+        fail($sformatf("ring: read of ERROR at ring edge %0d after the ring reset acknowledged", k));
+    end
+    ring_read(REGISTER_ERROR, data);
+    if (data !== ERROR_OVERFLOW)
+      fail($sformatf("ERROR reads %08h after a ring reset, OVERFLOW was set", data));
+    error_settled(ERROR_OVERFLOW, "after a ring reset");
+
+    // A core reset alone clears it; a read in the first ring cycle after is refused
+    core_reset_assert();
+    wait_cycles(40);
+    ring_send_before_release(ring_packet(RING_READ, stop_number, REGISTER_ERROR, 32'd0), id);
+    ring_wait_for(id, response);
+    if (!response.dropped && response.packet[47:46] == RING_ACKNOWLEDGE)
+      fail("ring: read of ERROR in the first ring cycle after the core reset acknowledged");
+    wait_idle();
+    ring_read(REGISTER_ERROR, data);
+    if (data !== 32'd0)
+      fail($sformatf("ERROR reads %08h after a core reset, expected 0", data));
+    error_settled(32'd0, "after a core reset");
+  endtask
