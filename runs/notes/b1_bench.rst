..
   ======================================================================
   b1_bench.rst    B1's bench and its two recorded runs
   ======================================================================

######################################
B1 bench, the locked bench and B0 runs
######################################

1 B1's bench
============

B1 adds ERROR[3] OVERFLOW, so a bench that expects ERROR to read only
CODE3, CHANGE and CUT fails on it. B1's bench is the locked bench with
two patches in the ECO's folder, applied by make to copies in
``build/b1/src``. The model patch gives which results set OVERFLOW
(0x7F800000 and 0xFF800000) and the next value of ERROR, where a set wins
over a clear of the same bit. The bench patch changes the checks of
Table 1 and adds the run ``+test=overflow``. The bench judges nothing
else differently, and the locked bench still judges A0, B0 and C0.

Table 1 lists every change to a check of the locked bench.

=====================================  =====================================================
Locked bench                           B1's bench
=====================================  =====================================================
Ring read of ERROR: bits above 2       Bits above 3 must read 0.
must read 0.
Transfer of a result                   The model's result sets OVERFLOW in the expected
                                       ERROR when it is taken (valid and ready at one edge).
``error_check`` clears with 0x7        Clears with 0xF. It first waits for every pending
                                       result that the model gives as an infinity, so that
                                       no OVERFLOW is set between the read and the clear.
tables: write one to clear, bit by     Every expectation has OVERFLOW, which the infinite
bit (expects 0x3, 0x3, 0x2, 0x0)       results of the run set. OVERFLOW is then cleared
                                       alone and ERROR must read 0.
ring: write one to clear (expects      Every expectation has OVERFLOW where the model set it
0x1, 0x1, 0x0)                         in the earlier passes, and OVERFLOW is then cleared.
=====================================  =====================================================

2 Overflow run
==============

The run drives rows of 21 MXINT2 beats against B scales of 254, whose
kept sum rounds into infinity or, without the last term, gives the
largest finite value. Every check reads ERROR after a SHAPE write has
been read back through the mirror, so the mirror was taken after every
earlier transfer and write, and a bit that must stay 0 is read only
then. Table 2 gives its cases.

=======================================  ==============================================
Case                                     Expected ERROR
=======================================  ==============================================
0x7F7FFFFF, 0xFF7FFFFF, then NaN         0 after each
+infinity, then writes of 0 and of 0x7   0x8, still 0x8 after each write
Write of 0x8, 40 cycles with             0
``res_ready`` high and no result valid
-infinity, then a write of 0xF           0x8, then 0
Write of 0x8 met by one held infinity    0 where the transfer comes before the
taken 2 to 64 edges after it (search)    clear, 0x8 from the clear's edge on, and
                                         that edge the one of a SHAPE write
Infinity held 100 cycles with            0, then 0x8 after one transfer
``res_ready`` low
Transfer 1 edge before, at and 1 edge    The model edge by edge: 0, 0x8 and 0x8
after the edge where a write of 0x8
is applied
Ring reset alone                         Reads at the first three ring edges after it
                                         dropped or refused, then 0x8
Core reset alone                         A read in the first ring cycle after it
                                         refused, then 0
=======================================  ==============================================

A set and a clear in one cycle need the write applied at the edge of
the transfer, and the bench looks at the ports only. The write path
applies a write a fixed number of core edges after the first core edge
that follows the ring edge where the write enters the stop, while the
two edges are more than a few picoseconds apart (the ring clock drifts
by 1 ps a ring cycle against ``clk``). The run measures that number with
SHAPE, whose write a pass takes only when it leaves IDLE after the edge
of the apply. A SHAPE write turns a saving one-row pass into a last
chunk while the pass is started a chosen number of edges after the
write, with ``res_ready`` low. A pass that took the new SHAPE shows
``res_valid``, and a core reset then drops its results. A search over
2 to 64 edges gave the apply at edge E + 11 on B1's RTL and on B0's.
Every timed write is sent at a ring edge at least 60 ps away from a
core edge, and ``res_ready`` is raised for exactly one edge.

Since release 1.3 the run also finds the edge of a write to ERROR
itself and fails where it is not SHAPE's (section 8.1). The
set-and-clear case is then placed on the edge measured with SHAPE.

In release 1.2 the run was checked once against a copy of B1's RTL
where a clear wins over a set (``error <= (error | error_set) &
~error_clear``). It failed at that case alone::

   4802.3 ns: a ring write is applied at edge E + 11
   7492.4 ns cycle 6744 ERROR transfer 0 edges after the clear of OVERFLOW: ERROR reads 00000000, expected 00000008
   BENCH FAIL 1 errors

3 Locked bench on B1
====================

The locked ``tb/`` and ``model/`` were built on B1's RTL and run with
the eleven plusargs of ``design.json`` (``make b1-bench-locked``). Five
runs fail and six pass. The bench prints its first 40 failures only, so
the same target also builds a copy whose only change is a limit of a
million printed failures, and holds it to the same expectations and
the same counts. Every failure is at a check that Table 1 changes, and
each reads the expected value with bit 3 added. Table 3 gives them.

=================  ========  ======================================================
Run                Failures  Checks that fail (count)
=================  ========  ======================================================
tables             309       ring read, bits above 2 (303); write one to clear,
                             bit by bit (4); ``error_check`` read and clear (2)
random, seed 1     131       ring read (126); ``error_check`` read (3) and clear (2)
random, seed 2     259       ring read (250); ``error_check`` read (5) and clear (4)
ring               183       ring read (180); write one to clear (3)
resets             65        ring read (63); ``error_check`` read and clear (2)
workload, stalls,  0         none
loads, collide,
limits, pulses
=================  ========  ======================================================

The checks are the ring read in ``dpc_tb.sv`` line 1496, the read and
clear of ``error_check`` in lines 1535 and 1541, the tables' clear in
``dpc_tb_tests.svh`` lines 463 to 469 and the ring run's in lines 844
to 848. Some lines of the tables run::

   ERROR after code 3 and a change: register 1 reads 0000000b, expected 00000003 under mask ffffffff
   ERROR after clearing CHANGE: register 1 reads 00000008, expected 00000000 under mask ffffffff
   code 3 later in a block after clearing: register 1 reads 00000008, expected 00000000 under mask ffffffff
   BENCH FAIL 309 errors

The ring, resets and random runs set OVERFLOW through random rows with
extreme scales, not only the tables run. Table 1 therefore covers them
too.

4 B1's bench on B0
==================

B1's bench was built on B0's routed netlists, the top's
(``build/dpc_b0/finish.v``) with the tile's
(``build/dpc_tile_b0/finish.v``) in all eight places, and run with the
twelve plusargs of B1's design description (``make b1-bench-b0``). The
cells are modelled from the functions of the kit's typical Liberty, at
zero delay. The clock gates, fills and taps, which Liberty gives no
function, have models of their own in the target. The build took 13
minutes and the twelve runs 100 s. The overflow run fails at the 11
checks that expect OVERFLOW set, and passes the checks that expect 0
(NaN, the largest finite values, the held result, the transfer one edge
before the clear, the core reset). The tables, ring, resets and random
runs fail at the checks of Table 1, each read lacking bit 3. Every
result, ready and ring answer agreed with the model, and the same bench
on B0's RTL (``make b1-bench-b0-rtl``) gave the same failures, line for
line. The overflow run failed in the same 11 checks from two random
starts of the netlist's registers (``+verilator+rand+reset+2``, seeds 1
and 2). Table 4 gives the counts.

=================  ========  ======================================================
Run                Failures  Checks that fail
=================  ========  ======================================================
overflow           11        +infinity, writes of 0 and 0x7, -infinity, one
                             result taken, transfers at and after the clear, set
                             again, held results, both reads after the ring reset
tables             4         write one to clear, bit by bit
ring               3         write one to clear
random, seed 1     6         ``error_check`` read (3) and its wait for OVERFLOW (3)
random, seed 2     8         ``error_check`` read (4) and its wait for OVERFLOW (4)
resets             2         ``error_check`` read and its wait for OVERFLOW
other six runs     0         none
=================  ========  ======================================================

Some lines of the overflow run::

   +infinity: ERROR reads 00000000, expected 00000008
   transfer 0 edges after the clear of OVERFLOW: ERROR reads 00000000, expected 00000008
   ERROR reads 00000000 after a ring reset, OVERFLOW was set
   BENCH FAIL 11 errors


5 B1's bench on B1
==================

All twelve runs pass on B1's RTL (``make b1-bench``). The overflow run
took 7,446 cycles and 0.47 s in release 1.2, and 9,651 cycles and
0.58 s with the clear's edge of section 8.1. The twelve runs together
take about 10 s of simulation.

6 Sign-off of the bench
=======================

``make bench-check-b1`` ran the sign-off command on B1's configuration
with lock, design, bench, coverage and mutants (10 minutes)::

   PASS  bench        16 of 16 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  mutants      2 of 2 items passed, 603 s
   SIGNOFF PARTIAL dpc_b1 (not signed off): 5 passed; not run: gatesim, ...

Table 5 compares the bars with A0's last sign-off report of the top. The lines
and branches left uncovered are A0's, the default arm of the
sequencer's state case. Two of the 50 mutants fall in B1's new logic,
and the overflow run catches both: ``res_valid & res_ready`` stuck at 1
in the flag's set (``dpc.sv`` line 266), and the ERROR address compare
of the clear stuck at 0 (``dpc_registers.sv`` line 130). The survivors
are A0's, listed in the bench's README.

==================  =================  =================  ===========
Figure              A0 (dpc)           B1                 Bar
==================  =================  =================  ===========
Lines               641 of 643         641 of 643         90%
Branches            236 of 237         236 of 237         90%
Mutants, all        27 of 30           27 of 30           85%
Mutants, control    16 of 20           16 of 20           70%
==================  =================  =================  ===========

7 Targets and open points
=========================

Table 6 lists the targets of ``eco/b1/bench.mk``. The expectations are in
``tests/cases/b1/bench``. Each names the runs that must fail and every
failure that they may print, and each of its lines must be printed.

======================  ===========================================================
Target                  Run
======================  ===========================================================
``b1-bench-locked``     Locked bench on B1's RTL, and its copy that prints every
                        failure, against ``locked_on_b1.txt``
``b1-bench-b0``         B1's bench on B0's routed netlists, after their keyed ECO
                        stages, against ``patched_on_b0.txt``
``b1-bench-b0-rtl``     The same on B0's RTL
``b1-bench``            B1's bench on B1's RTL, every run passing
``b1-bench-cases``      Five bad expectations, each of which must be refused: every
                        run passing, a failure left out, the stalls run failing,
                        the overflow run passing on B0, a transfer before the clear
                        failing on B0
``bench-check-b1``      Sign-off of B1's design description, bench, coverage and
                        mutants
======================  ===========================================================

The overflow run measures the edge of a write to ERROR as well as that
of a write to SHAPE, and fails where they differ (section 8.1). Only
OVERFLOW is tested in the set-and-clear case, because the set edges of
CODE3, CHANGE and CUT are not given at the ports.

B1's own netlist did not exist for these runs, so the bench has not
run on it. The sign-off command's gatesim check will run every run of
B1's bench on ``build/dpc_b1/finish.v``. The netlist runs here take
their cells at zero delay, and no timing of B0's layout was simulated.

8 Release 1.3
=============

B2 reuses B1's patched bench unchanged, so the two changes below hold
for B2's bench as well.

8.1 Edge of a write to ERROR
----------------------------

The set-and-clear case placed its transfers on the edge of a SHAPE
write, on the assumption that a write to ERROR is applied at the same
edge. The specification gives one write buffer and one handshake for
every register (section 6.2), but the bench did not check that the two
edges agree. A write to ERROR shows at the ports only through OVERFLOW.
The run therefore sets OVERFLOW, holds infinite results on the port
with ``res_ready`` low, and sends a write that clears OVERFLOW, with
one result taken a chosen number of edges after the write's first clk
edge. OVERFLOW is left set where the transfer comes at or after the
edge of the clear. The search over 2 to 64 edges that measures SHAPE
finds the first such transfer, and the run fails where that edge is not
SHAPE's. The set-and-clear case keeps SHAPE's edge, because a case
placed on the edge found from ERROR would pass by construction on a
design where the clear wins.

On B1's RTL both edges are E + 11 and all twelve runs pass
(``make b1-bench``)::

   4802.3 ns: a ring write is applied at edge E + 11
   8822.4 ns: a clear of OVERFLOW is applied at edge E + 11
   FIGURE cycles 9651
   BENCH PASS

The overflow run was also built on two mutated copies of B1's RTL in the
build folder, with the Verilator options of ``eco/b1/bench.mk``. The
late clear ran with the patch of commit cb53566, which differs from the
final patch only in the wording of two messages, and the clear-wins copy
ran with both. Table 7 gives the outcome.

=============  ==================================================  ============  ==============
Copy           Change in ``dpc_registers.sv``                      Clear's edge  Outcome
=============  ==================================================  ============  ==============
B1's RTL       none                                                E + 11        pass
Clear wins     ``error <= (error | error_set) & ~error_clear``     E + 12        fail, 2 errors
Late clear     ``error_clear`` registered once, so that a clear    E + 12        fail, 2 errors
               lands one edge after a SHAPE write
=============  ==================================================  ============  ==============

Both copies fail at the same two checks, the clear's edge and the
transfer at that edge. Some lines of the clear-wins copy on the final
patch::

   4802.3 ns: a ring write is applied at edge E + 11
   8822.4 ns cycle 7941 ERROR clear timing: a clear of OVERFLOW is applied at edge E + 12, a write of SHAPE at E + 11
   9912.4 ns cycle 8922 ERROR transfer 0 edges after the clear of OVERFLOW: ERROR reads 00000000, expected 00000008
   BENCH FAIL 2 errors

The release 1.2 patch, which has no search, was not run on these
copies. It would fail the late clear only at the transfer, as if the
clear won. One kind of design passes both checks: a
clear applied one edge before SHAPE's write that wins over a set. It
gives the same outcome at the ports as a correct design for every
timing of the transfer, so no test at the ports can separate the two. A
clear one edge early that loses to a set fails the search (E + 10).
That copy was not built.

On B0's netlists the search never sees OVERFLOW set and ends at 64
edges. Its five failing checks are added to the overflow run's lines in
``patched_on_b0.txt`` and in the bad case ``early_transfer_fails``. The
overflow run there now fails 23 times: the 11 checks of Table 4, four
checks of the search, and the set of OVERFLOW again after each of its
eight probes. The other runs fail as in Table 4. Some lines::

   7542.4 ns cycle 6789 ERROR clear timing: a write to ERROR took no effect within 64 edges
   9602.4 ns cycle 8643 ERROR clear timing: a clear of OVERFLOW is applied at edge E + 64, a write of SHAPE at E + 11
   BENCH FAIL 23 errors

Both bad cases of B0 were refused by the outcome check, each for its own
line (``NOT SEEN`` for the early transfer, ``FAILED`` for the overflow
run expected to pass).

8.2 B0's netlists under make
----------------------------

The netlist bench read ``build/dpc_b0/finish.v`` and
``build/dpc_tile_b0/finish.v`` without listing them as prerequisites,
so ``make b1-bench-b0`` built on whatever files were there, missing or
from an older ECO. They are now prerequisites through the hand-off rule
that makes each netlist with its keyed ECO stage (``finish.odb``). A
stage whose inputs changed is redone before the bench is built, and a
current stage costs one hash. A netlist deleted under a current key is
not written again, because the key says that the stage is done. The
bench build then stops and names the key to remove. Redoing the stage
at that point would leave the tile's views, whose keys still match,
made from another run's database.

The build folder of these runs holds copies of the A0 and B0 levels
(``dpc_tile``, ``dpc``, ``dpc_tile_b0``, ``dpc_b0``, ``b0``) and the
report and parasitics of A0's two sign-off runs. Every key on the path
to the two netlists was worked out from the make recipes before any
run. The 13 keys of the tile and of B0's tile matched as copied. The
six keys of the A0 top and B0's top key differed, because the top's LEF
of the tile enters them by its absolute path, which names the work
tree. With the work tree's path replaced by the original one, all 20
keys matched. The top's keys were then rewritten for this work tree,
and make redid no stage. Table 8 gives the three outcomes. For the
stale case the stored key of B0's tile ECO was overwritten, as a change
of that stage's inputs would leave it.

=========================================  ===============================================  ========
Netlists                                   ``make b1-bench-b0``                             Time
=========================================  ===============================================  ========
``build/dpc_b0/finish.v`` moved away,      stops before the build                           5 s
key current
Both current                               no ECO stage redone, bench built on them         13.6 min
Key of ``dpc_tile_b0``'s ECO changed       that ECO redone (about 20 s), then the bench     14.7 min
                                           built on its new netlist
=========================================  ===============================================  ========

The second row is the run with the final patch. The run with the patch
of commit cb53566 gave the same outcome in 14.7 min. The refusal
reads::

   build/dpc_b0/finish.v is missing while the key of its stage is current. Remove build/dpc_b0/finish.key and run make again to redo that stage.

In the stale case only the tile's ECO ran again. It wrote the same
key as before and a database, DEF and netlist equal byte for byte to
the copied ones, so the keys of the tile's views and of B0's top still
matched and those stages were not redone. All three builds that ran
gave the outcome of section 8.1 against ``patched_on_b0.txt``.

8.3 Sign-off of the bench
-------------------------

``make bench-check-b1`` ran on the final patch (11 minutes) and kept
the bars of release 1.2 (section 6)::

   PASS  bench        16 of 16 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 643 s
   SIGNOFF PARTIAL dpc_b1 (not signed off): 5 passed; not run: gatesim, ...

Lines are 641 of 643 (99.7%), branches 236 of 237 (99.6%), mutants 27
of 30 (90%) and control mutants 16 of 20 (80%), with the same
survivors as before.

The bench on B0's RTL (``make b1-bench-b0-rtl``) gave the netlist's
failures line for line in every run, as in release 1.2. The locked
bench (``make b1-bench-locked``) and the locked half of ``make
b1-bench-cases`` were not run again, because the patch does not reach
the locked bench. The B0 half of the bad cases was run by hand
(section 8.1).
