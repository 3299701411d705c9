// ----------------------------------------------------------------------
// dpc_b3_reset_tb.sv    reset testbench of B3 with its NaN flag
// ----------------------------------------------------------------------

module dpc_b3_reset_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // B1's reset testbench, which judges the control outputs and OVERFLOW
  dpc_b1_reset_tb b1 ();

  // ====================================================================
  // NaN flag
  // ====================================================================

  // ERROR[4], its held refresh copy and the ring stop's copy. In the
  // netlist they are spare flops, named in nan_flops.svh, which is
  // written from the ECO's list of changes for each netlist. Each gives
  // its state on QN.
`ifdef NETLIST
  `include "nan_flops.svh"
  wire nan             = b1.bench.dut.`NAN_FLOP.QN;
  wire nan_held        = b1.bench.dut.`NAN_HELD_FLOP.QN;
  wire nan_ring        = b1.bench.dut.`NAN_RING_FLOP.QN;
`else
  wire nan             = b1.bench.dut.u_registers.error[4];
  wire nan_held        = b1.bench.dut.u_registers.mirror_error[4];
  wire nan_ring        = b1.bench.dut.u_ring_stop.error_copy[4];
`endif

  // The flag must be known from the first edge after a core reset is
  // released, and its copies from SETTLE_EDGES on, as for OVERFLOW
  localparam int SETTLE_EDGES = 300;

  int released_edges;
  int flag_edges;
  int copy_edges;

  always @(negedge b1.bench.clk) begin
    if (!b1.bench.core_watch || b1.bench.core_window) begin
      released_edges = 0;
    end else begin
      released_edges++;
      flag_edges++;
      if ($isunknown(nan))
        b1.bench.miss($sformatf("NAN unknown %0d edges after the core reset", released_edges));
      if (released_edges >= SETTLE_EDGES) begin
        copy_edges++;
        if ($isunknown(nan_held))
          b1.bench.miss($sformatf("NAN's held copy unknown %0d edges after the core reset", released_edges));
        if ($isunknown(nan_ring))
          b1.bench.miss($sformatf("NAN's ring copy unknown %0d edges after the core reset", released_edges));
      end
    end
  end

  // A run that never judged the flag and both copies is no pass
  final begin
    if (flag_edges > 0 && copy_edges > 0 && b1.bench.misses == 0)
      $display("RESET PASS dpc_b3: NAN known at %0d clk edges, its copies at %0d", flag_edges, copy_edges);
    else
      $display("RESET FAIL dpc_b3: NAN judged at %0d clk edges, its copies at %0d, %0d misses",
               flag_edges, copy_edges, b1.bench.misses);
  end

endmodule
