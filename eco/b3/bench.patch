--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,6 +42,9 @@
 Results                        Equal to the model, bit for bit, and within the error
                                bound of the exact sum (NaN rows give 0x7FC00000). Cases
                                with a specified value are also held to that value.
+NaN pattern                    Every NaN taken on the results port (exponent 0xFF and
+                               fraction not zero, either sign) is 0x7FC00000, in every
+                               run and whatever the model expects.
 Order and tags                 Within a column, results come in row order, and each tag
                                names the tile, column and row that the model expects.
 Count                          Every row end of a last chunk gives 8 x ``COLUMNS``
@@ -161,6 +164,23 @@
                             that edge, kept by a ring reset and cleared
                             by a core reset, and reads in the first ring cycles after
                             each reset.
+``+test=nan``               ERROR.NAN: left clear by finite results, 0x7F7FFFFF and both
+                            infinities, set alone by an A scale and by a B scale of 0xFF,
+                            set with CODE3, CHANGE and CUT by a block opening with code 3,
+                            a change of format inside a block and a 260-beat row, each only
+                            once the held result is taken. Not set by NaN rows saved, set
+                            by their restored results, also after a core reset, not set by
+                            a NaN held under ``res_ready`` low until it is taken, cleared
+                            by a write of one to bit 4 alone, a transfer one edge before,
+                            at and after the edge where a write clears it, reads on every
+                            ring cycle across one clear of CHANGE, OVERFLOW and NAN, a ring
+                            reset in a pass that keeps it and one during which NaN results
+                            set it, and a core reset with NaN results held on the port that
+                            clears it and loses them, each with a read in the first ring
+                            cycle after the reset.
+``+test=flags``             The overflow run, then the NaN run, in one simulation. B3's
+                            design description runs this in place of the two, because the
+                            bench takes at most twelve runs.
 ==========================  ===============================================================
 
 4 Review findings
@@ -303,6 +323,20 @@
 transfer. The same case for CODE3, CHANGE and CUT is not reached,
 because their set edge is not given at the ports.
 
+The nan run places its transfers against a clear of NAN on the edge
+measured with SHAPE, as the overflow run does, and holds ERROR to the
+model one edge before, at and after it. A clear of NAN applied at
+another edge than SHAPE's write fails one of the three.
+
+The cluster gives NaN only as 0x7FC00000, so the ports never show the
+sign or the low fraction bits of another NaN to the flag's compare. The
+bench holds every NaN on the port to that pattern instead.
+
+A read of ERROR is one snapshot of its bits. The nan run clears three
+bits with one write and reads on every ring cycle across it, and every
+read must show all three or none. A refresh that carried the bits apart
+for less than a ring cycle could fall between two reads.
+
 The default arm of the sequencer's state case is not reached, because
 no input leads to an unused state code. It is the one line and branch
 that the coverage of the cluster misses.
--- a/tb/dpc_tb.sv
+++ b/tb/dpc_tb.sv
@@ -41,7 +41,8 @@
   localparam logic [31:0] ERROR_CHANGE     = 32'h2;
   localparam logic [31:0] ERROR_CUT        = 32'h4;
   localparam logic [31:0] ERROR_OVERFLOW   = 32'h8;
-  localparam logic [31:0] ERROR_FIELDS     = 32'hF;
+  localparam logic [31:0] ERROR_NAN        = 32'h10;
+  localparam logic [31:0] ERROR_FIELDS     = 32'h1F;
   localparam logic [31:0] STATUS_ACTIVE    = 32'h1;
   localparam logic [31:0] STATUS_LOAD      = 32'h2;
   localparam logic [31:0] STATUS_WAITING   = 32'h4;
@@ -809,6 +810,9 @@
     purge_optional();
     if (result_valid)
       note_presentation(result_tag);
+    if (result_valid && ready && result_nan(result_data) && result_data !== CANONICAL_NAN)
+      fail($sformatf("NaN %08h taken on the results port, the cluster gives NaN only as %08h", result_data,
+                     CANONICAL_NAN));
     if (result_valid && ready)
       check_result(result_data, result_tag, cycle + 1);
   endtask
@@ -891,6 +895,8 @@
     results_seen++;
     if (result_overflows(expected.data))
       error_expected = error_next(error_expected, ERROR_OVERFLOW, 32'd0);
+    if (result_nan(expected.data))
+      error_expected = error_next(error_expected, ERROR_NAN, 32'd0);
     if (expected.row != row)
       fail($sformatf("tile %0d column %0d: result of row %0d, expected row %0d next", tile, column, row,
                      expected.row));
@@ -1488,8 +1494,8 @@
         data = response.packet[31:0];
         if (register == REGISTER_STATUS && (data[5:4] != 2'(COLUMNS) || data[31:6] != 26'd0 || data[3]))
           fail($sformatf("STATUS reads %08h, expected COLUMNS %0d in [5:4] and zeros above", data, COLUMNS));
-        if (register == REGISTER_ERROR && data[31:4] != 28'd0)
-          fail($sformatf("ERROR reads %08h, bits above 3 set", data));
+        if (register == REGISTER_ERROR && data[31:5] != 27'd0)
+          fail($sformatf("ERROR reads %08h, bits above 4 set", data));
         if (register > REGISTER_STATUS && data != 32'd0)
           fail($sformatf("unlisted register %0d reads %08h", register, data));
         return;
@@ -1524,8 +1530,8 @@
     logic [31:0] data;
     logic [31:0] allowed;
 
-    // A result still to come may set OVERFLOW around the clear
-    if (overflow_waiting())
+    // A result still to come may set OVERFLOW or NAN around the clear
+    if (flag_result_waiting())
       wait_results();
     allowed = error_expected | error_maybe;
     ring_expect(REGISTER_ERROR, error_expected, error_expected, what);
@@ -1716,10 +1722,10 @@
     end
   endtask
 
-  function automatic bit overflow_waiting();
+  function automatic bit flag_result_waiting();
     for (int slot = 0; slot < TILES * COLUMNS; slot++)
       for (int k = expected_head[slot], n = 0; n < expected_count[slot]; k = expected_next[k], n++)
-        if (result_overflows(expected_list[k].data))
+        if (result_overflows(expected_list[k].data) || result_nan(expected_list[k].data))
           return 1'b1;
     return 1'b0;
   endfunction
@@ -1982,7 +1988,7 @@
     bench_setup();
     bench_start();
     if (!(test_name inside {"workload", "tables", "random", "stalls", "loads", "ring", "resets", "collide", "limits",
-                            "pulses", "overflow"})) begin
+                            "pulses", "overflow", "nan", "flags"})) begin
       fail($sformatf("no test named %s", test_name));
       finish_run();
     end
@@ -2079,5 +2085,25 @@
       tests_done = 1'b1;
     end
   end
+
+  initial begin : nan_test
+    wait (tests_go);
+    if (test_name == "nan") begin
+      test_nan();
+      tests_done = 1'b1;
+    end
+  end
+
+  // Both error flags of the results port in one run, since the bench
+  // takes at most twelve runs. The overflow test ends in a core reset
+  // with ERROR clear, where the NaN test starts.
+  initial begin : flags_test
+    wait (tests_go);
+    if (test_name == "flags") begin
+      test_overflow();
+      test_nan();
+      tests_done = 1'b1;
+    end
+  end
 
 endmodule
--- a/tb/dpc_tb_tests.svh
+++ b/tb/dpc_tb_tests.svh
@@ -457,19 +457,23 @@
     expect_constant(0, CANONICAL_NAN);
     block_random(FORMAT_MXINT4, 8'd127);
     block_random(FORMAT_MXINT2, 8'd127);
-    wait_idle();
+    wait_quiet();
 
-    // Write one to clear, bit by bit. The infinite results above set OVERFLOW.
-    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE | ERROR_OVERFLOW, 32'hFFFF_FFFF,
+    // Write one to clear, bit by bit. The infinite results above set
+    // OVERFLOW, and the NaN results NAN.
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE | ERROR_OVERFLOW | ERROR_NAN, 32'hFFFF_FFFF,
                 "ERROR after code 3 and a change");
     ring_write(REGISTER_ERROR, 32'h0);
-    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE | ERROR_OVERFLOW, 32'hFFFF_FFFF, "ERROR after writing zero");
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE | ERROR_OVERFLOW | ERROR_NAN, 32'hFFFF_FFFF,
+                "ERROR after writing zero");
     ring_write(REGISTER_ERROR, ERROR_CODE3);
-    ring_expect(REGISTER_ERROR, ERROR_CHANGE | ERROR_OVERFLOW, 32'hFFFF_FFFF, "ERROR after clearing CODE3");
+    ring_expect(REGISTER_ERROR, ERROR_CHANGE | ERROR_OVERFLOW | ERROR_NAN, 32'hFFFF_FFFF, "ERROR after clearing CODE3");
     ring_write(REGISTER_ERROR, ERROR_CHANGE);
-    ring_expect(REGISTER_ERROR, ERROR_OVERFLOW, 32'hFFFF_FFFF, "ERROR after clearing CHANGE");
+    ring_expect(REGISTER_ERROR, ERROR_OVERFLOW | ERROR_NAN, 32'hFFFF_FFFF, "ERROR after clearing CHANGE");
     ring_write(REGISTER_ERROR, ERROR_OVERFLOW);
-    ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after clearing OVERFLOW");
+    ring_expect(REGISTER_ERROR, ERROR_NAN, 32'hFFFF_FFFF, "ERROR after clearing OVERFLOW");
+    ring_write(REGISTER_ERROR, ERROR_NAN);
+    ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after clearing NAN");
     error_expected = 32'd0;
 
     pass_begin(2, 2, 1'b1, 1'b1, "code 3 later in a block");
@@ -748,7 +752,7 @@
 
   task automatic test_ring();
     logic [31:0]    data;
-    logic [31:0]    overflow;
+    logic [31:0]    flags;
     logic [31:0]    values [3];
     int             first;
     int             second;
@@ -845,15 +849,18 @@
     beat_push(random64(), 8'd127, FORMAT_RESERVED);
     block_random(FORMAT_MXINT4, 8'd127);
     wait_quiet();
-    // OVERFLOW as the model left it after the earlier passes
-    overflow = error_expected & ERROR_OVERFLOW;
-    ring_expect(REGISTER_ERROR, ERROR_CODE3 | overflow, 32'hFFFF_FFFF, "ERROR after code 3");
+    // OVERFLOW and NAN as the model left them after the earlier passes.
+    // The code 3 row gives NaN, so NAN is among them.
+    flags = error_expected & (ERROR_OVERFLOW | ERROR_NAN);
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | flags, 32'hFFFF_FFFF, "ERROR after code 3");
     ring_write(REGISTER_ERROR, 32'd0);
-    ring_expect(REGISTER_ERROR, ERROR_CODE3 | overflow, 32'hFFFF_FFFF, "ERROR after writing zero");
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | flags, 32'hFFFF_FFFF, "ERROR after writing zero");
     ring_write(REGISTER_ERROR, ERROR_CODE3);
-    ring_expect(REGISTER_ERROR, overflow, 32'hFFFF_FFFF, "ERROR after writing one");
+    ring_expect(REGISTER_ERROR, flags, 32'hFFFF_FFFF, "ERROR after writing one");
     ring_write(REGISTER_ERROR, ERROR_OVERFLOW);
-    ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after clearing OVERFLOW");
+    ring_expect(REGISTER_ERROR, flags & ERROR_NAN, 32'hFFFF_FFFF, "ERROR after clearing OVERFLOW");
+    ring_write(REGISTER_ERROR, ERROR_NAN);
+    ring_expect(REGISTER_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after clearing NAN");
     error_expected = 32'd0;
 
     // Idle again
@@ -890,7 +897,7 @@
       for (int block = 0; block < 8; block++)
         block_random(FORMAT_MXINT4, 8'(random_range(118, 136)));
     wait_idle();
-    ring_expect(REGISTER_ERROR, ERROR_CODE3, 32'hFFFF_FFFF, "ERROR before the core reset");
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_NAN, 32'hFFFF_FFFF, "ERROR before the core reset");
 
     // First core reset: in a restoring pass, with ring traffic running
     ready_mode    = READY_RANDOM;
@@ -1330,7 +1337,7 @@
     pass_begin(1, 1, 1'b1, 1'b1, "code 3 before a pulse");
     beat_push(random64(), 8'd127, FORMAT_RESERVED);
     wait_quiet();
-    ring_expect(REGISTER_ERROR, ERROR_CODE3, 32'hFFFF_FFFF, "ERROR before a pulse");
+    ring_expect(REGISTER_ERROR, ERROR_CODE3 | ERROR_NAN, 32'hFFFF_FFFF, "ERROR before a pulse");
     core_reset_pulse();
     ring_read(REGISTER_ERROR, value);
     if (value != 32'd0)
@@ -1623,7 +1630,9 @@
     error_settled(32'd0, "largest finite results");
     overflow_pass("NaN from an A scale", 1, 1'b0, CANONICAL_NAN, 8'hFF);
     wait_quiet();
-    error_settled(32'd0, "NaN results");
+    error_settled(ERROR_NAN, "NaN results");
+    ring_write(REGISTER_ERROR, ERROR_NAN);
+    error_settled(32'd0, "NaN results after clearing NAN");
 
     // Either infinity sets it; a write of one to bit 3 alone clears it
     overflow_pass("positive infinity", 1, 1'b0, 32'h7F80_0000);
@@ -1709,3 +1718,337 @@
       fail($sformatf("ERROR reads %08h after a core reset, expected 0", data));
     error_settled(32'd0, "after a core reset");
   endtask
+
+  // ====================================================================
+  // ERROR.NAN
+  // ====================================================================
+
+  // One-block MXINT2 rows of A element 0 at +1 against B words of +1 and
+  // B scales of 254. A scale 27 gives 2^27, and 0xFF NaN in every column.
+  task automatic nan_pass(string label, int rows, logic [31:0] nan_rows);
+    pass_begin(1, rows, 1'b1, 1'b1, label);
+    for (int row = 0; row < rows; row++) begin
+      beat_push(elements(FORMAT_MXINT2, 1, 1), nan_rows[row] ? 8'hFF : 8'd27, FORMAT_MXINT2);
+      expect_constant(row, nan_rows[row] ? CANONICAL_NAN : 32'h4D00_0000);
+    end
+  endtask
+
+  // Results held on the port with res_ready low, the one shown a NaN
+  task automatic nan_held(string what);
+    if (res_valid !== 1'b1 || !result_nan(res_data))
+      fail($sformatf("bench: %s: no NaN result held on the port (res_valid %b, res_data %08h)", what, res_valid,
+                     res_data));
+  endtask
+
+  // With NAN set and NaN results held on the port, a write that clears
+  // NAN meets a transfer `offset` edges after its apply
+  task automatic nan_against_clear(int offset);
+    ring_response_t response;
+    logic [31:0]    model;
+    int             id;
+    int             first_edge;
+    int             apply_edge;
+
+    nan_held("clear of NAN");
+    ring_send_timed(ring_packet(RING_WRITE, stop_number, REGISTER_ERROR, ERROR_NAN), id, first_edge);
+    apply_edge = first_edge + write_delay;
+    ready_pulse(apply_edge + offset);
+    ring_wait_for(id, response);
+    if (response.dropped || response.packet[47:46] != RING_ACKNOWLEDGE)
+      fail("ring: the write that clears NAN was refused");
+
+    // The model, edge by edge
+    model = ERROR_NAN;
+    for (int edge_number = apply_edge - 2; edge_number <= apply_edge + 2; edge_number++)
+      model = error_next(model, edge_number == apply_edge + offset ? ERROR_NAN : 32'd0,
+                         edge_number == apply_edge ? ERROR_NAN : 32'd0);
+    error_settled(model, $sformatf("NaN taken %0d edges after the clear of NAN", offset));
+    if (error_expected == 32'd0) begin
+      ready_pulse(cycle + 3);
+      error_settled(ERROR_NAN, "NAN set again");
+    end
+  endtask
+
+  // One write clears every set bit of ERROR at one edge. Reads sent on
+  // every ring cycle from the write on must each show all of them or
+  // none, and none from the first that shows none.
+  task automatic snapshot_clear(logic [31:0] value, string what);
+    localparam int  READS = 40;
+    ring_response_t response;
+    logic [31:0]    data;
+    int             reads [READS];
+    int             id;
+    int             set_reads;
+    int             clear_reads;
+
+    ring_send(ring_packet(RING_WRITE, stop_number, REGISTER_ERROR, ERROR_FIELDS), 0, id);
+    for (int k = 0; k < READS; k++)
+      ring_send(ring_packet(RING_READ, stop_number, REGISTER_ERROR, 32'd0), 0, reads[k]);
+    ring_wait_for(id, response);
+    if (response.dropped || response.packet[47:46] != RING_ACKNOWLEDGE)
+      fail($sformatf("%s: the write that clears ERROR was refused", what));
+    set_reads   = 0;
+    clear_reads = 0;
+    for (int k = 0; k < READS; k++) begin
+      ring_wait_for(reads[k], response);
+      if (response.dropped || response.packet[47:46] != RING_ACKNOWLEDGE)
+        continue;
+      data = response.packet[31:0];
+      if (data === value && clear_reads == 0)
+        set_reads++;
+      else if (data === 32'd0)
+        clear_reads++;
+      else
+        fail($sformatf("%s: read %0d after the clear gives ERROR %08h, expected %08h and then 0", what, k, data,
+                       value));
+    end
+    if (clear_reads == 0)
+      fail($sformatf("%s: no read within %0d ring cycles of the clear shows ERROR at 0", what, READS));
+    $display("%0.1f ns: %s: %0d reads with the bits set, then %0d clear", $realtime, what, set_reads, clear_reads);
+    error_expected = 32'd0;
+  endtask
+
+  task automatic test_nan();
+    logic [31:0]    data;
+    int             id;
+    int             index;
+    int             seen;
+    ring_response_t response;
+
+    // The limit counts from here, since the flags run comes here after the
+    // overflow test
+    watchdog_cycles = cycle + 30000;
+    ready_mode      = READY_HIGH;
+
+    // Every B word +1, B scales 254, scale word 21 NaN in the last column
+    for (int word = 0; word < WORDS; word++)
+      load_columns(word, MXINT2_ALL_ONE);
+    for (int word = 0; word < 65; word++)
+      load_scale_bytes(word, word == 21 ? 32'h00FE_FEFE | (32'hFF << (8 * (COLUMNS - 1))) : 32'h00FE_FEFE);
+    wait_idle();
+    calibrate_write_delay();
+    ready_mode = READY_HIGH;
+    error_settled(32'd0, "after the core resets");
+
+    // Finite results and infinities leave it clear
+    nan_pass("finite results", 2, 32'h0);
+    overflow_pass("largest finite value", 1, 1'b1, 32'h7F7F_FFFF);
+    wait_quiet();
+    error_settled(32'd0, "finite results");
+    overflow_pass("positive infinity", 1, 1'b0, 32'h7F80_0000);
+    overflow_pass("negative infinity", -1, 1'b0, 32'hFF80_0000);
+    wait_quiet();
+    error_settled(ERROR_OVERFLOW, "infinities");
+    ring_write(REGISTER_ERROR, ERROR_OVERFLOW);
+    error_settled(32'd0, "infinities after clearing OVERFLOW");
+
+    // An A scale of 0xFF sets NAN alone. Only a write of one to bit 4
+    // clears it.
+    nan_pass("NaN from an A scale", 2, 32'h2);
+    wait_quiet();
+    error_settled(ERROR_NAN, "NaN from an A scale");
+    ring_write(REGISTER_ERROR, 32'd0);
+    error_settled(ERROR_NAN, "NAN after writing zero");
+    ring_write(REGISTER_ERROR, ERROR_CODE3 | ERROR_CHANGE | ERROR_CUT | ERROR_OVERFLOW);
+    error_settled(ERROR_NAN, "NAN after writing ones to bits 0 to 3");
+    ring_write(REGISTER_ERROR, ERROR_NAN);
+    error_settled(32'd0, "NAN after writing one");
+
+    // A B scale of 0xFF in block 21, NaN in the last column only
+    pass_begin(22, 1, 1'b1, 1'b1, "NaN from a B scale");
+    for (int block = 0; block < 22; block++)
+      beat_push(elements(FORMAT_MXINT2, 1, 1), 8'd27, FORMAT_MXINT2);
+    for (int column = 0; column < COLUMNS; column++)
+      expect_constant(0, column == COLUMNS - 1 ? CANONICAL_NAN : 32'h4F30_0000, -1, column);
+    wait_quiet();
+    error_settled(ERROR_NAN, "NaN from a B scale");
+    ring_write(REGISTER_ERROR, ERROR_NAN);
+    error_settled(32'd0, "NaN from a B scale after clearing NAN");
+
+    // Format code 3 opening a block sets CODE3 at the beat, and NAN only
+    // once the row's result is taken
+    ready_mode = READY_LOW;
+    pass_begin(2, 1, 1'b1, 1'b1, "code 3 opens a block");
+    beat_push(random64(), 8'd27, FORMAT_RESERVED);
+    beat_push(elements(FORMAT_MXINT2, 1, 1), 8'd27, FORMAT_MXINT2);
+    expect_constant(0, CANONICAL_NAN);
+    wait_idle();
+    wait_cycles(100);
+    nan_held("code 3");
+    error_settled(ERROR_CODE3, "code 3, result held");
+    ready_mode = READY_HIGH;
+    wait_quiet();
+    error_settled(ERROR_CODE3 | ERROR_NAN, "code 3, result taken");
+    ring_write(REGISTER_ERROR, ERROR_FIELDS);
+    error_settled(32'd0, "code 3 after clearing");
+
+    // A change of format inside a block, likewise
+    ready_mode = READY_LOW;
+    pass_begin(2, 1, 1'b1, 1'b1, "format change inside a block");
+    beat_push(random64(), 8'd27, FORMAT_MXINT8);
+    beat_push(random64(), 8'd27, FORMAT_MXINT4);
+    beat_push(random64(), 8'd27, FORMAT_MXINT8);
+    beat_push(random64(), 8'd27, FORMAT_MXINT8);
+    beat_push(elements(FORMAT_MXINT2, 1, 1), 8'd27, FORMAT_MXINT2);
+    expect_constant(0, CANONICAL_NAN);
+    wait_idle();
+    wait_cycles(100);
+    nan_held("format change");
+    error_settled(ERROR_CHANGE, "format change, result held");
+    ready_mode = READY_HIGH;
+    wait_quiet();
+    error_settled(ERROR_CHANGE | ERROR_NAN, "format change, result taken");
+    ring_write(REGISTER_ERROR, ERROR_FIELDS);
+    error_settled(32'd0, "format change after clearing");
+
+    // A row cut at 256 beats, likewise
+    ready_mode = READY_LOW;
+    pass_begin(65, 1, 1'b1, 1'b1, "260-beat row");
+    for (int block = 0; block < 65; block++)
+      block_constant(FORMAT_MXINT8, 8'd27, ELEMENTS_ONE);
+    expect_constant(0, CANONICAL_NAN);
+    wait_idle();
+    wait_cycles(100);
+    nan_held("cut row");
+    error_settled(ERROR_CUT, "cut row, result held");
+    ready_mode = READY_HIGH;
+    wait_quiet();
+    error_settled(ERROR_CUT | ERROR_NAN, "cut row, result taken");
+    ring_write(REGISTER_ERROR, ERROR_FIELDS);
+    error_settled(32'd0, "cut row after clearing");
+
+    // NaN rows saved set nothing but CHANGE, which the change sets at its
+    // beat. Restored, they give NaN, which sets NAN. Rows 0 and 1 keep
+    // these words for a restore after the core reset below.
+    pass_begin(1, 3, 1'b1, 1'b0, "NaN saved");
+    beat_push(elements(FORMAT_MXINT2, 1, 1), 8'hFF, FORMAT_MXINT2);
+    beat_push(random64(), 8'd27, FORMAT_MXINT4);
+    beat_push(random64(), 8'd27, FORMAT_MXINT2);
+    beat_push(elements(FORMAT_MXINT2, 1, 1), 8'd27, FORMAT_MXINT2);
+    wait_idle();
+    error_settled(ERROR_CHANGE, "NaN saved");
+    ring_write(REGISTER_ERROR, ERROR_CHANGE);
+    error_settled(32'd0, "NaN saved after clearing CHANGE");
+    pass_begin(1, 3, 1'b0, 1'b1, "NaN restored");
+    for (int row = 0; row < 3; row++)
+      beat_push(elements(FORMAT_MXINT2, 1, 1), 8'd27, FORMAT_MXINT2);
+    expect_constant(0, CANONICAL_NAN);
+    expect_constant(1, CANONICAL_NAN);
+    expect_constant(2, 32'h4D80_0000);
+    wait_quiet();
+    error_settled(ERROR_NAN, "NaN restored");
+    ring_write(REGISTER_ERROR, ERROR_NAN);
+    error_settled(32'd0, "NaN restored after clearing NAN");
+
+    // Held on the port with res_ready low, then taken one at a time
+    ready_mode = READY_LOW;
+    nan_pass("NaN held on the port", 1, 32'h1);
+    wait_idle();
+    seen = results_seen;
+    wait_cycles(100);
+    nan_held("NaN held");
+    error_settled(32'd0, "NaN held with res_ready low");
+    if (results_seen != seen)
+      fail("results taken while res_ready was low");
+    ready_pulse(cycle + 3);
+    error_settled(ERROR_NAN, "one NaN result taken");
+
+    // A transfer one edge before, at and after the edge where a ring
+    // write clears NAN
+    for (int offset = -1; offset <= 1; offset++)
+      nan_against_clear(offset);
+    ready_mode = READY_HIGH;
+    wait_quiet();
+    error_settled(ERROR_NAN, "held NaN results taken");
+
+    // CHANGE, OVERFLOW and NAN cleared by one write
+    overflow_pass("infinity before one clear", 1, 1'b0, 32'h7F80_0000);
+    pass_begin(2, 1, 1'b1, 1'b1, "format change before one clear");
+    beat_push(random64(), 8'd27, FORMAT_MXINT4);
+    beat_push(random64(), 8'd27, FORMAT_MXINT8);
+    beat_push(elements(FORMAT_MXINT2, 1, 1), 8'd27, FORMAT_MXINT2);
+    expect_constant(0, CANONICAL_NAN);
+    wait_quiet();
+    error_settled(ERROR_CHANGE | ERROR_OVERFLOW | ERROR_NAN, "before one clear");
+    snapshot_clear(ERROR_CHANGE | ERROR_OVERFLOW | ERROR_NAN, "one clear of three bits");
+    error_settled(32'd0, "after one clear of three bits");
+
+    // A ring reset alone, in a pass, keeps NAN. A read at the first ring
+    // edge after it is refused.
+    nan_pass("NaN before the ring reset", 1, 32'h1);
+    wait_quiet();
+    error_settled(ERROR_NAN, "NaN before the ring reset");
+    ready_mode    = READY_RANDOM;
+    ready_percent = 50;
+    nan_pass("finite rows under a ring reset", 24, 32'h0);
+    index = passes.size() - 1;
+    wait_beats_of_row(index, 3);
+    ring_reset_assert();
+    if (passes[index].done)
+      fail("bench: the pass ended before the ring reset");
+    repeat (4) @(negedge ring_clk);
+    ring_send(ring_packet(RING_READ, stop_number, REGISTER_ERROR, 32'd0), 0, id);
+    ring_reset_release();
+    ring_wait_for(id, response);
+    if (!response.dropped && response.packet[47:46] == RING_ACKNOWLEDGE)
+      fail("ring: read of ERROR in the first ring cycle after the ring reset acknowledged");
+    ring_read(REGISTER_ERROR, data);
+    if (data !== ERROR_NAN)
+      fail($sformatf("ERROR reads %08h after a ring reset in a pass, NAN was set", data));
+    wait_quiet();
+    error_settled(ERROR_NAN, "after a ring reset in a pass");
+    ring_write(REGISTER_ERROR, ERROR_NAN);
+    error_settled(32'd0, "after a ring reset, NAN cleared");
+
+    // NaN results taken while the ring is in reset set NAN
+    ready_mode = READY_LOW;
+    nan_pass("NaN rows under a ring reset", 6, 32'h2A);
+    index = passes.size() - 1;
+    wait_beats_of_row(index, 2);
+    ring_reset_assert();
+    ready_mode    = READY_RANDOM;
+    ready_percent = 50;
+    wait_quiet();
+    repeat (2) @(negedge ring_clk);
+    ring_send(ring_packet(RING_READ, stop_number, REGISTER_ERROR, 32'd0), 0, id);
+    ring_reset_release();
+    ring_wait_for(id, response);
+    if (!response.dropped && response.packet[47:46] == RING_ACKNOWLEDGE)
+      fail("ring: read of ERROR in the first ring cycle after the second ring reset acknowledged");
+    ring_read(REGISTER_ERROR, data);
+    if (data !== ERROR_NAN)
+      fail($sformatf("ERROR reads %08h after NaN results taken in a ring reset", data));
+    error_settled(ERROR_NAN, "NaN taken in a ring reset");
+
+    // A core reset alone, with NaN results held on the port, clears NAN
+    // and loses them. A read in the first ring cycle after it is
+    // refused, and the first acknowledged read shows NAN at 0. The NaN
+    // flags saved before it are kept, and their restored results set NAN.
+    ready_mode = READY_LOW;
+    nan_pass("NaN rows cut by a core reset", 8, 32'hFF);
+    index = passes.size() - 1;
+    wait_beats_of_row(index, 2);
+    wait_cycles(20);
+    nan_held("core reset");
+    core_reset_assert();
+    ready_mode = READY_HIGH;
+    wait_cycles(40);
+    if (!passes[index].aborted)
+      fail("bench: the pass ended before the core reset");
+    ring_send_before_release(ring_packet(RING_READ, stop_number, REGISTER_ERROR, 32'd0), id);
+    ring_wait_for(id, response);
+    if (!response.dropped && response.packet[47:46] == RING_ACKNOWLEDGE)
+      fail("ring: read of ERROR in the first ring cycle after the core reset acknowledged");
+    ring_read(REGISTER_ERROR, data);
+    if (data !== 32'd0)
+      fail($sformatf("ERROR reads %08h after a core reset, expected 0", data));
+    wait_idle();
+    error_settled(32'd0, "after a core reset in a pass");
+    pass_begin(1, 2, 1'b0, 1'b1, "NaN restored after the core reset");
+    for (int row = 0; row < 2; row++)
+      beat_push(elements(FORMAT_MXINT2, 1, 1), 8'd27, FORMAT_MXINT2);
+    expect_constant(0, CANONICAL_NAN);
+    expect_constant(1, CANONICAL_NAN);
+    wait_quiet();
+    error_settled(ERROR_NAN, "NaN restored after the core reset");
+  endtask
