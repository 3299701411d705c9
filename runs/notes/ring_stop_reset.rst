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

- The tapped-net table (specification, section 16.4) reads 91.3 ps on
  ``_10055_``, the ERROR write select, which has no buffered copy in
  this B2, where the sign-off run's timer reads 87.8 ps on every pin of
  the net. The cause of the difference was not traced.
- The margin of one ring edge in the stretch is not shown by any test.
- The unit bench's new cases start with an empty write buffer, so a
  write acknowledged just before the fall (interface, case 24) is
  covered only by the bench's random rounds.
- Run once from a random start state (``+verilator+rand+reset+2``), the
  ring stop unit bench fails in its oldest case ("packet forwarded
  during reset" at 69 ns, and a count of packets in and out that
  differs). The project runs it from a zero start, and the cause was not
  traced.
- B1's bench fails its overflow run on the new RTL (run 139): the set of
  OVERFLOW against its clear at offset 0 reads ERROR 0 where 8 is
  expected, although the calibration finds the clear's apply edge at
  E + 11 as before. B3's bench, which holds the same overflow cases in
  its ``flags`` run, passes. The cause was not found, and B1's and B2's
  bench, gatesim, coverage and mutants stand in ``signoff/pending``.
- B0's hold ECO routing left two M6 spacing markers against
  ``u_tile_1`` (runs 139 and 143), which its router's own check did not
  report. B1 keeps them, and B2's routing passed. No repair was tried.
- B3's bench patch did not expect NAN after the new pulse case's CODE3
  row (run 141), and now does. B3's whole run with the corrected patch
  was not made.
