..
   ======================================================================
   dpc_reset_bypass.rst    reset synchronizer bypass and the crossing check
   ======================================================================

##########################################
Reset bypass and the crossing check
##########################################

1 Failure
=========

The sign-off crossing check, run alone on the top's placed DEF, failed on
the core reset::

   fail reset/rst_n: rst_n to u_a_broadcast.port_valid: stage 1 of 2
   (u_a_broadcast.port_valid) must feed one flip-flop of its own clock and
   nothing else, and feeds u_a_broadcast.pair_valid[0], ... and 164 more

The reset synchronizer's bypass was written as ``test_mode ?
reset_n_async : second_stage``. Synthesis merged that multiplexer into
the gates that use the reset, so ``rst_n`` reached the data inputs of
ordinary registers through gates in which ``test_mode`` = 0 no longer cut
it. The check then took those registers for the first stages of
synchronizers.

2 Fix
=====

The bypass is now a kit cell of its own inside the synchronizer's
wrapper, an AO21 that forms ``test_mode & reset_n_async | second_stage``.
This equals the multiplexer in both modes, because the asynchronous clear
holds ``second_stage`` at 0 while the pin is low. Synthesis keeps the cell,
and placement only resizes it, so the case analysis on ``test_mode`` cuts
the pin at the cell. No change of the synthesis script was needed.

The wrapper was simulated in the ring stop's unit testbench, which
passes in the four-state simulator and, from a start of zeros, in
Verilator. From a random start that testbench fails in Verilator with the
old and the new wrapper alike ("packet forwarded during reset"). A short
comparison of the old and the new wrapper over 4,000 random steps of the
pin and ``test_mode`` found no difference. Every file list that reads the
wrapper must now also read the kit's AO cell model.

3 Before and after
==================

Both runs used the same tile views. Table 1 compares them.

==================================  ======================  ======================
Figure                              Multiplexer in RTL      AO21 cell
==================================  ======================  ======================
Crossing check                      FAIL, 9 of 10 items     PASS, 10 of 10 items
``reset/rst_n``                     167 registers outside   6 crossings, each into
                                    the synchronizers       a synchronizer
Cells after synthesis               9,803                   9,730
Cell area after synthesis           1,481.9 um2             1,469.5 um2
SLVT share after synthesis          2.9%                    0.6%
Synthesis estimate of the miss      108 ps                  46 ps
WNS at placement                    +47.8 ps                +56.0 ps
==================================  ======================  ======================

The synthesis estimate names the path from ``rst_n`` to a ready output in
both runs. That path is bounded by ``set_max_delay`` alone, and the
placed top meets it.

4 Not checked
=============

The crossing check was run on the placed DEF only, in the functional
mode. The shift mode holds the bypass open and takes ``rst_n`` under the
entry of scheme other, which is not verified.
