// ----------------------------------------------------------------------
// dpc_ring_stop_tb.sv    ring stop and register handshake unit bench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dpc_ring_stop_tb;

  import dpc_pkg::*;

  localparam real        CORE_HALF    = 0.5555;
  localparam real        RING_HALF    = 5.0;
  localparam logic [8:0] STOP_ID      = 9'h15A;
  localparam int         SHAPE_RESET  = 32'h0003_0000;
  localparam int         ROUNDS       = 120;
  localparam int         WATCHDOG     = 2000000;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic                 clk      = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 rst_n;
  logic                 ring_rst_n;
  logic                 core_reset_n;
  logic                 ring_reset_n;

  logic                 ring_in_valid;
  logic [47:0]          ring_in_data;
  logic                 ring_out_valid;
  logic [47:0]          ring_out_data;

  logic                 ring_held;
  logic                 core_held;
  logic                 write_request;
  logic                 write_acknowledge;
  logic [4:0]           write_register;
  logic [16:0]          write_fields;
  logic                 mirror_request;
  logic                 mirror_acknowledge;
  logic [16:0]          mirror_shape;
  logic [2:0]           mirror_error;
  logic [2:0]           mirror_status;

  logic [7:0]           shape_blocks;
  logic [6:0]           shape_rows;
  logic                 shape_first;
  logic                 shape_last;
  logic                 error_code3;
  logic                 error_change;
  logic                 error_cut;
  logic                 error_cut_drive;
  logic                 error_cut_on_apply;
  logic                 pass_active;
  logic                 load_open;
  logic                 result_waiting;

  always #(CORE_HALF) clk = ~clk;

  // ERROR.CUT can be set in the very cycle that a ring write clears it.
  // The apply cycle is foreseen by a copy of the request synchronizer.
  logic                 request_delayed;
  logic                 request_seen;

  always @(posedge clk) begin
    request_delayed <= write_request;
    request_seen    <= request_delayed;
  end

  assign error_cut = error_cut_drive | (error_cut_on_apply & (request_seen != write_acknowledge));

  initial begin
    #3.7;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  dpc_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (1'b0),
    .reset_n       (core_reset_n)
  );

  dpc_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .test_mode     (1'b0),
    .reset_n       (ring_reset_n)
  );

  dpc_registers u_registers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .ring_held          (ring_held),
    .write_request      (write_request),
    .write_register     (write_register),
    .write_fields       (write_fields),
    .core_held          (core_held),
    .write_acknowledge  (write_acknowledge),
    .mirror_acknowledge (mirror_acknowledge),
    .mirror_request     (mirror_request),
    .mirror_shape       (mirror_shape),
    .mirror_error       (mirror_error),
    .mirror_status      (mirror_status),
    .shape_blocks       (shape_blocks),
    .shape_rows         (shape_rows),
    .shape_first        (shape_first),
    .shape_last         (shape_last),
    .error_code3        (error_code3),
    .error_change       (error_change),
    .error_cut          (error_cut),
    .pass_active        (pass_active),
    .load_open          (load_open),
    .result_waiting     (result_waiting)
  );

  dpc_ring_stop u_ring_stop (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_id            (STOP_ID),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_held          (core_held),
    .write_acknowledge  (write_acknowledge),
    .ring_held          (ring_held),
    .write_request      (write_request),
    .write_register     (write_register),
    .write_fields       (write_fields),
    .mirror_request     (mirror_request),
    .mirror_shape       (mirror_shape),
    .mirror_error       (mirror_error),
    .mirror_status      (mirror_status),
    .mirror_acknowledge (mirror_acknowledge)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  int                   errors;
  int                   sent;
  int                   received;
  int                   shape_changes;
  int                   refused_reads;
  int                   refused_writes;
  int                   longest_refresh;
  logic [31:0]          shape_word;
  logic [31:0]          shape_previous;

  assign shape_word = {14'd0, shape_last, shape_first, 1'b0, shape_rows, shape_blocks};

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic logic [47:0] packet(input logic [1:0] command, input logic [8:0] stop,
                                         input logic [4:0] address, input logic [31:0] data);
    return {command, stop, address, data};
  endfunction

  // Every change of SHAPE in the core domain is counted, so a write
  // that lands twice or late is seen
  always @(posedge clk) begin
    if (core_reset_n && shape_word !== shape_previous)
      shape_changes++;
    shape_previous <= shape_word;
  end

  // Every packet out follows a packet in
  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      received++;
    else if (ring_out_valid !== 1'b0 && ring_reset_n === 1'b1)
      fail("ring_out_valid unknown");
  end

  // ====================================================================
  // Ring transfers
  // ====================================================================

  // One packet in, and the packet that leaves two ring edges later
  task automatic transfer(input logic [47:0] packet_in, output logic [47:0] packet_out);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = packet_in;
    sent++;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = {$urandom(), $urandom()};
    @(posedge ring_clk);
    #0.1;
    if (ring_out_valid !== 1'b1)
      fail($sformatf("no packet out for %h", packet_in));
    packet_out = ring_out_data;
  endtask

  task automatic read_register(input logic [4:0] address, output logic [1:0] command, output logic [31:0] data);
    logic [47:0] answer;
    transfer(packet(RING_READ, STOP_ID, address, $urandom()), answer);
    if (answer[45:37] !== STOP_ID || answer[36:32] !== address)
      fail($sformatf("read answer %h has the wrong stop or register", answer));
    command = answer[47:46];
    data    = answer[31:0];
    if (command == RING_REFUSED)
      refused_reads++;
    else if (command != RING_ACKNOWLEDGE)
      fail($sformatf("read answer %h is neither acknowledge nor refused", answer));
  endtask

  task automatic write_register_ring(input logic [4:0] address, input logic [31:0] value, output logic [1:0] command);
    logic [47:0] answer;
    transfer(packet(RING_WRITE, STOP_ID, address, value), answer);
    if (answer[45:37] !== STOP_ID || answer[36:32] !== address || answer[31:0] !== value)
      fail($sformatf("write answer %h does not carry the write", answer));
    command = answer[47:46];
    if (command == RING_REFUSED)
      refused_writes++;
    else if (command != RING_ACKNOWLEDGE)
      fail($sformatf("write answer %h is neither acknowledge nor refused", answer));
  endtask

  // Reads until one is answered, and checks the value
  task automatic read_expect(input logic [4:0] address, input logic [31:0] expected, input string what);
    logic [1:0]  command;
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      read_register(address, command, data);
      tries++;
    end while (command == RING_REFUSED && tries < 40);
    if (tries > longest_refresh)
      longest_refresh = tries;
    if (command != RING_ACKNOWLEDGE)
      fail($sformatf("%s: every read refused", what));
    else if (data !== expected)
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  // Writes until one is taken
  task automatic write_taken(input logic [4:0] address, input logic [31:0] value);
    logic [1:0] command;
    int         tries;
    tries = 0;
    do begin
      write_register_ring(address, value, command);
      tries++;
    end while (command == RING_REFUSED && tries < 40);
    if (command != RING_ACKNOWLEDGE)
      fail("every write refused");
  endtask

  task automatic settle_shape(input logic [31:0] expected, input string what);
    read_until(5'd0, expected, what);
  endtask

  task automatic pulse_core_reset(input real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // The stop leaves reset at the second ring edge after the pin rises
  task automatic pulse_ring_reset(input real width);
    ring_rst_n = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
    repeat (2)
      @(posedge ring_clk);
  endtask

  // Reads a register until the mirror shows the value
  task automatic read_until(input logic [4:0] address, input logic [31:0] expected, input string what);
    logic [1:0]  command;
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      read_register(address, command, data);
      tries++;
    end while (!(command == RING_ACKNOWLEDGE && data == expected) && tries < 40);
    if (data !== expected || command != RING_ACKNOWLEDGE)
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  logic [47:0] answer;
  logic [1:0]  command;
  logic [31:0] data;
  logic [31:0] value;
  int          changes_before;
  int          kind;

  initial begin
    errors          = 0;
    sent            = 0;
    received        = 0;
    shape_changes   = 0;
    refused_reads   = 0;
    refused_writes  = 0;
    longest_refresh = 0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    error_code3     = 1'b0;
    error_change    = 1'b0;
    error_cut_drive    = 1'b0;
    error_cut_on_apply = 1'b0;
    pass_active     = 1'b1;
    load_open       = 1'b0;
    result_waiting  = 1'b1;

    // Packets during reset are ignored
    #30;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    repeat (2)
      @(negedge ring_clk);
    ring_in_valid = 1'b0;
    #0.3;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2)
      @(posedge ring_clk);
    if (received != 0)
      fail("packet forwarded during reset");

    // A read at once after reset is refused until the first refresh
    read_register(5'd0, command, data);
    if (command != RING_REFUSED)
      fail("read before the first refresh was answered");

    // Reset values
    read_expect(5'd0, SHAPE_RESET, "SHAPE after reset");
    read_expect(5'd1, 32'd0, "ERROR after reset");
    read_expect(5'd2, 32'h0000_0005 | (32'(COLUMNS) << 4), "STATUS");
    read_expect(5'd9, 32'd0, "unlisted register");

    // Packets for other stops, and answers, pass unchanged
    value = 32'hDEAD_BEEF;
    transfer(packet(RING_WRITE, STOP_ID ^ 9'h001, 5'd0, value), answer);
    if (answer !== packet(RING_WRITE, STOP_ID ^ 9'h001, 5'd0, value))
      fail("packet for another stop changed");
    transfer(packet(RING_ACKNOWLEDGE, STOP_ID, 5'd0, value), answer);
    if (answer !== packet(RING_ACKNOWLEDGE, STOP_ID, 5'd0, value))
      fail("acknowledge changed");
    transfer(packet(RING_REFUSED, STOP_ID, 5'd1, value), answer);
    if (answer !== packet(RING_REFUSED, STOP_ID, 5'd1, value))
      fail("refusal changed");

    // Write and read back SHAPE; bits outside the fields read 0
    write_taken(5'd0, 32'hFFFE_8A05);
    repeat (100)
      @(posedge clk);
    if (shape_word !== 32'h0002_0A05)
      fail($sformatf("SHAPE in the core %h after a write", shape_word));
    settle_shape(32'h0002_0A05, "SHAPE after a write");

    // A second write while the first is open is refused and lost
    write_register_ring(5'd0, 32'h0000_0101, command);
    write_register_ring(5'd0, 32'h0000_0202, command);
    if (command != RING_REFUSED)
      fail("write into a full buffer was taken");
    settle_shape(32'h0000_0101, "SHAPE after a refused write");
    repeat (60)
      @(posedge clk);
    if (shape_word !== 32'h0000_0101)
      fail("refused write reached the core");

    // ERROR bits set by the core and cleared by writing 1
    @(posedge clk);
    #0.1;
    error_code3     = 1'b1;
    error_cut_drive = 1'b1;
    @(posedge clk);
    #0.1;
    error_code3     = 1'b0;
    error_cut_drive = 1'b0;
    read_until(5'd1, 32'd5, "ERROR after set");
    write_taken(5'd1, 32'd1);
    read_until(5'd1, 32'd4, "ERROR after clearing bit 0");

    // A set in the cycle of its clear leaves the bit set
    error_cut_on_apply = 1'b1;
    write_taken(5'd1, 32'd4);
    repeat (100)
      @(posedge clk);
    error_cut_on_apply = 1'b0;
    read_expect(5'd1, 32'd4, "ERROR set in the cycle of its clear");
    write_taken(5'd1, 32'd7);
    read_until(5'd1, 32'd0, "ERROR cleared");

    // Core reset alone: writes refused, SHAPE back to its reset value,
    // and no write of before the reset lands again afterwards
    write_taken(5'd0, 32'h0001_0203);
    settle_shape(32'h0001_0203, "SHAPE before a core reset");
    rst_n = 1'b0;
    repeat (40)
      @(posedge clk);
    write_register_ring(5'd0, 32'h0000_0404, command);
    if (command != RING_REFUSED)
      fail("write taken while the core is in reset");
    read_register(5'd0, command, data);
    if (command != RING_REFUSED)
      fail("read answered while the core is in reset");
    rst_n = 1'b1;
    read_register(5'd0, command, data);
    if (command != RING_REFUSED)
      fail("read answered before the refresh after a core reset");
    read_expect(5'd0, SHAPE_RESET, "SHAPE after a core reset");
    repeat (400)
      @(posedge clk);
    if (shape_word !== SHAPE_RESET)
      fail("a write landed after the core reset");

    // Ring reset alone: SHAPE is kept, the mirror refills
    write_taken(5'd0, 32'h0000_0303);
    settle_shape(32'h0000_0303, "SHAPE before a ring reset");
    pulse_ring_reset(25.0);
    read_register(5'd0, command, data);
    if (command != RING_REFUSED)
      fail("read answered before the refresh after a ring reset");
    read_expect(5'd0, 32'h0000_0303, "SHAPE kept over a ring reset");

    // Resets of either domain at every phase, short and long, around a
    // write. Afterwards SHAPE holds one of the values the rules allow,
    // changes no more, and the link works again.
    for (int round = 0; round < ROUNDS; round++) begin
      value = {14'd0, 2'($urandom_range(3)), 1'b0, 7'($urandom_range(1, 127)), 8'($urandom())};
      kind  = round % 4;
      shape_previous = shape_word;
      data  = shape_word;
      write_register_ring(5'd0, value, command);
      #($urandom_range(0, 40000) * 0.001);
      case (kind)
        0: pulse_core_reset($urandom_range(300, 3000) * 0.001);
        1: pulse_core_reset($urandom_range(3000, 40000) * 0.001);
        2: pulse_ring_reset($urandom_range(300, 3000) * 0.001);
        default: pulse_ring_reset($urandom_range(3000, 40000) * 0.001);
      endcase
      repeat (40)
        @(posedge ring_clk);
      if (kind < 2) begin
        if (shape_word !== SHAPE_RESET)
          fail($sformatf("round %0d: SHAPE %h after a core reset", round, shape_word));
      end else begin
        if (shape_word !== data && !(command == RING_ACKNOWLEDGE && shape_word === value))
          fail($sformatf("round %0d: SHAPE %h after a ring reset, was %h, written %h", round, shape_word, data, value));
      end
      changes_before = shape_changes;
      repeat (100)
        @(posedge ring_clk);
      if (shape_changes != changes_before)
        fail($sformatf("round %0d: SHAPE changed late", round));
      value = {14'd0, 2'($urandom_range(3)), 1'b0, 7'($urandom_range(1, 127)), 8'($urandom())};
      write_taken(5'd0, value);
      settle_shape(value, $sformatf("round %0d: SHAPE after recovery", round));
    end

    repeat (2)
      @(posedge ring_clk);
    if (received != sent)
      fail($sformatf("%0d packets in, %0d out", sent, received));

    $display("packets %0d, refused reads %0d, refused writes %0d, most reads to a refresh %0d",
             sent, refused_reads, refused_writes, longest_refresh);
    if (errors == 0)
      $display("PASS dpc_ring_stop_tb");
    else
      $fatal(1, "FAIL dpc_ring_stop_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG * 1ns);
    $fatal(1, "FAIL dpc_ring_stop_tb: watchdog");
  end

endmodule
