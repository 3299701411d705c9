// ----------------------------------------------------------------------
// dpc_tile_product_tb.sv    unit testbench of the column product path
// ----------------------------------------------------------------------

module dpc_tile_product_tb;

  import dpc_tile_reference_pkg::*;

  localparam int TERM_BITS = 19;
  localparam int BEATS     = 20000;

  logic                 clk;
  logic [63:0]          beat_data;
  logic [1:0]           beat_format;
  logic [63:0]          b_data;
  logic [TERM_BITS-1:0] term;

  dpc_tile_product #(
    .TERM_BITS (TERM_BITS)
  ) dut (
    .clk         (clk),
    .beat_data   (beat_data),
    .beat_format (beat_format),
    .b_data      (b_data),
    .term        (term)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  // Elements drawn towards the ends of their range, where signs and
  // carries are hardest
  function automatic logic [63:0] draw_word(input logic [1:0] format);
    logic [63:0] word;
    logic [63:0] mask;
    logic [63:0] value;
    int          size;
    int          choice;
    size   = 8 >> format;
    word   = {$urandom, $urandom};
    choice = $urandom_range(0, 5);
    for (int index = 0; index < 64 / size; index++) begin
      mask  = ((64'd1 << size) - 1) << (size * index);
      value = word;
      if (choice == 0) begin
        value = (64'd1 << (size - 1)) << (size * index);
      end
      if (choice == 1) begin
        value = ((64'd1 << (size - 1)) - 1) << (size * index);
      end
      word = (word & ~mask) | (value & mask);
    end
    return word;
  endfunction

  logic [63:0] a_list      [BEATS];
  logic [63:0] b_list      [BEATS];
  logic [1:0]  format_list [BEATS];
  int          checked;
  int          failed;

  // A word is taken at edge 2, its B word arrives one cycle later as a
  // memory read gives it, and the term stands after edge 4.
  initial begin
    int seed;
    int expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    checked = 0;
    failed  = 0;

    // Directed extremes, then random beats
    for (int beat = 0; beat < BEATS; beat++) begin
      format_list[beat] = 2'($urandom_range(0, 2));
      a_list[beat]      = draw_word(format_list[beat]);
      b_list[beat]      = draw_word(format_list[beat]);
      if (beat < 3) begin
        format_list[beat] = 2'(beat);
        a_list[beat]      = {8{8'h80}};
        b_list[beat]      = {8{8'h80}};
      end else if (beat < 6) begin
        format_list[beat] = 2'(beat - 3);
        a_list[beat]      = {8{8'h80}};
        b_list[beat]      = {8{8'h7F}};
      end
    end

    for (int step = 0; step < BEATS + 3; step++) begin
      @(negedge clk);
      if (step < BEATS) begin
        beat_data   = a_list[step];
        beat_format = format_list[step];
      end
      if (step >= 1 && step <= BEATS) begin
        b_data = b_list[step-1];
      end
      if (step >= 3) begin
        expected = product_term(a_list[step-3], b_list[step-3], format_list[step-3]);
        if (term !== TERM_BITS'(expected)) begin
          failed = failed + 1;
          if (failed < 10) begin
            $display("MISMATCH beat %0d format %0d: term %0d, expected %0d", step - 3, format_list[step-3], $signed(term), expected);
          end
        end
        checked = checked + 1;
      end
    end

    $display("product: %0d passed, %0d failed", checked - failed, failed);
    if (failed == 0 && checked == BEATS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of %0d beats failed", failed, checked);
    end
    $finish;
  end

endmodule
