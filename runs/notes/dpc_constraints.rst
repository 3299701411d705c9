..
   ======================================================================
   dpc_constraints.rst    the top's constraints against the early sign-off
   ======================================================================

#########################################
Top constraints and early sign-off
#########################################

1 Run
=====

The functional and shift constraints of the top were read by the early
sign-off on the synthesized netlist and on the placed DEF, and the
crossing check was run on the placed DEF. The configuration was a copy
of the top's sign-off configuration that named a stand-in design file
and the tile's stand-in views, because the testbench's design file and
the tile's views did not exist yet. The copy was not kept.

Table 1 gives the runs in order.

===  =======================  ==========================================================  ============
No.  Input                    Failed with                                                 Verdict
===  =======================  ==========================================================  ============
1    placed DEF               2 of 22 exceptions have no reason: set_max_delay at         FAIL
                              dpc.func.sdc:139, set_false_path at dpc.func.sdc:140;
                              derate: u_tile_0 and 7 more derated 5%, with a typical
                              view only
2    placed DEF, tile views   none                                                        PARTIAL
     for SS, TT and FF
3    synthesized netlist      2 of 22 exceptions match no path in any mode:               FAIL
                              set_false_path at dpc.func.sdc:120 and 121
4    synthesized netlist      none                                                        PARTIAL
5    placed DEF, crossings    32 crossings with no entry: scan_in[31] (asynchronous) to   FAIL
                              u_tile_7.scan_in[3]; reset/rst_n: rst_n to
                              u_a_broadcast.port_valid, stage 1 of 2 must feed one
                              flip-flop
6    placed DEF, crossings    reset/rst_n as in run 5                                     FAIL
===  =======================  ==========================================================  ============

2 Causes and fixes
==================

Run 1. The reason of an exception must stand right above or right after
it. The bound of ``ring_rst_n`` stood below a blank line under the
comment of ``rst_n``; the four lines of both resets now form one block
under the comment. The derate failure came from the copy, which named
one slow view for all three corners. With a view for each corner (run 2)
the tiles are timed as ordinary blocks.

Run 3. The setup false paths of the ring chain's ports named
``scan_in[37]`` and ``scan_out[37]`` alone, which nothing drives before
the chains are stitched. One false path now covers all chain inputs and
one all chain outputs; the tiles' chains give them paths in every
netlist.

Run 5. A false path makes an input asynchronous for the crossing check,
so the chain inputs were seen crossing into the tiles. Timing the chain
ports without the false path was tried: the sdc check then asks a budget
above 0 for each, which the functional mode cannot give a port that only
shifts. The false paths stay, and a ``[[crossing]]`` entry of scheme
other, for the functional mode, gives the reason.

3 Reset crossing
================

The crossing check failed on ``rst_n`` (run 6). Synthesis merged the
test bypass of the reset synchronizer, ``test_mode ? reset_n_async :
second_stage``, into the gates that use the reset, so ``test_mode`` = 0
no longer cut the raw reset from the registers behind it, and the check
took those registers for synchronizer stages. The bypass is now a cell of
its own, and the check passes (run record "Reset bypass and the crossing
check", section 3). The synchronizer and held-data entries of both
handshakes and the reset indicators passed in every run.
