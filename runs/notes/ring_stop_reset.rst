..
   ======================================================================
   ring_stop_reset.rst    ring stop held from the fall of rst_n
   ======================================================================

#########################################
Ring stop held from the fall of ``rst_n``
#########################################

The ring stop learnt of a core reset only through ``core_held``, which
the synchronous core reset sets at the first ``clk`` edge of the reset,
and its two-flop synchronizer on ``ring_clk``, so ``ring_held`` rose at
the third ring edge after the fall of ``rst_n``. Until then a write was
acknowledged, and the request was then cleared by ``ring_held`` while
the core, held by ``core_held``, never applied it. Reads were answered
from the mirror taken before the reset. After a pulse shorter than that
delay the same answers came while the core had already left reset, so a
SHAPE write acknowledged 0.9 ring cycles after the rise was lost for
good and the next pass ran at the reset shape.

1 Fix
=====

The top has a fourth reset synchronizer, ``u_ring_core_reset_sync``, a
copy of ``rst_n`` on ``ring_clk`` with asynchronous assertion. The ring
stop stretches it by two ring edges (``core_wait``), so that when it
ends ``ring_held`` has been taken from a sample of ``core_held`` at
least one ring cycle after the rise, and ``core_held`` is then 1 for any
reset until the core has seen ``ring_held``. ``core_hold`` samples the
stretched copy at the edge that samples the packet, so a packet's
answer depends only on the state at that edge. The stop is held on
``ring_held`` or ``core_hold``: writes and reads are refused, the write
request and the mirror are cleared, and reads stay refused until the
first refresh after the reset. The crossing of ``rst_n`` into the ring
domain has an entry of its own in every top's configuration.

2 Tests
=======

Table 1 gives the tests on the RTL before and after the fix. The locked
bench's ``+test=pulses`` reads ERROR and writes SHAPE at once after a
one-cycle reset, and its ring judge asks for a refusal from the fall of
``rst_n`` to the first ring edge after its rise.

======================================  ==========================  ==========================
Test                                    RTL of 0b6de31              RTL of 597cf1a
======================================  ==========================  ==========================
locked bench at 1.111 ns (``dpc``)      14 of 15 runs, ``pulses``   15 of 15 runs
                                        fails (403 errors)
locked bench at 1.000 ns (``dpc_c0``)   not run                     15 of 15 runs
ring stop unit bench, new cases         1454 errors (bad case,      pass, 422 core resets
                                        copy cut)
first acknowledged write after a core   lost (acknowledged at the   7 ring edges after the
reset                                   first edge, then dropped)   rise at most
first acknowledged read after a core    the mirror from before the  10 ring edges after the
reset                                   reset                       rise at most
======================================  ==========================  ==========================

The failing run at 0b6de31 printed::

   fail run/test=pulses: BENCH FAIL 403 errors, after: 3252.4 ns cycle 2927 ERROR SHAPE after
   a write: register 0 reads 00030000, expected 00030101 under mask ffffffff

The bad case of the unit bench connects the stop's copy to the ring
reset, as the stop was before the fix, and ``make unit-test-ring-case``
passes only where the bench fails in the new cases::

   ERROR at 191269000: write acknowledged at the first ring edge after the core reset, pulse
   1.111 ns, fall 0.30 ns after a ring edge
   ok   dpc_ring_stop_tb_copy_cut fails as expected: 1454 errors, all in the core reset cases

A copy of the stop with one ring edge less of stretch (``core_hold``
taken from ``core_wait[0]``) also passes the unit bench, so the stretch
has one ring edge of margin that no test shows. The figures of 7 and 10
ring edges come from ideal synchronizers, and a synchronizer that
resolves late can add one edge to each.

3 Layouts
=========

The change is in the spine, so every top was built again and no tile
changed. A0's and C0's tops are new runs of the flow, and B0, B1, B2
and B3 are their ECOs again on the new starts, by the same scripts. The
tiles' manifests equal release 1.4's line by line.

Three changes were needed on the way:

- B2's spine spares failed electrical in a quick run (``parasitics``,
  ``slack`` and ``electrical``): ``spare_s13_flop_1`` stands 33 um from
  the flop it follows and took that flop's scan-enable leaf, a BUFx3
  whose other loads stand at x = 146 um, and ten pins of the leaf reached
  91.1 ps at SS. A spine spare flop whose scan input comes through a
  link repeater now takes the enable of the start flop nearest to it.
- B2's spare check then failed its reach: in the 35 um row of ``s01``
  the one inverter stood near the west end, 25.1 um from one cell. A
  row cluster now puts its kinds of one cell in the middle of the row,
  and the top's farthest reach is 24.5 um.
- B3's mapping named B2's nets of release 1.3, which the new layout
  renames. Each tapped net was found again by its function on a B2 top
  of release 1.3 rebuilt beside this work (its GDS matched release
  1.3's hash), through B1's change cells and the registers, whose names
  stay. The spares are the same by name, and the change again costs 13
  masks, M1 to M7 and V1 to V6.

Table 2 gives the quick runs of the development build that decided
these changes.

=========  ====================================  ======================================
Level      Checks                                Outcome
=========  ====================================  ======================================
dpc_b2     parasitics, slack, electrical         fail, 10 scan-enable pins at 91.1 ps
dpc_b2     the same after the enable rule        pass, and frozen passes
dpc_b3     equiv, rtl, frozen, crossings,        pass, worst transition 88.0 ps
           parasitics, slack, electrical
dpc_b0     parasitics, slack, electrical         pass
dpc_b1     parasitics, slack, electrical         pass
=========  ====================================  ======================================

4 Open or unchecked
===================

- The tapped-net table (specification, section 16.4) reads the
  extraction that the router's tool writes with the level, and gives
  92.5 ps on ``_10055_``, the ERROR write select, in the release run's
  B3. The sign-off command extracts afresh and reads 89.4 ps there. The
  table's script read on the command's SS extraction gives the same
  89.4 ps, and 0 to 5.5 ps less than the table on the other tapped nets
  but ``net7887`` (2.4 ps more), so the difference is the extraction's.
- The margin of one ring edge in the stretch is not shown by any test.
- The unit bench's new cases start with an empty write buffer, so a
  write acknowledged just before the fall (interface, case 24) is
  covered only by the bench's random rounds.
- Run once from a random start state (``+verilator+rand+reset+2``), the
  ring stop unit bench fails in its oldest case ("packet forwarded
  during reset" at 69 ns, and one packet more out than in). The stop's
  ``ring_out_valid`` has a synchronous reset, so until the first ring
  edge of the reset it holds its start value, and the bench's monitor
  counts it at that edge. The next stop on the ring is held by the same
  ring reset at that edge. The project runs the bench from a zero
  start.
- B1's and B3's ECOs route on the database of the revision below them,
  whose tile master is still A0's abstract, while sign-off judges B1
  against the B0 tile's abstract and B2 and B3 against the B2 tile's.
  Their routing checks pass on these layouts, but only B0's top ECO
  routes against the newer abstract (section 5).

5 Two failures of the first release runs
========================================

The first release runs of the fix (runs 132 to 143, commit c174b09)
failed on two causes that the development runs had not met. Both are
mended, and the second release run (section 6) builds the mended
commit.

B1's bench failed its overflow run (runs 139 and 140): the set of
OVERFLOW against its clear at offset 0 read ERROR 0 where 8 was
expected. A copy of the bench that printed each clk edge showed the
result taken at the calibrated apply edge E + 11 and the clear applied
at E + 12. The packet had gone out at the ring edge at 9887.345 ns,
which falls on a clk edge to the picosecond, where the order of the two
edges decides whether the write's request is sampled one clk edge
later. B1's bench keeps a timed packet at least 60 ps from every clk
edge, but it took the phase from ``$realtime * 1000.0``, which the
simulator evaluates in whole nanoseconds; a three-line case showed
2.346 ns giving 2000. The phase was thus wrong by the fraction of the
time (765 ps here), and the guard had held only by the timing of the
earlier runs, which the new locked bench moved. The bench now reads the
time into a real first. B1's bench then passed its 15 runs and B3's its
16 (development runs, ``--only bench``). The ring stop unit bench uses
``$realtime`` only in sums and differences, which the same case showed
to keep their picoseconds.

B0's top failed routing on two M6 spacing markers between A0's wire of
``_03900_`` and ``u_tile_1`` (runs 139 and 143). The wire is A0's, 32
nm above an obstruction 0.8 um high that the B0 tile's abstract has and
A0's has not: the B0 tile's hold ECO routed an M6 wire along the tile's
top edge, and the abstract merges it with its neighbours, so the layer's
spacing table asks 72 nm. The B0 top's ECO had opened A0's database,
whose tile master is A0's abstract, so its router never saw the new
obstruction. The ECO now takes the 79 routing obstructions of the B0
tile's abstract that the database's master lacks, places them over
every tile as obstructions for its own routing, grown by the spacing
for their width less the layer's minimum, routes again the three nets
that come within that spacing (``_03705_``, ``_03900_`` and
``net2194``), and takes them out before the database is written. The B0
tile's ECO finds no such obstruction and writes the same files as
before. On a build of commit aaa44fe the sign-off command's routing
check passed on the tops of B0, B1, B2 and B3, with ``frozen`` on B1,
B2 and B3 and ``equiv`` and ``rtl`` on B3 (development runs, ``--only``).
B3's mapping found every net it names on that B2 top and again took 25
spares and routed 49 nets, and the manifests of the B0 to B3 tops in
``runs/manifests/release-1.5`` were written again from that build.

6 Release run
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran whole in a fresh
clone of commit 7fbe68e with an empty build folder, in 164 minutes.
Every layout was built again, the B0 top by the ECO of section 5, and
the A0, C0 and tile manifests, and the B0 to B3 top manifests written
before the run, matched. Table 3 gives its sign-off runs.

===========  =====  =============  =========  ==========  ==========  ===========
Level        Run    Verdict        Setup, SS  Hold, FF    Transition  Drop
===========  =====  =============  =========  ==========  ==========  ===========
dpc_tile     158    SIGNOFF PASS   +171.8 ps  +7.51 ps    87.7 ps     0.77%
dpc          159    SIGNOFF PASS   +168.2 ps  +10.87 ps   83.8 ps     2.03%
dpc_tile_c0  160    SIGNOFF PASS   +50.4 ps   +6.12 ps    82.0 ps     0.75%
dpc_c0       161    SIGNOFF PASS   +66.7 ps   +12.03 ps   68.6 ps     1.78%
dpc_tile_b0  162    SIGNOFF PASS   +171.8 ps  +9.95 ps    84.0 ps     0.77%
dpc_b0       163    SIGNOFF PASS   +168.2 ps  +11.02 ps   83.8 ps     2.03%
dpc_b1       164    SIGNOFF PASS   +42.2 ps   +11.04 ps   85.8 ps     2.03%
dpc_tile_b2  165    SIGNOFF PASS   +171.2 ps  +9.29 ps    85.4 ps     0.77%
dpc_b2       166    SIGNOFF PASS   +40.4 ps   +9.17 ps    86.5 ps     2.03%
dpc_b3       167    SIGNOFF PASS   +36.9 ps   +8.63 ps    89.4 ps     2.03%
===========  =====  =============  =========  ==========  ==========  ===========

Hold counts each revision's uncertainty. The own checks of A0, C0, B0,
B1 and B2 passed, and the hand-off comparison passed. B3's own checks
failed two of 23 steps, B1's bench on B3's RTL and B3's bench on B2,
whose expectation files did not list the new pulse run: its CODE3 row
has a NaN result, which sets NAN in B3, so B1's bench reads bits above 3
and B3's bench on B2 misses NAN. Commit abd40ed lists that run in both
files and in the bad cases copied from them; in the same clone B3's own
checks then passed all 23 steps, and every bad case failed for its own
reason. ``signoff run signoff/dpc_b3.toml --release`` then passed in the
same clone (run 168).

