// ----------------------------------------------------------------------
// dpc_sequencer_tb.sv    sequencer admission and framing unit bench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dpc_sequencer_tb;

  import dpc_pkg::*;

  localparam int  PASSES       = 90;
  localparam int  WATCHDOG     = 400000;
  localparam real HALF_PERIOD  = 0.5555;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic                 clk = 1'b0;
  logic                 reset_n;
  logic                 a_valid;
  logic [1:0]           a_format;
  logic                 a_ready;
  logic                 b_ready;
  logic                 load_busy;
  logic [7:0]           beat_word;
  logic [7:0]           beat_block;
  logic [6:0]           beat_row;
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_cut;
  logic                 beat_error;
  logic                 chunk_first;
  logic                 chunk_last;
  logic [7:0]           shape_blocks;
  logic [6:0]           shape_rows;
  logic                 shape_first;
  logic                 shape_last;
  logic [TILES-1:0]     entry_freed;
  logic                 row_drained;
  logic                 error_code3;
  logic                 error_change;
  logic                 error_cut;
  logic                 pass_active;
  logic                 load_open;

  always #(HALF_PERIOD) clk = ~clk;

  dpc_sequencer dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (reset_n),
    .a_valid      (a_valid),
    .a_format     (a_format),
    .a_ready      (a_ready),
    .a_admit      (),
    .b_ready      (b_ready),
    .b_admit      (),
    .load_busy    (load_busy),
    .beat_word    (beat_word),
    .beat_block   (beat_block),
    .beat_row     (beat_row),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_cut     (beat_cut),
    .beat_error   (beat_error),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .shape_blocks (shape_blocks),
    .shape_rows   (shape_rows),
    .shape_first  (shape_first),
    .shape_last   (shape_last),
    .entry_freed  (entry_freed),
    .row_drained  (row_drained),
    .error_code3  (error_code3),
    .error_change (error_change),
    .error_cut    (error_cut),
    .pass_active  (pass_active),
    .load_open    (load_open)
  );

  // ====================================================================
  // Reference model
  // ====================================================================

  typedef enum int {MODEL_RESET, MODEL_IDLE, MODEL_START, MODEL_PASS, MODEL_DRAIN} model_state_t;

  model_state_t         state;
  int                   edge_index;
  int                   release_edges;
  int                   drain_edges;
  int                   blocks;
  int                   rows;
  bit                   first_chunk;
  bit                   last_chunk;
  int                   beat_in_row;
  int                   block_index;
  int                   beats_left;
  int                   block_format;
  int                   row;
  int                   credits [TILES];
  int                   last_row_end_edge;
  int                   row_ends [$];
  bit                   expect_a_ready;
  bit                   expect_b_ready;
  bit                   expect_code3;
  bit                   expect_change;
  bit                   expect_cut;
  bit                   expect_drained;

  // Bench collector: reservations waiting to be freed
  int                   reservations [TILES][$];

  // Coverage and result
  int                   errors;
  int                   passes_done;
  int                   beats_done;
  int                   hold_credit;
  int                   hold_collision;
  int                   cut_beats;
  int                   code3_beats;
  int                   change_beats;
  int                   drained_rows;

  function automatic int block_length(input int format);
    if (format == 0)
      return 4;
    else if (format == 1)
      return 2;
    else
      return 1;
  endfunction

  function automatic bit credit_short();
    for (int tile = 0; tile < TILES; tile++) begin
      if (credits[tile] == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit row_end_at(input int at_edge);
    foreach (row_ends[index]) begin
      if (row_ends[index] == at_edge)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t edge %0d: %s", $time, edge_index, message);
  endtask

  task automatic model_reset();
    state             = MODEL_RESET;
    release_edges     = 0;
    drain_edges       = 0;
    beats_left        = 0;
    last_row_end_edge = -100;
    row_ends.delete();
    for (int tile = 0; tile < TILES; tile++) begin
      credits[tile] = 2;
      reservations[tile].delete();
    end
    expect_a_ready    = 1'b0;
    expect_b_ready    = 1'b0;
    expect_code3      = 1'b0;
    expect_change     = 1'b0;
    expect_cut        = 1'b0;
    expect_drained    = 1'b0;
  endtask

  // One accepted beat, checked against the rules of blocks and rows
  task automatic model_beat(input int format);
    bit opens_block;
    bit error_expected;
    bit last_expected;
    bit cut_expected;

    opens_block    = (beats_left == 0);
    cut_expected   = (beat_in_row >= 256);
    error_expected = opens_block ? (format == 3) : (format != block_format);

    if (opens_block) begin
      block_format = format;
      beats_left   = block_length(format) - 1;
      if (last_chunk && block_index == blocks - 1) begin
        if (credit_short())
          fail("beat admitted without a collector entry in every tile");
        for (int tile = 0; tile < TILES; tile++) begin
          credits[tile]--;
          reservations[tile].push_back(edge_index);
        end
      end
    end else begin
      beats_left--;
    end

    last_expected = (block_index == blocks - 1) && (beats_left == 0);

    if (beat_word !== 8'(beat_in_row))
      fail($sformatf("beat_word %0d, expected %0d", beat_word, beat_in_row % 256));
    if (beat_block !== 8'(block_index))
      fail($sformatf("beat_block %0d, expected %0d", beat_block, block_index));
    if (beat_row !== 7'(row))
      fail($sformatf("beat_row %0d, expected %0d", beat_row, row));
    if (beat_first !== (beat_in_row == 0))
      fail("beat_first");
    if (beat_last !== last_expected)
      fail("beat_last");
    if (beat_cut !== cut_expected)
      fail("beat_cut");
    if (beat_error !== error_expected)
      fail("beat_error");
    if (chunk_first !== first_chunk || chunk_last !== last_chunk)
      fail("chunk flags");

    if (!first_chunk && !last_chunk && beat_in_row == 0 && row_end_at(edge_index - 7))
      fail("restore read of a row start meets a save write");

    expect_code3  = opens_block && (format == 3);
    expect_change = !opens_block && (format != block_format);
    expect_cut    = cut_expected;
    cut_beats    += cut_expected;
    code3_beats  += expect_code3;
    change_beats += expect_change;
    beats_done++;

    if (beats_left == 0)
      block_index++;

    expect_drained = last_expected && last_chunk;

    if (last_expected) begin
      row_ends.push_back(edge_index);
      if (row_ends.size() > 8)
        void'(row_ends.pop_front());
      drained_rows += last_chunk;
      beat_in_row   = 0;
      block_index   = 0;
      row++;
      if (row == rows) begin
        state       = MODEL_DRAIN;
        drain_edges = 0;
        passes_done++;
      end
    end else begin
      beat_in_row++;
    end
  endtask

  // Decision for the next edge, from the state after this one
  task automatic model_decide();
    bit opens_last_block;
    bit opens_restored_row;

    expect_b_ready = (state == MODEL_IDLE);
    expect_a_ready = 1'b0;
    if (state == MODEL_PASS) begin
      opens_last_block   = last_chunk && (block_index == blocks - 1);
      opens_restored_row = !first_chunk && !last_chunk && (beat_in_row == 0);
      if (beats_left > 0)
        expect_a_ready = 1'b1;
      else if (opens_last_block && credit_short())
        hold_credit++;
      else if (opens_restored_row && row_end_at(edge_index + 1 - 7))
        hold_collision++;
      else
        expect_a_ready = 1'b1;
    end
  endtask

  // ====================================================================
  // Checks at each edge
  // ====================================================================

  bit accepted;
  bit checking;

  always @(posedge clk) begin
    edge_index++;

    if (checking) begin
      if (a_ready && b_ready)
        fail("a_ready and b_ready both 1");
      if (a_ready !== (expect_a_ready & reset_n))
        fail($sformatf("a_ready %b, expected %b", a_ready, expect_a_ready & reset_n));
      if (b_ready !== (expect_b_ready & reset_n))
        fail($sformatf("b_ready %b, expected %b", b_ready, expect_b_ready & reset_n));
      if (error_code3 !== expect_code3 || error_change !== expect_change || error_cut !== expect_cut)
        fail("error pulses");
      if (row_drained !== expect_drained)
        fail("row_drained");
      if (pass_active !== (state == MODEL_START || state == MODEL_PASS || state == MODEL_DRAIN))
        fail("pass_active");
      if (load_open !== (state == MODEL_IDLE))
        fail("load_open");
    end

    accepted      = a_valid && a_ready;
    expect_code3  = 1'b0;
    expect_change = 1'b0;
    expect_cut    = 1'b0;
    expect_drained = 1'b0;

    if (!reset_n) begin
      model_reset();
      checking = 1'b1;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        credits[tile] += entry_freed[tile];
      end
      case (state)
        MODEL_RESET: begin
          release_edges++;
          if (release_edges == 3)
            state = MODEL_IDLE;
        end
        MODEL_IDLE: begin
          if (a_valid) begin
            state        = MODEL_START;
            blocks       = (shape_blocks == 0) ? 256 : int'(shape_blocks);
            rows         = (shape_rows == 0) ? 128 : int'(shape_rows);
            first_chunk  = shape_first;
            last_chunk   = shape_last;
            beat_in_row  = 0;
            block_index  = 0;
            beats_left   = 0;
            row          = 0;
          end
        end
        MODEL_START: begin
          if (!load_busy)
            state = MODEL_PASS;
        end
        MODEL_PASS: begin
          if (accepted)
            model_beat(int'(a_format));
        end
        MODEL_DRAIN: begin
          drain_edges++;
          if (drain_edges == 11)
            state = MODEL_IDLE;
        end
        default: begin
          fail("model state");
        end
      endcase
      if (accepted && state != MODEL_PASS && state != MODEL_DRAIN)
        fail("beat accepted outside a pass");
    end

    model_decide();
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  int  valid_percent;
  int  error_percent;
  int  free_percent;
  int  busy_cycles;
  int  intended_blocks;
  int  intended_rows;
  bit  intended_first;
  bit  intended_last;

  // Format of the next beat: mostly a proper block, sometimes a fault
  function automatic logic [1:0] next_format();
    int draw;
    draw = $urandom_range(99);
    if (beats_left != 0 && state == MODEL_PASS) begin
      if (draw < error_percent)
        return 2'($urandom_range(3));
      return 2'(block_format);
    end
    if (draw < error_percent)
      return FORMAT_RESERVED;
    return 2'($urandom_range(2));
  endfunction

  task automatic drive_cycle();
    @(posedge clk);
    #0.2;

    // Hold an offered beat until it is taken
    if (!(a_valid && !accepted)) begin
      a_valid  = ($urandom_range(99) < valid_percent);
      a_format = next_format();
    end

    // Words in flight of the B path
    if (state == MODEL_IDLE)
      busy_cycles = $urandom_range(5);
    else if (busy_cycles > 0)
      busy_cycles--;
    load_busy = (busy_cycles > 0);

    // Entries drain some edges after the row end
    for (int tile = 0; tile < TILES; tile++) begin
      entry_freed[tile] = 1'b0;
      if (reservations[tile].size() > 0 && state != MODEL_RESET) begin
        if (edge_index > reservations[tile][0] + 14 && $urandom_range(99) < free_percent) begin
          entry_freed[tile] = 1'b1;
          void'(reservations[tile].pop_front());
        end
      end
    end

    // A shape written during a pass counts only at the next one
    if (state == MODEL_IDLE || state == MODEL_RESET) begin
      shape_blocks = 8'(intended_blocks);
      shape_rows   = 7'(intended_rows);
      shape_first  = intended_first;
      shape_last   = intended_last;
    end else if ($urandom_range(99) < 5) begin
      shape_blocks = 8'($urandom_range(1, 5));
      shape_rows   = 7'($urandom_range(1, 6));
      shape_first  = 1'($urandom_range(1));
      shape_last   = 1'($urandom_range(1));
    end
  endtask

  task automatic run_passes(input int count, input int blocks_value, input int rows_value,
                            input bit first_value, input bit last_value);
    int target;
    target          = passes_done + count;
    intended_blocks = blocks_value;
    intended_rows   = rows_value;
    intended_first  = first_value;
    intended_last   = last_value;
    while (passes_done < target)
      drive_cycle();
    while (state != MODEL_IDLE)
      drive_cycle();
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge clk);
    #0.2;
    reset_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    #0.2;
    reset_n = 1'b1;
  endtask

  initial begin
    reset_n       = 1'b0;
    a_valid       = 1'b0;
    a_format      = 2'd0;
    load_busy     = 1'b0;
    entry_freed   = '0;
    shape_blocks  = 8'd2;
    shape_rows    = 7'd2;
    shape_first   = 1'b1;
    shape_last    = 1'b1;
    valid_percent = 100;
    error_percent = 0;
    free_percent  = 30;
    busy_cycles   = 0;
    intended_blocks = 2;
    intended_rows   = 2;
    intended_first  = 1'b1;
    intended_last   = 1'b1;
    edge_index    = 0;
    checking      = 1'b0;
    errors        = 0;

    repeat (4)
      @(posedge clk);
    #0.2;
    reset_n = 1'b1;

    // Back-to-back drained rows of one beat: collector credits bind
    valid_percent = 100;
    free_percent  = 20;
    run_passes(3, 1, 20, 1'b1, 1'b1);

    // Restored and saved rows of one beat: save collision binds
    run_passes(3, 1, 30, 1'b0, 1'b0);
    run_passes(2, 2, 20, 1'b0, 1'b0);

    // Rows cut at 256 beats
    run_passes(1, 70, 2, 1'b1, 1'b0);
    run_passes(1, 0, 1, 1'b0, 1'b1);

    // Faulty formats and gaps
    error_percent = 10;
    valid_percent = 70;
    run_passes(4, 3, 4, 1'b1, 1'b1);

    // Reset in mid-pass, then a beat at once
    valid_percent   = 100;
    intended_blocks = 4;
    intended_rows   = 8;
    repeat (40)
      drive_cycle();
    apply_reset(3);
    run_passes(2, 2, 3, 1'b0, 1'b1);

    // Random shapes
    while (passes_done < PASSES) begin
      valid_percent = $urandom_range(40, 100);
      error_percent = $urandom_range(0, 5);
      free_percent  = $urandom_range(5, 60);
      run_passes(1, $urandom_range(1, 6), $urandom_range(1, 6), 1'($urandom_range(1)), 1'($urandom_range(1)));
    end

    if (hold_credit == 0 || hold_collision == 0 || cut_beats == 0 || code3_beats == 0 || change_beats == 0)
      fail($sformatf("case not reached: credit %0d collision %0d cut %0d code3 %0d change %0d",
                     hold_credit, hold_collision, cut_beats, code3_beats, change_beats));

    $display("passes %0d beats %0d drained rows %0d holds: credit %0d collision %0d; cut %0d code3 %0d change %0d",
             passes_done, beats_done, drained_rows, hold_credit, hold_collision, cut_beats, code3_beats, change_beats);
    if (errors == 0)
      $display("PASS dpc_sequencer_tb");
    else
      $fatal(1, "FAIL dpc_sequencer_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG * 1ns);
    $fatal(1, "FAIL dpc_sequencer_tb: watchdog");
  end

endmodule
