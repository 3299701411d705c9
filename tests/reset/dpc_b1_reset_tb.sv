// ----------------------------------------------------------------------
// dpc_b1_reset_tb.sv    reset testbench of B1 with its overflow flag
// ----------------------------------------------------------------------

module dpc_b1_reset_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // The cluster's reset testbench, which judges the control outputs
  dpc_reset_tb bench ();

  // ====================================================================
  // Overflow flag
  // ====================================================================

  // ERROR[3], its held refresh copy and the ring stop's copy. The
  // netlist keeps the register names of synthesis, and each scan flop
  // gives its state on QN.
`ifdef NETLIST
  wire overflow        = bench.dut.\u_registers.error[3]$_SDFF_PP0_ .QN;
  wire overflow_held   = bench.dut.\u_registers.mirror_error[3]$_DFFE_PP_ .QN;
  wire overflow_ring   = bench.dut.\u_ring_stop.error_copy[3]$_DFFE_PP_ .QN;
`else
  wire overflow        = bench.dut.u_registers.error[3];
  wire overflow_held   = bench.dut.u_registers.mirror_error[3];
  wire overflow_ring   = bench.dut.u_ring_stop.error_copy[3];
`endif

  // The flag must be known from the first edge after a core reset is
  // released. Its copies take it through the mirror handshake, which
  // waits for the ring reset, so they are judged from SETTLE_EDGES on.
  localparam int SETTLE_EDGES = 300;

  int released_edges;
  int flag_edges;
  int copy_edges;

  always @(negedge bench.clk) begin
    if (!bench.core_watch || bench.core_window) begin
      released_edges = 0;
    end else begin
      released_edges++;
      flag_edges++;
      if ($isunknown(overflow))
        bench.miss($sformatf("OVERFLOW unknown %0d edges after the core reset", released_edges));
      if (released_edges >= SETTLE_EDGES) begin
        copy_edges++;
        if ($isunknown(overflow_held))
          bench.miss($sformatf("OVERFLOW's held copy unknown %0d edges after the core reset", released_edges));
        if ($isunknown(overflow_ring))
          bench.miss($sformatf("OVERFLOW's ring copy unknown %0d edges after the core reset", released_edges));
      end
    end
  end

  // A run that never judged the flag and both copies is no pass
  final begin
    if (flag_edges > 0 && copy_edges > 0 && bench.misses == 0)
      $display("RESET PASS dpc_b1: OVERFLOW known at %0d clk edges, its copies at %0d", flag_edges, copy_edges);
    else
      $display("RESET FAIL dpc_b1: OVERFLOW judged at %0d clk edges, its copies at %0d, %0d misses",
               flag_edges, copy_edges, bench.misses);
  end

endmodule
