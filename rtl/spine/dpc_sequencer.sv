// ----------------------------------------------------------------------
// dpc_sequencer.sv    pass state machine and A admission
// ----------------------------------------------------------------------

module dpc_sequencer
  import dpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   port_reset_n,

  // A port
  input  logic                   a_valid,
  input  logic [1:0]             a_format,
  output logic                   a_ready,
  output logic                   a_admit,

  // B port
  output logic                   b_ready,
  output logic                   b_admit,
  input  logic                   load_busy,

  // Beat control
  output logic [7:0]             beat_word,
  output logic [7:0]             beat_block,
  output logic [6:0]             beat_row,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic                   beat_cut,
  output logic                   beat_error,
  output logic                   chunk_first,
  output logic                   chunk_last,

  // Shape
  input  logic [7:0]             shape_blocks,
  input  logic [6:0]             shape_rows,
  input  logic                   shape_first,
  input  logic                   shape_last,

  // Collector
  input  logic [TILES-1:0]       entry_freed,
  output logic                   row_drained,

  // Error and status
  output logic                   error_code3,
  output logic                   error_change,
  output logic                   error_cut,
  output logic                   pass_active,
  output logic                   load_open
);

  typedef enum logic [2:0] {
    STATE_RESET = 3'd0,
    STATE_IDLE  = 3'd1,
    STATE_START = 3'd2,
    STATE_PASS  = 3'd3,
    STATE_DRAIN = 3'd4
  } state_t;

  // West, pair and tile reset stages
  localparam int RESET_STAGES   = 3;

  // Last beat to the save write
  localparam int DRAIN_EDGES    = 11;

  // Save write at z+11 against restore read at a+4
  localparam int HISTORY_DEPTH  = 6;

  // ====================================================================
  // Registers
  // ====================================================================

  state_t                        state;
  logic [1:0]                    release_count;
  logic [3:0]                    drain_count;
  logic                          a_ready_register;
  logic                          b_ready_register;
  logic                          a_window;

  logic [7:0]                    blocks_last_index;
  logic [6:0]                    rows_last_index;
  logic                          pass_first;
  logic                          pass_last;

  logic [1:0]                    beats_left;
  logic [1:0]                    block_format;
  logic [7:0]                    word;
  logic                          word_cut;
  logic [7:0]                    block;
  logic                          block_is_last;
  logic [6:0]                    row;
  logic                          row_is_last;
  logic                          row_start;
  logic [HISTORY_DEPTH-1:0]      row_end_history;
  logic [TILES-1:0][1:0]         credits;

  // ====================================================================
  // Next values
  // ====================================================================

  state_t                        state_next;
  logic                          pass_begin;
  logic                          block_open;
  logic [1:0]                    block_beats_after;
  logic                          block_end;
  logic                          row_end;
  logic                          pass_end;
  logic                          format_error;
  logic                          reserve;
  logic                          block_after_is_last;
  logic                          row_after_is_last;

  logic [1:0]                    beats_left_next;
  logic [1:0]                    block_format_next;
  logic [7:0]                    word_next;
  logic                          word_cut_next;
  logic [7:0]                    block_next;
  logic                          block_is_last_next;
  logic [6:0]                    row_next;
  logic                          row_is_last_next;
  logic                          row_start_next;
  logic [TILES-1:0][1:0]         credits_next;
  logic                          accept;

  // The readies fall with the asynchronous assertion of the reset.
  // port_reset_n comes from a synchronizer of its own that drives
  // nothing else, so this gate stays next to the pins.
  assign a_ready     = a_ready_register & port_reset_n;
  assign b_ready     = b_ready_register & port_reset_n;

  // Copies of the ready registers serve inside, so that the pins see a
  // register with no other load. The reset clears what they enable.
  assign accept      = a_valid & a_window;

  // Block framing
  assign block_open  = (beats_left == 2'd0);

  always_comb begin
    if (!block_open)
      block_beats_after = beats_left - 2'd1;
    else if (a_format[1])
      block_beats_after = 2'd0;
    else if (a_format[0])
      block_beats_after = 2'd1;
    else
      block_beats_after = 2'd3;
  end

  assign block_end     = (block_beats_after == 2'd0);
  assign row_end       = block_is_last & block_end;
  assign pass_end      = row_end & row_is_last;
  assign format_error  = block_open ? (a_format == FORMAT_RESERVED) : (a_format != block_format);
  assign reserve       = accept & block_open & block_is_last & pass_last;

  assign block_after_is_last = (block + 8'd1 == blocks_last_index);
  assign row_after_is_last   = (row + 7'd1 == rows_last_index);

  // Beat control
  assign beat_word   = word;
  assign beat_block  = block;
  assign beat_row    = row;
  assign beat_first  = row_start;
  assign beat_last   = row_end;
  assign beat_cut    = word_cut;
  assign beat_error  = format_error;
  assign chunk_first = pass_first;
  assign chunk_last  = pass_last;

  // Pass state
  assign pass_begin  = (state == STATE_IDLE) & a_valid;

  always_comb begin
    state_next = state;
    case (state)
      STATE_RESET: begin
        if (release_count == 2'(RESET_STAGES - 1))
          state_next = STATE_IDLE;
      end
      STATE_IDLE: begin
        if (a_valid)
          state_next = STATE_START;
      end
      STATE_START: begin
        if (!load_busy)
          state_next = STATE_PASS;
      end
      STATE_PASS: begin
        if (accept & pass_end)
          state_next = STATE_DRAIN;
      end
      STATE_DRAIN: begin
        if (drain_count == 4'(DRAIN_EDGES - 1))
          state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_RESET;
      end
    endcase
  end

  // Row and block counters
  always_comb begin
    beats_left_next    = beats_left;
    block_format_next  = block_format;
    word_next          = word;
    word_cut_next      = word_cut;
    block_next         = block;
    block_is_last_next = block_is_last;
    row_next           = row;
    row_is_last_next   = row_is_last;
    row_start_next     = row_start;

    if (pass_begin) begin
      beats_left_next    = 2'd0;
      word_next          = 8'd0;
      word_cut_next      = 1'b0;
      block_next         = 8'd0;
      block_is_last_next = (shape_blocks == 8'd1);
      row_next           = 7'd0;
      row_is_last_next   = (shape_rows == 7'd1);
      row_start_next     = 1'b1;
    end else if (accept) begin
      beats_left_next = block_beats_after;
      if (block_open)
        block_format_next = a_format;

      if (row_end) begin
        word_next          = 8'd0;
        word_cut_next      = 1'b0;
        block_next         = 8'd0;
        block_is_last_next = (blocks_last_index == 8'd0);
        row_next           = row + 7'd1;
        row_is_last_next   = row_after_is_last;
        row_start_next     = 1'b1;
      end else begin
        word_next          = word + 8'd1;
        word_cut_next      = word_cut | (word == 8'hFF);
        row_start_next     = 1'b0;
        if (block_end) begin
          block_next         = block + 8'd1;
          block_is_last_next = block_after_is_last;
        end
      end
    end
  end

  // Collector credits
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      credits_next[tile] = credits[tile] - {1'b0, reserve} + {1'b0, entry_freed[tile]};
    end
  end

  // ====================================================================
  // Admission
  // ====================================================================

  // a_valid and a_format only choose among decisions taken from
  // registers, which keeps the paths from the pins short. A beat inside
  // a block always keeps a_ready.
  logic                          restore_chunk;
  logic                          save_collision;
  logic                          pass_hold;
  logic [TILES-1:0]              credit_hold;
  logic                          decision_hold;
  logic                          reserve_at_end;
  logic                          block_is_last_after;
  logic [TILES-1:0][1:0]         credits_after;
  logic [TILES-1:0]              credit_after;
  logic                          decision_end;
  logic                          a_ready_next;

  assign restore_chunk  = ~pass_first & ~pass_last;
  assign save_collision = row_end_history[HISTORY_DEPTH-1];

  // No beat at this edge
  assign pass_hold = (state == STATE_PASS) | ((state == STATE_START) & ~load_busy);

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      credit_hold[tile] = (credits[tile] != 2'd0) | entry_freed[tile];
    end
  end

  assign decision_hold = pass_hold
                       & ((beats_left != 2'd0)
                          | ((~(pass_last & block_is_last) | (&credit_hold))
                             & (~(restore_chunk & row_start) | ~save_collision)));

  // Beat that ends its block
  assign reserve_at_end      = block_open & block_is_last & pass_last;
  assign block_is_last_after = block_is_last ? (blocks_last_index == 8'd0) : block_after_is_last;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      credits_after[tile] = credits[tile] - {1'b0, reserve_at_end} + {1'b0, entry_freed[tile]};
      credit_after[tile]  = (credits_after[tile] != 2'd0);
    end
  end

  assign decision_end = ~(block_is_last & row_is_last)
                      & (~(pass_last & block_is_last_after) | (&credit_after))
                      & (~(restore_chunk & block_is_last) | ~save_collision);

  assign a_ready_next = accept ? (~block_end | decision_end) : decision_hold;

  // ====================================================================
  // State
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= STATE_RESET;
      release_count    <= 2'd0;
      drain_count      <= 4'd0;
      a_ready_register <= 1'b0;
      b_ready_register <= 1'b0;
      a_window         <= 1'b0;
      a_admit          <= 1'b0;
      b_admit          <= 1'b0;
      pass_first       <= 1'b1;
      pass_last        <= 1'b1;
      beats_left       <= 2'd0;
      row_start        <= 1'b1;
      row_end_history  <= '0;
      error_code3      <= 1'b0;
      error_change     <= 1'b0;
      error_cut        <= 1'b0;
      row_drained      <= 1'b0;
      for (int tile = 0; tile < TILES; tile++) begin
        credits[tile] <= 2'd2;
      end
    end else begin
      state            <= state_next;
      a_ready_register <= a_ready_next;
      b_ready_register <= (state_next == STATE_IDLE);
      a_window         <= a_ready_next;
      a_admit          <= a_ready_next;
      b_admit          <= (state_next == STATE_IDLE);
      beats_left       <= beats_left_next;
      row_start        <= row_start_next;
      row_end_history  <= {row_end_history[HISTORY_DEPTH-2:0], accept & row_end};
      credits          <= credits_next;
      error_code3      <= accept & block_open & (a_format == FORMAT_RESERVED);
      error_change     <= accept & ~block_open & (a_format != block_format);
      error_cut        <= accept & word_cut;
      row_drained      <= accept & row_end & pass_last;

      if (state == STATE_RESET)
        release_count <= release_count + 2'd1;

      if (state == STATE_DRAIN)
        drain_count <= drain_count + 4'd1;
      else
        drain_count <= 4'd0;

      if (pass_begin) begin
        pass_first <= shape_first;
        pass_last  <= shape_last;
      end
    end
  end

  // Shape and counters
  always_ff @(posedge clk) begin
    if (pass_begin) begin
      blocks_last_index <= shape_blocks - 8'd1;
      rows_last_index   <= shape_rows - 7'd1;
    end
    block_format  <= block_format_next;
    word          <= word_next;
    word_cut      <= word_cut_next;
    block         <= block_next;
    block_is_last <= block_is_last_next;
    row           <= row_next;
    row_is_last   <= row_is_last_next;
  end

  // Status
  assign pass_active = (state == STATE_START) | (state == STATE_PASS) | (state == STATE_DRAIN);
  assign load_open   = (state == STATE_IDLE);

  // ====================================================================
  // Assertions
  // ====================================================================

  // Written with === so that unknown values before reset pass
  ready_exclusive: assert property (@(posedge clk)
    !(a_ready === 1'b1 && b_ready === 1'b1));

  block_whole: assert property (@(posedge clk)
    !(reset_n === 1'b1 && state === STATE_PASS && beats_left !== 2'd0 && a_ready !== 1'b1));

endmodule
