// ----------------------------------------------------------------------
// dpc_tile_control.sv    tile control slice and beat pipeline
// ----------------------------------------------------------------------

module dpc_tile_control
  import dpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Beat at edge 1
  input  logic               beat_valid,
  input  logic [7:0]         beat_scale,
  input  logic [7:0]         beat_word,
  input  logic [7:0]         beat_block,
  input  logic [6:0]         beat_row,
  input  logic               beat_first,
  input  logic               beat_last,
  input  logic               beat_cut,
  input  logic               beat_error,
  input  logic               chunk_first,
  input  logic               chunk_last,

  // B load
  input  logic               load_valid,
  input  logic [1:0]         load_target,
  input  logic [7:0]         load_word,
  input  logic [63:0]        load_data,

  // B and scale memory ports
  output logic [COLUMNS-1:0] b_enable,
  output logic [COLUMNS-1:0] b_write,
  output logic [7:0]         b_address,
  output logic [63:0]        b_write_data,
  output logic               scale_enable,
  output logic               scale_write,
  output logic [7:0]         scale_address,

  // Partial-sum memory port
  output logic               psum_enable,
  output logic               psum_write,
  output logic [6:0]         psum_address,

  // Column controls
  output logic [COLUMNS-1:0] column_enable,
  output logic [7:0]         scale_a,
  output logic               beat_fault,
  output logic [COLUMNS-1:0] valid_4,
  output logic [COLUMNS-1:0] first_4,
  output logic [COLUMNS-1:0] cut_4,
  output logic [COLUMNS-1:0] chunk_first_4,
  output logic               result_load,

  // Row ends
  output logic               result_valid,
  output logic [6:0]         result_row
);

  localparam logic [1:0] TARGET_SCALE = 2'd3;

  // ====================================================================
  // Reset register
  // ====================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ====================================================================
  // B load registers
  // ====================================================================

  logic       load_pending;
  logic [1:0] load_target_q;
  logic [7:0] load_word_q;

  always_ff @(posedge clk) begin
    load_target_q <= load_target;
    load_word_q   <= load_word;
    b_write_data  <= load_data;
    if (!reset_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_valid;
    end
  end

  // ====================================================================
  // B and scale memory ports, sampled at edge 2 for a beat
  // ====================================================================

  logic beat_read;

  assign beat_read = beat_valid & ~beat_cut;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_b_port
    assign b_write[column]  = load_pending & (load_target_q == 2'(column));
    assign b_enable[column] = b_write[column] | beat_read;
  end

  assign b_address     = load_pending ? load_word_q : beat_word;
  assign scale_write   = load_pending & (load_target_q == TARGET_SCALE);
  assign scale_enable  = scale_write | beat_read;
  assign scale_address = load_pending ? load_word_q : beat_block;

  // ====================================================================
  // Beat pipeline, edges 2 to 5
  // ====================================================================

  logic       valid_2;
  logic       first_2;
  logic       last_2;
  logic       cut_2;
  logic [6:0] row_2;
  logic       chunk_first_2;
  logic       chunk_last_2;

  logic       valid_3;
  logic       first_3;
  logic       last_3;
  logic       cut_3;
  logic [6:0] row_3;
  logic       chunk_first_3;
  logic       chunk_last_3;

  // The edge 4 controls of the columns (valid_4, first_4, cut_4 and
  // chunk_first_4) are registered once for each column, which keeps
  // their fanout inside the column. The slice keeps its own valid.
  logic       beat_valid_4;
  logic       last_4;
  logic [6:0] row_4;
  logic       chunk_last_4;

  logic       valid_5;

  always_ff @(posedge clk) begin
    first_2       <= beat_first;
    last_2        <= beat_last;
    cut_2         <= beat_cut;
    row_2         <= beat_row;
    chunk_first_2 <= chunk_first;
    chunk_last_2  <= chunk_last;
    scale_a       <= beat_scale;
    beat_fault    <= beat_error | beat_cut;

    first_3       <= first_2;
    last_3        <= last_2;
    cut_3         <= cut_2;
    row_3         <= row_2;
    chunk_first_3 <= chunk_first_2;
    chunk_last_3  <= chunk_last_2;

    first_4       <= {COLUMNS{first_3}};
    last_4        <= last_3;
    cut_4         <= {COLUMNS{cut_3}};
    row_4         <= row_3;
    chunk_first_4 <= {COLUMNS{chunk_first_3}};
    chunk_last_4  <= chunk_last_3;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_2      <= 1'b0;
      valid_3      <= 1'b0;
      beat_valid_4 <= 1'b0;
      valid_4      <= '0;
      valid_5      <= 1'b0;
    end else begin
      valid_2      <= beat_valid;
      valid_3      <= valid_2;
      beat_valid_4 <= valid_3;
      valid_4      <= {COLUMNS{valid_3}};
      valid_5      <= beat_valid_4;
    end
  end

  // ====================================================================
  // Row-end pipeline, edges 5 to 10
  // ====================================================================

  logic [9:5] finish;
  logic [6:0] finish_row [5:9];
  logic [9:5] finish_last;
  logic       save_valid;

  always_ff @(posedge clk) begin
    finish_row[5]  <= row_4;
    finish_last[5] <= chunk_last_4;
    for (int edge_index = 6; edge_index <= 9; edge_index++) begin
      finish_row[edge_index]  <= finish_row[edge_index-1];
      finish_last[edge_index] <= finish_last[edge_index-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish       <= '0;
      result_valid <= 1'b0;
      save_valid   <= 1'b0;
      result_row   <= '0;
    end else begin
      finish       <= {finish[8:5], beat_valid_4 & last_4};
      result_valid <= finish[9] & finish_last[9];
      save_valid   <= finish[9] & ~finish_last[9];
      if (finish[9]) begin
        result_row <= finish_row[9];
      end
    end
  end

  assign result_load = finish[9] & finish_last[9];

  // ====================================================================
  // Partial-sum memory: restore read at edge 4, save write at edge 11
  // ====================================================================

  logic restore_read;

  assign restore_read = valid_3 & first_3 & ~chunk_first_3;
  assign psum_enable  = restore_read | save_valid;
  assign psum_write   = save_valid;
  assign psum_address = save_valid ? result_row : row_3;

  // ====================================================================
  // Column clock enables
  // ====================================================================

  // A column clocks while a beat is anywhere between the pins and the
  // accumulator, or a row end is anywhere in the drain.
  logic in_flight;

  assign in_flight     = beat_valid | valid_2 | valid_3 | beat_valid_4 | valid_5 | (|finish[9:6]);
  assign column_enable = {COLUMNS{in_flight}};

  // ====================================================================
  // Memory port hazards
  // ====================================================================

  logic memory_write;

  assign memory_write = |b_write | scale_write;

`ifndef SYNTHESIS
  // A two-state simulation starts in an arbitrary state, so the checks
  // below hold only once the reset has been seen low at a clock edge.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (reset_n === 1'b0)
      reset_seen <= 1'b1;

  // The sequencer never issues a beat while a B word is being written
  beat_load_apart : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(memory_write && beat_read));

  // Admission never lets a restore read meet a save write
  save_restore_apart : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(save_valid && restore_read));
`endif

endmodule
