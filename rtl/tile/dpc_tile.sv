// ----------------------------------------------------------------------
// dpc_tile.sv    hardened tile of dot-product columns
// ----------------------------------------------------------------------

module dpc_tile
  import dpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Beat
  input  logic                  beat_valid,
  input  logic [63:0]           beat_data,
  input  logic [7:0]            beat_scale,
  input  logic [1:0]            beat_format,
  input  logic [7:0]            beat_word,
  input  logic [7:0]            beat_block,
  input  logic [6:0]            beat_row,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic                  beat_cut,
  input  logic                  beat_error,
  input  logic                  chunk_first,
  input  logic                  chunk_last,

  // B load
  input  logic                  load_valid,
  input  logic [1:0]            load_target,
  input  logic [7:0]            load_word,
  input  logic [63:0]           load_data,

  // Row ends
  output logic                  result_valid,
  output logic [6:0]            result_row,
  output logic [32*COLUMNS-1:0] result_data,

  // Test
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // ====================================================================
  // Control slice
  // ====================================================================

  logic [COLUMNS-1:0] b_enable;
  logic [COLUMNS-1:0] b_write;
  logic [7:0]         b_address;
  logic [63:0]        b_write_data;
  logic               scale_enable;
  logic               scale_write;
  logic [7:0]         scale_address;
  logic [31:0]        scale_data;
  logic               psum_enable;
  logic               psum_write;
  logic [6:0]         psum_address;
  logic [COLUMNS-1:0] column_enable;
  logic [7:0]         scale_a;
  logic               beat_fault;
  logic [COLUMNS-1:0] valid_4;
  logic [COLUMNS-1:0] first_4;
  logic [COLUMNS-1:0] cut_4;
  logic [COLUMNS-1:0] chunk_first_4;
  logic               result_load;

  dpc_tile_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_scale    (beat_scale),
    .beat_word     (beat_word),
    .beat_block    (beat_block),
    .beat_row      (beat_row),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_cut      (beat_cut),
    .beat_error    (beat_error),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .load_valid    (load_valid),
    .load_target   (load_target),
    .load_word     (load_word),
    .load_data     (load_data),
    .b_enable      (b_enable),
    .b_write       (b_write),
    .b_address     (b_address),
    .b_write_data  (b_write_data),
    .scale_enable  (scale_enable),
    .scale_write   (scale_write),
    .scale_address (scale_address),
    .psum_enable   (psum_enable),
    .psum_write    (psum_write),
    .psum_address  (psum_address),
    .column_enable (column_enable),
    .scale_a       (scale_a),
    .beat_fault    (beat_fault),
    .valid_4       (valid_4),
    .first_4       (first_4),
    .cut_4         (cut_4),
    .chunk_first_4 (chunk_first_4),
    .result_load   (result_load),
    .result_valid  (result_valid),
    .result_row    (result_row)
  );

  // ====================================================================
  // Scale memory, byte c for column c
  // ====================================================================

  dpc_mem_scale u_mem_scale (
    .clk        (clk),
    .enable     (scale_enable),
    .write      (scale_write),
    .address    (scale_address),
    .write_data (b_write_data[31:0]),
    .read_data  (scale_data)
  );

  // ====================================================================
  // Columns
  // ====================================================================

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic gated_clk;

    dpc_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (column_enable[column]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    dpc_tile_column u_column (
      .clk           (clk),
      .gated_clk     (gated_clk),
      .beat_data     (beat_data),
      .beat_format   (beat_format),
      .b_enable      (b_enable[column]),
      .b_write       (b_write[column]),
      .b_address     (b_address),
      .b_write_data  (b_write_data),
      .scale_a       (scale_a),
      .scale_b       (scale_data[8*column +: 8]),
      .beat_fault    (beat_fault),
      .valid_4       (valid_4[column]),
      .first_4       (first_4[column]),
      .cut_4         (cut_4[column]),
      .chunk_first_4 (chunk_first_4[column]),
      .psum_enable   (psum_enable),
      .psum_write    (psum_write),
      .psum_address  (psum_address),
      .result_load   (result_load),
      .result_data   (result_data[32*column +: 32])
    );
  end

  // ====================================================================
  // Scan
  // ====================================================================

  // Chains are stitched in layout, after synthesis.
  assign scan_out = '0;

endmodule
