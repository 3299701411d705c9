// ----------------------------------------------------------------------
// scan_shift_tb.sv    shifts patterns through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  // Bits compared at least, after a chain has filled
  localparam int  MARGIN      = 64;
  localparam real HALF_PERIOD = 5.0;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic                clk = 1'b0;
  logic                scan_en;
  logic                rst_n;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  always #(HALF_PERIOD) clk = ~clk;

`ifdef SCAN_TOP
  // Both clocks shift at 100 MHz, the ring chain on ring_clk
  logic test_mode;

  dpc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (clk),
    .ring_rst_n (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  dpc_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ====================================================================
  // Patterns and results
  // ====================================================================

  int unsigned seed = 1;
  int          longest;
  int          shifts;
  int          total_flops;
  int          failed;

  bit   pattern  [CHAINS][$];
  logic observed [CHAINS][$];

  // Shifts after which a chain's output follows a scan input, with the
  // given parity, over every later reading, or 0 where it never does
  function automatic int follow(int chain, int source, bit inverted);
    for (int delay = 1; delay + MARGIN / 2 <= shifts; delay++) begin
      bit every = 1'b1;
      for (int shift = delay; shift <= shifts && every; shift++) begin
        every = observed[chain][shift] === (pattern[source][shift - delay] ^ inverted);
      end
      if (every) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // The scan input and the shift count that a failing chain answers to
  task automatic diagnose(int chain);
    int found = 0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        int delay = follow(chain, source, bit'(inverted));
        if (delay > 0) begin
          $display("         scan_out[%0d] follows scan_in[%0d] after %0d shifts, %s",
                   chain, source, delay, inverted ? "inverted" : "not inverted");
          found++;
        end
      end
    end
    if (found == 0) begin
      $display("         scan_out[%0d] follows no scan input", chain);
    end
  endtask

  // ====================================================================
  // Shift
  // ====================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    longest = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_FLOPS[chain] > longest) begin
        longest = CHAIN_FLOPS[chain];
      end
      total_flops += CHAIN_FLOPS[chain];
    end
    shifts = longest + MARGIN;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift <= shifts; shift++) begin
        pattern[chain].push_back(bit'($urandom));
      end
    end

    // Shift mode from the first edge on, with the resets released
    scan_en = 1'b1;
    rst_n   = 1'b1;
`ifdef SCAN_TOP
    test_mode = 1'b1;
`endif

    // Each falling edge reads the outputs and then sets the next inputs.
    // The first reading comes before any shift edge.
    for (int shift = 0; shift <= shifts; shift++) begin
      if (shift > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // Chain by chain
    failed = 0;
    $display("chain  flops  inversions  result  source");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int flops    = CHAIN_FLOPS[chain];
      automatic bit inverted = CHAIN_INVERSIONS[chain] % 2;
      automatic int wrong    = 0;
      automatic int first    = -1;
      for (int shift = flops; shift <= shifts; shift++) begin
        if (observed[chain][shift] !== (pattern[chain][shift - flops] ^ inverted)) begin
          wrong++;
          if (first < 0) begin
            first = shift;
          end
        end
      end
      $display("%5d  %5d  %10d  %s    %s", chain, flops, CHAIN_INVERSIONS[chain],
               wrong == 0 ? "pass" : "FAIL", CHAIN_SOURCE[chain]);
      if (wrong > 0) begin
        failed++;
        $display("         %0d of %0d bits wrong, first after %0d shifts", wrong, shifts - flops + 1, first);
        diagnose(chain);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d shifts at %0.0f MHz",
               CHAINS, total_flops, shifts, 1000.0 / (2.0 * HALF_PERIOD));
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
