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
  logic                 ring_core_reset_n;
  logic                 stop_core_reset_n;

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

  dpc_reset_sync u_ring_core_reset_sync (
    .clk           (ring_clk),
    .reset_n_async (rst_n),
    .test_mode     (1'b0),
    .reset_n       (ring_core_reset_n)
  );

  // RING_COPY_CUT builds the bad case, a stop that learns of a core reset
  // only through core_held
`ifdef RING_COPY_CUT
  assign stop_core_reset_n = ring_reset_n;
`else
  assign stop_core_reset_n = ring_core_reset_n;
`endif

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
    .core_reset_n       (stop_core_reset_n),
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
  // Core resets under ring traffic
  // ====================================================================

  localparam real        RING_PERIOD     = 2.0 * RING_HALF;
  localparam real        CLK_MARGIN      = 0.02;
  localparam int         RECOVERY_EDGES  = 60;
  localparam int         EDGES           = 128;
  localparam int         KIND_IDLE       = 0;
  localparam int         KIND_WRITE      = 1;
  localparam int         KIND_READ       = 2;
  localparam real        SHORT_PULSE     = 0.3;
  localparam int         LONG_RESET      = 80;

  real                  pulse_phases [5] = '{0.3, 2.45, 4.9, 7.35, 9.8};
  real                  clk_edge_time = 0.0;
  real                  clk_half_measured = CORE_HALF;
  int                   pulse_clk_edges;
  real                  pulse_offset;
  real                  pulse_width;
  real                  fall_time;
  real                  rise_time;
  logic                 shape_at_reset_value = 1'b0;

  int                   edge_kind [EDGES];
  logic [47:0]          edge_packet [EDGES];
  real                  edge_time [EDGES];

  int                   recovery_resets;
  int                   most_write_edges;
  int                   most_read_edges;
  int                   least_write_edges;
  int                   least_read_edges;

  always @(clk) begin
    if (rst_n === 1'b0)
      pulse_clk_edges++;
    clk_half_measured = $realtime - clk_edge_time;
    clk_edge_time     = $realtime;
  end

  // From the fall of rst_n until a write is acknowledged after the reset,
  // SHAPE in the core holds its reset value
  always @(posedge clk) begin
    if (shape_at_reset_value && core_reset_n === 1'b1 && shape_word !== SHAPE_RESET) begin
      fail($sformatf("SHAPE %h in the core after a core reset, before any write was acknowledged, pulse %0.3f ns, fall %0.2f ns after a ring edge",
                     shape_word, pulse_width, pulse_offset));
      shape_at_reset_value = 1'b0;
    end
  end

  function automatic logic [31:0] shape_random();
    return {14'd0, 2'($urandom_range(3)), 1'b0, 7'($urandom_range(1, 127)), 8'($urandom())};
  endfunction

  // True where no clk edge falls within the margin of [from, to]
  function automatic bit clk_free(input real from, input real to);
    real next_edge;
    next_edge = clk_edge_time;
    while (next_edge < from - CLK_MARGIN)
      next_edge += clk_half_measured;
    return next_edge > to + CLK_MARGIN;
  endfunction

  function automatic string kind_name(input int kind);
    return (kind == KIND_WRITE) ? "write" : "read";
  endfunction

  // The pulse starts offset after the ring edge that the caller waited for
  task automatic start_core_reset(input real offset, input real width);
    pulse_offset    = offset;
    pulse_width     = width;
    pulse_clk_edges = 0;
    fall_time       = 1.0e12;
    rise_time       = 1.0e12;
    fork
      begin
        #(pulse_offset);
        rst_n                = 1'b0;
        fall_time            = $realtime;
        shape_at_reset_value = 1'b1;
        #(pulse_width);
        rst_n                = 1'b1;
        rise_time            = $realtime;
      end
    join_none
  endtask

  // One core reset under a packet at every ring edge. Up to the rise,
  // writes and reads alternate, or the first four edges after the fall
  // carry early_kind only. A write and then a read follow the rise at
  // once. After them first_kind is sent at every edge until one is
  // acknowledged, and then the other kind.
  task automatic reset_under_traffic(input real offset, input real width, input int early_kind,
                                     input int first_kind);
    logic [31:0] before_value;
    logic [31:0] early_value;
    logic [31:0] after_value;
    logic [47:0] request;
    logic [47:0] answer;
    logic [1:0]  command;
    logic [4:0]  address;
    string       context_text;
    int          edges_in_reset;
    int          planned_after;
    int          after_rise;
    int          kind;
    int          tries;
    int          write_edge;
    int          read_edge;
    int          write_index;
    bit          write_seen;
    bit          read_seen;
    bit          in_reset;
    int          changes_before;

    before_value = shape_random();
    early_value  = shape_random();
    after_value  = shape_random();
    while (early_value == before_value)
      early_value = shape_random();
    while (after_value == before_value || after_value == early_value)
      after_value = shape_random();
    context_text = $sformatf("pulse %0.3f ns, fall %0.2f ns after a ring edge", width, offset);

    // SHAPE and ERROR.CODE3 set, and both in the mirror
    write_taken(5'd0, before_value);
    settle_shape(before_value, {"SHAPE before a core reset, ", context_text});
    @(posedge clk);
    #0.1;
    error_code3 = 1'b1;
    @(posedge clk);
    #0.1;
    error_code3 = 1'b0;
    read_until(5'd1, 32'd1, {"ERROR before a core reset, ", context_text});

    // A pulse shorter than a clk phase waits for a ring edge that leaves
    // it between two clk edges, since the two clocks drift slowly
    @(posedge ring_clk);
    tries = 0;
    while (width < CORE_HALF && !clk_free($realtime + offset, $realtime + offset + width) && tries < 5000) begin
      @(posedge ring_clk);
      tries++;
    end
    if (tries == 5000)
      fail({"no room between clk edges for ", context_text});

    start_core_reset(offset, width);
    edges_in_reset = int'($floor((offset + width) / RING_PERIOD));

    // Packet stream
    write_seen  = 1'b0;
    read_seen   = 1'b0;
    write_edge  = 0;
    read_edge   = 0;
    write_index = EDGES;
    for (int index = 0; index < EDGES - 1; index++) begin
      #0.1;
      if (index > 0)
        edge_time[index] = $realtime - 0.1;

      // Answer to the packet of the edge before
      if (index >= 2 && edge_kind[index - 1] != KIND_IDLE) begin
        request  = edge_packet[index - 1];
        answer   = ring_out_data;
        command  = answer[47:46];
        address  = request[36:32];
        in_reset = edge_time[index - 1] > fall_time && edge_time[index - 1] < rise_time;
        after_rise = (edge_time[index - 1] > rise_time) ? int'($ceil((edge_time[index - 1] - rise_time) / RING_PERIOD)) : 0;
        if (ring_out_valid !== 1'b1)
          fail($sformatf("no packet out for %h, %s", request, context_text));
        else if (answer[45:32] !== request[45:32])
          fail($sformatf("answer %h to %h has the wrong stop or register, %s", answer, request, context_text));
        else if (command != RING_ACKNOWLEDGE && command != RING_REFUSED)
          fail($sformatf("answer %h is neither acknowledge nor refused, %s", answer, context_text));
        else if (command == RING_REFUSED && answer[31:0] !== request[31:0])
          fail($sformatf("refusal %h does not carry the data of %h, %s", answer, request, context_text));
        else if (command == RING_ACKNOWLEDGE && in_reset)
          fail($sformatf("%s acknowledged at a ring edge in the core reset, %s",
                         kind_name(edge_kind[index - 1]), context_text));
        else if (command == RING_ACKNOWLEDGE && after_rise == 1)
          fail($sformatf("%s acknowledged at the first ring edge after the core reset, %s",
                         kind_name(edge_kind[index - 1]), context_text));

        // Recovery and read values
        if (command == RING_ACKNOWLEDGE && after_rise > 0 && edge_kind[index - 1] == KIND_WRITE) begin
          if (answer[31:0] !== request[31:0])
            fail($sformatf("write answer %h does not carry the write, %s", answer, context_text));
          if (!write_seen) begin
            write_seen           = 1'b1;
            write_edge           = after_rise;
            write_index          = index - 1;
            shape_at_reset_value = 1'b0;
          end
        end
        if (command == RING_ACKNOWLEDGE && after_rise > 0 && edge_kind[index - 1] == KIND_READ) begin
          if (!read_seen) begin
            read_seen = 1'b1;
            read_edge = after_rise;
          end
          if (address == 5'd1 && answer[31:0] !== 32'd0)
            fail($sformatf("ERROR read %h after the core reset, %s", answer[31:0], context_text));
          if (address == 5'd0 && answer[31:0] !== SHAPE_RESET
              && !(write_index < index - 1 && answer[31:0] === after_value))
            fail($sformatf("SHAPE read %h after the core reset, before %h, written %h, %s",
                           answer[31:0], before_value, after_value, context_text));
        end
      end

      // Packet for the next edge
      planned_after = index + 1 - edges_in_reset;
      if (planned_after <= 0)
        kind = (early_kind != KIND_IDLE && index < 4) ? early_kind : ((index % 2 == 0) ? KIND_WRITE : KIND_READ);
      else if (planned_after == 1)
        kind = KIND_WRITE;
      else if (planned_after == 2)
        kind = KIND_READ;
      else if (!(first_kind == KIND_WRITE ? write_seen : read_seen))
        kind = first_kind;
      else if (!write_seen)
        kind = KIND_WRITE;
      else if (!read_seen)
        kind = KIND_READ;
      else
        kind = KIND_IDLE;
      if (planned_after > RECOVERY_EDGES)
        kind = KIND_IDLE;

      edge_kind[index + 1] = kind;
      if (kind == KIND_WRITE) begin
        edge_packet[index + 1] = packet(RING_WRITE, STOP_ID, 5'd0, (planned_after <= 0) ? early_value : after_value);
      end else if (kind == KIND_READ) begin
        edge_packet[index + 1] = packet(RING_READ, STOP_ID, (index % 4 < 2) ? 5'd0 : 5'd1, $urandom());
      end
      ring_in_valid = (kind != KIND_IDLE);
      ring_in_data  = (kind != KIND_IDLE) ? edge_packet[index + 1] : {$urandom(), $urandom()};
      if (kind != KIND_IDLE)
        sent++;

      if (index > 0 && edge_kind[index] == KIND_IDLE && kind == KIND_IDLE)
        break;
      @(posedge ring_clk);
    end
    ring_in_valid        = 1'b0;
    shape_at_reset_value = 1'b0;

    // Landing, read back and no late change
    if (!write_seen)
      fail($sformatf("no write acknowledged within %0d ring edges after the core reset, %s",
                     RECOVERY_EDGES, context_text));
    if (!read_seen)
      fail($sformatf("no read acknowledged within %0d ring edges after the core reset, %s",
                     RECOVERY_EDGES, context_text));
    if (width < CORE_HALF && pulse_clk_edges != 0)
      fail({"a clk edge fell inside the short pulse, ", context_text});
    repeat (30)
      @(posedge ring_clk);
    if (write_seen && shape_word !== after_value)
      fail($sformatf("acknowledged write %h did not land, SHAPE %h in the core, %s",
                     after_value, shape_word, context_text));
    changes_before = shape_changes;
    read_until(5'd0, after_value, {"SHAPE read back after a core reset, ", context_text});
    read_until(5'd1, 32'd0, {"ERROR read back after a core reset, ", context_text});
    repeat (20)
      @(posedge ring_clk);
    if (shape_changes != changes_before)
      fail({"SHAPE changed late after a core reset, ", context_text});

    // Recovery figures, from the kind that went first
    recovery_resets++;
    if (first_kind == KIND_WRITE && write_seen) begin
      most_write_edges  = (write_edge > most_write_edges) ? write_edge : most_write_edges;
      least_write_edges = (write_edge < least_write_edges) ? write_edge : least_write_edges;
    end
    if (first_kind == KIND_READ && read_seen) begin
      most_read_edges  = (read_edge > most_read_edges) ? read_edge : most_read_edges;
      least_read_edges = (read_edge < least_read_edges) ? read_edge : least_read_edges;
    end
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

    // Core resets of 1 to 20 clk cycles, and a pulse between two clk
    // edges, at five phases of ring_clk and in both recovery orders
    recovery_resets   = 0;
    most_write_edges  = 0;
    most_read_edges   = 0;
    least_write_edges = EDGES;
    least_read_edges  = EDGES;
    foreach (pulse_phases[phase]) begin
      for (int cycles = 0; cycles <= 20; cycles++) begin
        reset_under_traffic(pulse_phases[phase], (cycles == 0) ? SHORT_PULSE : cycles * 2.0 * CORE_HALF,
                            KIND_IDLE, KIND_WRITE);
        reset_under_traffic(pulse_phases[phase], (cycles == 0) ? SHORT_PULSE : cycles * 2.0 * CORE_HALF,
                            KIND_IDLE, KIND_READ);
      end
    end

    // Short pulses and resets of one clk cycle at every phase of ring_clk
    // in steps of 0.2 ns. A pulse that ends just before a ring edge, with
    // the next clk edge after that edge, reaches ring_held latest.
    for (int step = 0; step < 50; step++) begin
      for (int cycles = 0; cycles <= 1; cycles++) begin
        reset_under_traffic(0.1 + 0.2 * step, (cycles == 0) ? SHORT_PULSE : 2.0 * CORE_HALF, KIND_IDLE, KIND_WRITE);
        reset_under_traffic(0.1 + 0.2 * step, (cycles == 0) ? SHORT_PULSE : 2.0 * CORE_HALF, KIND_IDLE, KIND_READ);
      end
    end

    // Long core reset, writes or reads at the first four ring edges
    for (int phase = 0; phase < 5; phase += 2) begin
      for (int early_kind = KIND_WRITE; early_kind <= KIND_READ; early_kind++) begin
        reset_under_traffic(pulse_phases[phase], LONG_RESET * 2.0 * CORE_HALF, early_kind, KIND_WRITE);
        reset_under_traffic(pulse_phases[phase], LONG_RESET * 2.0 * CORE_HALF, early_kind, KIND_READ);
      end
    end

    $display("reset recovery: first acknowledged write at ring edge %0d at most (%0d at least), first acknowledged read at ring edge %0d at most (%0d at least), counted from the rise of rst_n over %0d core resets",
             most_write_edges, least_write_edges, most_read_edges, least_read_edges, recovery_resets);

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
