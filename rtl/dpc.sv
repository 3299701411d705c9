// ----------------------------------------------------------------------
// dpc.sv    cluster top with eight tiles and the spine
// ----------------------------------------------------------------------

module dpc
  import dpc_pkg::*;
(
  // Clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  // A in
  input  logic                     a_valid,
  input  logic [63:0]              a_data,
  input  logic [7:0]               a_scale,
  input  logic [1:0]               a_format,
  output logic                     a_ready,

  // B load
  input  logic                     b_valid,
  input  logic [63:0]              b_data,
  input  logic [12:0]              b_addr,
  output logic                     b_ready,

  // Results out
  output logic                     res_valid,
  output logic [31:0]              res_data,
  output logic [11:0]              res_tag,
  input  logic                     res_ready,

  // Register ring
  input  logic                     ring_in_valid,
  input  logic [47:0]              ring_in_data,
  input  logic [8:0]               ring_id,
  output logic                     ring_out_valid,
  output logic [47:0]              ring_out_data,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int PAIRS       = TILES / 2;
  localparam int TILE_SCAN   = TILES * TILE_CHAINS;

  // ====================================================================
  // Resets
  // ====================================================================

  logic                              core_reset_n;
  logic                              port_reset_n;
  logic                              ring_reset_n;
  logic                              ring_core_reset_n;
  logic [PAIRS-1:0]                  pair_reset_n;

  dpc_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  // Own synchronizer for the ready gates and the result valid
  dpc_reset_sync u_port_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset_n       (port_reset_n)
  );

  dpc_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .test_mode     (test_mode),
    .reset_n       (ring_reset_n)
  );

  // Copy of the core reset in the ring domain, so that the ring stop
  // refuses from the fall of rst_n without waiting for core_held
  dpc_reset_sync u_ring_core_reset_sync (
    .clk           (ring_clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset_n       (ring_core_reset_n)
  );

  dpc_reset_distribution u_reset_distribution (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .pair_reset_n (pair_reset_n)
  );

  // ====================================================================
  // Sequencer
  // ====================================================================

  logic                              a_admit;
  logic                              b_admit;
  logic                              load_busy;
  logic [7:0]                        beat_word;
  logic [7:0]                        beat_block;
  logic [6:0]                        beat_row;
  logic                              beat_first;
  logic                              beat_last;
  logic                              beat_cut;
  logic                              beat_error;
  logic                              chunk_first;
  logic                              chunk_last;
  logic [7:0]                        shape_blocks;
  logic [6:0]                        shape_rows;
  logic                              shape_first;
  logic                              shape_last;
  logic [TILES-1:0]                  entry_freed;
  logic                              row_drained;
  logic                              error_code3;
  logic                              error_change;
  logic                              error_cut;
  logic                              pass_active;
  logic                              load_open;

  dpc_sequencer u_sequencer (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .port_reset_n (port_reset_n),
    .a_valid      (a_valid),
    .a_format     (a_format),
    .a_ready      (a_ready),
    .a_admit      (a_admit),
    .b_ready      (b_ready),
    .b_admit      (b_admit),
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
  // A broadcast
  // ====================================================================

  logic [PAIRS-1:0]                  pair_valid;
  logic [PAIRS-1:0][63:0]            pair_data;
  logic [PAIRS-1:0][7:0]             pair_scale;
  logic [PAIRS-1:0][1:0]             pair_format;
  logic [PAIRS-1:0][7:0]             pair_word;
  logic [PAIRS-1:0][7:0]             pair_block;
  logic [PAIRS-1:0][6:0]             pair_row;
  logic [PAIRS-1:0]                  pair_first;
  logic [PAIRS-1:0]                  pair_last;
  logic [PAIRS-1:0]                  pair_cut;
  logic [PAIRS-1:0]                  pair_error;
  logic [PAIRS-1:0]                  pair_chunk_first;
  logic [PAIRS-1:0]                  pair_chunk_last;

  dpc_a_broadcast u_a_broadcast (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .a_valid          (a_valid),
    .a_admit          (a_admit),
    .a_data           (a_data),
    .a_scale          (a_scale),
    .a_format         (a_format),
    .beat_word        (beat_word),
    .beat_block       (beat_block),
    .beat_row         (beat_row),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_cut         (beat_cut),
    .beat_error       (beat_error),
    .chunk_first      (chunk_first),
    .chunk_last       (chunk_last),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_scale       (pair_scale),
    .pair_format      (pair_format),
    .pair_word        (pair_word),
    .pair_block       (pair_block),
    .pair_row         (pair_row),
    .pair_first       (pair_first),
    .pair_last        (pair_last),
    .pair_cut         (pair_cut),
    .pair_error       (pair_error),
    .pair_chunk_first (pair_chunk_first),
    .pair_chunk_last  (pair_chunk_last)
  );

  // ====================================================================
  // B load
  // ====================================================================

  logic [TILES-1:0]                  load_valid;
  logic [PAIRS-1:0][1:0]             load_pair_target;
  logic [PAIRS-1:0][7:0]             load_pair_word;
  logic [PAIRS-1:0][63:0]            load_pair_data;

  dpc_b_load u_b_load (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .b_valid     (b_valid),
    .b_data      (b_data),
    .b_addr      (b_addr),
    .b_admit     (b_admit),
    .load_valid  (load_valid),
    .pair_target (load_pair_target),
    .pair_word   (load_pair_word),
    .pair_data   (load_pair_data),
    .load_busy   (load_busy)
  );

  // ====================================================================
  // Result collector
  // ====================================================================

  logic [TILES-1:0]                  result_valid;
  logic [TILES-1:0][6:0]             result_row;
  logic [TILES-1:0][32*COLUMNS-1:0]  result_data;
  logic                              result_waiting;

  dpc_collector u_collector (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .port_reset_n   (port_reset_n),
    .row_drained    (row_drained),
    .result_valid   (result_valid),
    .result_row     (result_row),
    .result_data    (result_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .res_ready      (res_ready),
    .entry_freed    (entry_freed),
    .result_waiting (result_waiting)
  );

  // ====================================================================
  // Registers and ring stop
  // ====================================================================

  logic                              ring_held;
  logic                              core_held;
  logic                              write_request;
  logic                              write_acknowledge;
  logic [4:0]                        write_register;
  logic [16:0]                       write_fields;
  logic                              mirror_request;
  logic                              mirror_acknowledge;
  logic [16:0]                       mirror_shape;
  logic [2:0]                        mirror_error;
  logic [2:0]                        mirror_status;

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
    .core_reset_n       (ring_core_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_id            (ring_id),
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
  // Spine scan chains
  // ====================================================================

  // The spine's chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:TILE_SCAN] = '0;

  // ====================================================================
  // Tiles
  // ====================================================================

  dpc_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (pair_reset_n[0]),
    .beat_valid   (pair_valid[0]),
    .beat_data    (pair_data[0]),
    .beat_scale   (pair_scale[0]),
    .beat_format  (pair_format[0]),
    .beat_word    (pair_word[0]),
    .beat_block   (pair_block[0]),
    .beat_row     (pair_row[0]),
    .beat_first   (pair_first[0]),
    .beat_last    (pair_last[0]),
    .beat_cut     (pair_cut[0]),
    .beat_error   (pair_error[0]),
    .chunk_first  (pair_chunk_first[0]),
    .chunk_last   (pair_chunk_last[0]),
    .load_valid   (load_valid[0]),
    .load_target  (load_pair_target[0]),
    .load_word    (load_pair_word[0]),
    .load_data    (load_pair_data[0]),
    .result_valid (result_valid[0]),
    .result_row   (result_row[0]),
    .result_data  (result_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  dpc_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (pair_reset_n[1]),
    .beat_valid   (pair_valid[1]),
    .beat_data    (pair_data[1]),
    .beat_scale   (pair_scale[1]),
    .beat_format  (pair_format[1]),
    .beat_word    (pair_word[1]),
    .beat_block   (pair_block[1]),
    .beat_row     (pair_row[1]),
    .beat_first   (pair_first[1]),
    .beat_last    (pair_last[1]),
    .beat_cut     (pair_cut[1]),
    .beat_error   (pair_error[1]),
    .chunk_first  (pair_chunk_first[1]),
    .chunk_last   (pair_chunk_last[1]),
    .load_valid   (load_valid[1]),
    .load_target  (load_pair_target[1]),
    .load_word    (load_pair_word[1]),
    .load_data    (load_pair_data[1]),
    .result_valid (result_valid[1]),
    .result_row   (result_row[1]),
    .result_data  (result_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  dpc_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (pair_reset_n[2]),
    .beat_valid   (pair_valid[2]),
    .beat_data    (pair_data[2]),
    .beat_scale   (pair_scale[2]),
    .beat_format  (pair_format[2]),
    .beat_word    (pair_word[2]),
    .beat_block   (pair_block[2]),
    .beat_row     (pair_row[2]),
    .beat_first   (pair_first[2]),
    .beat_last    (pair_last[2]),
    .beat_cut     (pair_cut[2]),
    .beat_error   (pair_error[2]),
    .chunk_first  (pair_chunk_first[2]),
    .chunk_last   (pair_chunk_last[2]),
    .load_valid   (load_valid[2]),
    .load_target  (load_pair_target[2]),
    .load_word    (load_pair_word[2]),
    .load_data    (load_pair_data[2]),
    .result_valid (result_valid[2]),
    .result_row   (result_row[2]),
    .result_data  (result_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  dpc_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (pair_reset_n[3]),
    .beat_valid   (pair_valid[3]),
    .beat_data    (pair_data[3]),
    .beat_scale   (pair_scale[3]),
    .beat_format  (pair_format[3]),
    .beat_word    (pair_word[3]),
    .beat_block   (pair_block[3]),
    .beat_row     (pair_row[3]),
    .beat_first   (pair_first[3]),
    .beat_last    (pair_last[3]),
    .beat_cut     (pair_cut[3]),
    .beat_error   (pair_error[3]),
    .chunk_first  (pair_chunk_first[3]),
    .chunk_last   (pair_chunk_last[3]),
    .load_valid   (load_valid[3]),
    .load_target  (load_pair_target[3]),
    .load_word    (load_pair_word[3]),
    .load_data    (load_pair_data[3]),
    .result_valid (result_valid[3]),
    .result_row   (result_row[3]),
    .result_data  (result_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  dpc_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (pair_reset_n[0]),
    .beat_valid   (pair_valid[0]),
    .beat_data    (pair_data[0]),
    .beat_scale   (pair_scale[0]),
    .beat_format  (pair_format[0]),
    .beat_word    (pair_word[0]),
    .beat_block   (pair_block[0]),
    .beat_row     (pair_row[0]),
    .beat_first   (pair_first[0]),
    .beat_last    (pair_last[0]),
    .beat_cut     (pair_cut[0]),
    .beat_error   (pair_error[0]),
    .chunk_first  (pair_chunk_first[0]),
    .chunk_last   (pair_chunk_last[0]),
    .load_valid   (load_valid[4]),
    .load_target  (load_pair_target[0]),
    .load_word    (load_pair_word[0]),
    .load_data    (load_pair_data[0]),
    .result_valid (result_valid[4]),
    .result_row   (result_row[4]),
    .result_data  (result_data[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  dpc_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (pair_reset_n[1]),
    .beat_valid   (pair_valid[1]),
    .beat_data    (pair_data[1]),
    .beat_scale   (pair_scale[1]),
    .beat_format  (pair_format[1]),
    .beat_word    (pair_word[1]),
    .beat_block   (pair_block[1]),
    .beat_row     (pair_row[1]),
    .beat_first   (pair_first[1]),
    .beat_last    (pair_last[1]),
    .beat_cut     (pair_cut[1]),
    .beat_error   (pair_error[1]),
    .chunk_first  (pair_chunk_first[1]),
    .chunk_last   (pair_chunk_last[1]),
    .load_valid   (load_valid[5]),
    .load_target  (load_pair_target[1]),
    .load_word    (load_pair_word[1]),
    .load_data    (load_pair_data[1]),
    .result_valid (result_valid[5]),
    .result_row   (result_row[5]),
    .result_data  (result_data[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  dpc_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (pair_reset_n[2]),
    .beat_valid   (pair_valid[2]),
    .beat_data    (pair_data[2]),
    .beat_scale   (pair_scale[2]),
    .beat_format  (pair_format[2]),
    .beat_word    (pair_word[2]),
    .beat_block   (pair_block[2]),
    .beat_row     (pair_row[2]),
    .beat_first   (pair_first[2]),
    .beat_last    (pair_last[2]),
    .beat_cut     (pair_cut[2]),
    .beat_error   (pair_error[2]),
    .chunk_first  (pair_chunk_first[2]),
    .chunk_last   (pair_chunk_last[2]),
    .load_valid   (load_valid[6]),
    .load_target  (load_pair_target[2]),
    .load_word    (load_pair_word[2]),
    .load_data    (load_pair_data[2]),
    .result_valid (result_valid[6]),
    .result_row   (result_row[6]),
    .result_data  (result_data[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  dpc_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (pair_reset_n[3]),
    .beat_valid   (pair_valid[3]),
    .beat_data    (pair_data[3]),
    .beat_scale   (pair_scale[3]),
    .beat_format  (pair_format[3]),
    .beat_word    (pair_word[3]),
    .beat_block   (pair_block[3]),
    .beat_row     (pair_row[3]),
    .beat_first   (pair_first[3]),
    .beat_last    (pair_last[3]),
    .beat_cut     (pair_cut[3]),
    .beat_error   (pair_error[3]),
    .chunk_first  (pair_chunk_first[3]),
    .chunk_last   (pair_chunk_last[3]),
    .load_valid   (load_valid[7]),
    .load_target  (load_pair_target[3]),
    .load_word    (load_pair_word[3]),
    .load_data    (load_pair_data[3]),
    .result_valid (result_valid[7]),
    .result_row   (result_row[7]),
    .result_data  (result_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

endmodule
