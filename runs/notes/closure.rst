..
   ======================================================================
   closure.rst    A0 at the final limits and the B0 ECO rounds
   ======================================================================

#####################################
A0 closure and B0 ECO rounds
#####################################

1 A0 top at the final drop split
================================

Run 28 is the top's sign-off run on every check (commit 5aa1c75, the
layout of run 24), after the locked limits moved the drop split to 0.9%
in the tile and 2.1% at the top. Every check passed but ``ir``, and that
only because the open item of the old split was still listed::

   drop/VDD 1.929 % (at most 2.1), 13.5 mV at u_tile_6 (279.531, 161.643)
   drop/VSS 2.0294 % (at most 2.1), 14.2 mV at u_tile_6 (279.531, 162.027)
   fail pending/*: nothing fails under the pending row dpc:ir: remove the row

The row was removed. Setup was +148.2 ps, hold +11.4 ps at FF, power
361.35 mW, the same figures as run 24.

2 B0 method
===========

B0 is the routed A0 of each level, timed with the A0 constraints at
10 ps of hold uncertainty and 90 ps of maximum transition
(``eco/constraints.patch``), and repaired by ``eco/eco.tcl``. The ECO
reads A0's database and the SS and FF parasitics that A0's sign-off run
extracted from the same layout, repairs slew to 85 ps and then hold to
3 ps over the new uncertainty, legalizes only new and resized cells,
destroys the wires of every net whose cells changed, routes them, fills
and writes B0's database. Every count below is from the ECO's report
(``build/LEVEL_b0/reports/eco.rpt``) or from the sign-off command.

Before the ECO, by the router's timer on A0's sign-off parasitics and
the B0 constraints, no endpoint missed hold and one pin of the top was
over 90 ps:

==========  ============  ============  ============================
Level       Hold at SS    Hold at FF    Worst transition (pins over
            (ps)          (ps)          90 ps)
==========  ============  ============  ============================
dpc_tile    +21.4         +3.6          87.6 ps (0)
dpc         +25.4         +6.3          90.5 ps (1)
==========  ============  ============  ============================

3 Round 1 (runs 29 and 30)
==========================

The tile's ECO resized one cell for slew. The hold repair found no
endpoint under its margin, but padded 240 endpoints whose slack it took
as too narrow, with 158 buffers and 43 resized cells: 202 touched
instances of 29,473 (0.69%), 386 nets rerouted. The tile's B0 sign-off
run passed every check but two:

- ``frozen`` could not read A0's database, whose schema is newer than
  the command's reader (``incompatible database schema revision``). The
  comparison now starts from A0's routed DEF, and the tile then passes
  it with 158 cells added, 44 resized, none moved.
- ``record`` had no row for ``dpc_tile_b0`` yet.

Hold at FF was +10.3 ps with the 10 ps uncertainty (A0: +7.5 ps with
5 ps), setup +171.8 ps, worst transition 84.0 ps, drop 0.77%.

The top's ECO on that tile resized 5 cells and added 5 buffers (18 nets
rerouted). Its sign-off run failed routing on 51 markers, all between
top nets and the upper tiles' abstracts at the strip's north edge::

   fail rules/Short/M6: 37 ... _03975_ and inst:u_tile_7 at 387.740 114.834 um
   fail rules/Short/M4: 12 ... _03119_ and inst:u_tile_7 at 386.376 114.930 um
   fail rules/Metal_Spacing/M6: 2 ... _03148_ and inst:u_tile_7 at 388.688 114.802 um

The tile's hold repair had put its buffers on eight input ports' nets
(``beat_data[0]`` and others), between the pin and the port buffer.
Those nets were routed again with new M3, M4 and M6 wires in the band
under the pins, where the top's wires reach the pins inside the tile's
outline, so the B0 abstract gained obstruction on top of the top's
A0 wires.

4 Round 2 (runs 31 to 33)
=========================

A first fix kept every layer but M5 clear in a band 1.5 um deep along
the pin edge during the route. The router ended with 1,406 violations,
because A0's own wires and the top row's cell pins lie in that band, and
it was dropped.

The fix adopted holds every port's net in the ECO (388 at the top, 293
in the tile), so a hold buffer goes behind the port's buffer, near its
endpoint. The tile's touched count is unchanged (158 added, 44 resized),
and its B0 abstract differs from A0's in the pin band only by two M5
shapes that end 0.07 um below the pins' inner end. The top's ECO on
that tile again resized 5 cells and added 5 (18 nets).

The tile's B0 sign-off run on every check (run 32) passed all but
``record``, which had no row for the new configuration: setup +171.8 ps,
hold +9.95 ps at FF with the 10 ps uncertainty, 158 cells added and 44
resized by the frozen check. The top's partial run (run 33: frozen,
parasitics, electrical, slack, corners, routing) passed with setup
+148.2 ps and hold +10.4 ps. The router's own extraction read five pins
of the top over 90 ps after the ECO (worst 97.0 ps at
``rebuffer5003/A``), and the sign-off command's none. The two
extractions differ, and only the command's is judged.

Table 2 gives the figures before and after.

==========  ===============  ===============  ==============
Level       Figure           A0 at B0 rules   B0, sign-off
==========  ===============  ===============  ==============
dpc_tile    hold at FF       +3.6 ps          +9.95 ps
dpc_tile    touched          --               202 (0.72%)
dpc_b0      hold at FF       +6.3 ps          +10.4 ps
dpc_b0      touched          --               10 (0.06%)
==========  ===============  ===============  ==============

The A0 figures are the router's timer on A0's sign-off parasitics with
the B0 constraints. The touched counts are the project's routed check
against A0's instances, fill and taps aside.

5 Release run (runs 34 to 41)
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, whole, in a
fresh clone of commit dccdfef with an empty build folder. It built A0 of
both levels, signed off the A0 tile beside the own checks, then the A0
top beside the tile's ECO and its sign-off, then the top's ECO, the B0
top beside the own checks of B0, and last the hand-off views. It took
185 minutes. A first attempt with ``--release --record`` stopped at
once, since the command writes the record only in a run of its own::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run ended with 8 steps passed and 1 failed. The own checks of B0
passed the routed, flat and grid checks with their bad cases, and then
stopped at the scan shift::

   SCAN FAIL build/dpc_tile_b0/scan_chains.txt is missing or empty

The ECO keeps the chains and writes no chain file. The scan shift of a
B0 level now reads A0's chain files (commit 7fdcd7d), and the B0 scan
shift and four-state reset ran again in the same clone: 4 tile and 38
top chains shift, and 32 of 32 reset runs pass.

The four ``--release`` runs followed in the same clone, each into a
folder of its own, as soon as the level's record run had passed.

==================  ============  ============  ==============
Configuration       Record run    Release run   Verdict
==================  ============  ============  ==============
``dpc_tile``        34            38            SIGNOFF PASS
``dpc``             35            39            SIGNOFF PASS
``dpc_tile_b0``     36            40            SIGNOFF PASS
``dpc_b0``          37            41            SIGNOFF PASS
==================  ============  ============  ==============

A0's layouts, netlists and timing views came out byte for byte as those
of runs 23 and 28, and the command wrote the same A0 figures to
``runs/signoff.csv``. The ECO's counts equal those of round 2.
