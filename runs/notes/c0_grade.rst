..
   ======================================================================
   c0_grade.rst    C0 at 1.0 GHz: settings, pin band and drop
   ======================================================================

#################################
C0, the 1.0 GHz grade, first runs
#################################

1 Tile at 1.000 ns
==================

C0's tile netlist at the 1.000 ns clock has 26,737 cells and 3,182.6 um2,
0.3% more than A0's 3,171.8 um2. With the scan twins the floorplan read
3,367.3 um2 against A0's 3,356.5, and the tile's sizing at 56% made the
core two sites wider (107.730 um against 107.622 um). The grade's
utilization setting of 56.14% gives A0's core again, and the floorplans
of both C0 levels now fail on any other outline.

The first routed tile (run 42, with A0's slew margin of 30%) placed at
59.4%, over the floorplan check's 56% within 2 points. The placement's
slew repair had inserted 2,626 buffers where A0's inserted 1,478::

   [INFO RSZ-0038] Inserted 2626 buffers in 1957 nets.

A0's 30% under 120 ps is 84 ps, and 30% under C0's 90 ps is 63 ps, a
target that no limit asks for. A margin of 10% (run 43) placed at 58.1%,
and 7% (run 44, commit f58e8e8), which repairs to A0's 84 ps, at 58.0%.
The worst paths of run 44 run from a column's format select registers
into its partial-product registers.

=======  ======  =======================  ==========  ==========  ==========
Run      Margin  Buffers at placement     Placed      Setup, SS   Hold, FF
=======  ======  =======================  ==========  ==========  ==========
42       30%     2,626                    59.4%       +79.0 ps    +9.0 ps
43       10%     --                       58.1%       +67.6 ps    +10.0 ps
44       7%      --                       58.0%       +44.8 ps    +8.4 ps
=======  ======  =======================  ==========  ==========  ==========

The slack and hold figures are the router's own extraction at the end of
each run. Hold counts the 10 ps uncertainty.

At placement the tile read -59.5 ps at SS with ideal clocks, on the
accumulator's ``sum`` and the partial-product registers, since the tile
repairs setup only after its tree. The top, which repairs setup at
placement, read +42.4 ps. The flat cluster was not timed at placement,
because the flat check reads routed parasitics. Both levels therefore
went on to routing with the A0 settings and the margin above.

2 Pin band
==========

The C0 top at A0's landing pitch (run 45) and at the new pitch (run 47)
both stopped in detailed routing at 8 spacing faults on M6 that no pass
cleared. A run of six passes (not kept) wrote them out::

   violation type: Lef58EolKeepOut
        srcs: net:net2283 net:net2284
        bbox = (59.2690, 91.9680) - (59.3070, 91.9680) on Layer M6
   violation type: Short
        srcs: net:net2283 net:net2284
        bbox = (59.2690, 91.9680) - (59.3070, 92.0000) on Layer M6

The faults stood at the same place in every tile, on the nets into
``beat_row[2]`` and ``beat_row[3]``, on the last M6 track inside the
tile's pin edge. The two M5 pins are 0.144 um apart. In the C0 tile's
abstract the M6 obstruction reached 91.872 um around them, which left
one free track, and the router put both pins' access vias on it. In the
A0 tile's abstract the obstruction ended at 91.68 um there, and left
several tracks free.

Two fixes were tried on copies and not kept. M6 closed to the top along
the band (run 48) left access on M4 and M5 only, with 36 to 40 faults.
M6 closed to the tile's own router, with the obstruction kept in the
abstract (run 49), left 16 spacing faults on M5 between the pins and the
tile's M5 obstruction. The fix that was kept closes a 0.6 um band along
the pin edge to the tile's own router and takes the obstruction out of
the final database, so the abstract leaves the band free and the top
can give neighbouring pins tracks of their own. The C0 top then routed with no fault
(run 50, commit 7e4c542)::

   1519. 530. 327. 146. 74. 0. 0. 0.

3 Grid and drop
===============

The C0 tile's sign-off run on the layout of run 44 (run 46) passed every
check but ``record``, which had no row for the new configuration. Its
drop was 0.75% at 49.5 mW, with the landings at 2.56 um, against the
estimate of about 0.86% at A0's 5.12 um (specification, section 13.3).

The top's analysis needs the tile's own run for the tile's power. Run
51 judged power and drop of the top on the layout of run 50 while the
tile's report still stood for the layout of run 44, and the command
took each tile at its Liberty power::

   note: the power of dpc_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Its drop figure is void. Runs 54 and 56 are the whole sign-off runs of
the tile and the top of commit 7e4c542, with ``--record``, which wrote
C0's rows of ``runs/signoff.csv``. Table 2 compares the drop with A0's.

=====  ========  ==============  ===============  ===============  =====
Level  Rail      A0 (runs 23,    C0 (runs 54,     Change           Share
                 24), 900 MHz    56), 1.0 GHz
=====  ========  ==============  ===============  ===============  =====
tile   VDD       0.77%           0.75%            -3%              0.9%
top    VDD       1.93%           1.78%            -8%              2.1%
top    VSS       2.03%           1.58%            -22%             2.1%
=====  ========  ==============  ===============  ===============  =====

The cluster drew 402.8 mW against A0's 361.4 mW (11.5% more) and a tile
49.5 mW against 44.4 mW. The worst node of the top is still in
``u_tile_6``. VSS gained most, since at 5.12 um its nearest landing stood
1.43 um from a tile's centre line, where the analysis injects the tile's
current, and at 2.56 um it stands 0.15 um from it. The nearest VDD
landing stays 1.13 um away, and VDD is now the worse rail. The M7 straps
keep 0.544 um, and the top's DRC passed in run 56.

4 Sign-off
==========

Both C0 levels gave ``SIGNOFF PASS`` in runs 54 and 56. Table 3 gives
their main figures, the loops by the project's routed check of the tile
and its flat check of the top with its tiles.

==========================  ===============  ==============
Figure                      ``dpc_tile_c0``  ``dpc_c0``
==========================  ===============  ==============
Setup at SS                 +50.4 ps         +88.7 ps
Hold at FF, 10 ps           +6.1 ps          +9.4 ps
Worst transition at SS      82.0 ps          80.5 ps
Clock pin slew at TT        29.4 ps          33.9 ps
Power                       49.5 mW          402.8 mW
Drop, worse rail            0.75%            1.78%
Carry-save loop at SS       +139.1 ps        +131.4 ps, flat
Exponent loop at SS         +116.2 ps        +104.1 ps, flat
==========================  ===============  ==============

The tile's worst setup path runs from ``format_select[6]`` to
``g_partial[0].live[6]`` of column 2, and its worst hold path from the
input ``beat_data[15]`` into column 1's A register. The top's worst
setup path runs from the input ``res_ready`` into the collector. The top
is timed on the tile's Liberty views, so its slack leaves out the paths
inside the tiles; the flat check of the own checks covers them.

A0's tile and top (runs 52 and 53) and the B0 tile (run 55), rebuilt in
the same tree and signed off with the same command, gave ``SIGNOFF
PASS`` with the figures of release 1.0.

5 What failed or went unchecked
===============================

- Runs 45, 47, 48 and 49 stopped in detailed routing. Their layouts were
  not kept.
- Run 51's drop is void, as section 3 says.
- Run 46 failed ``record`` only, for want of a row.
- Every timing, power and drop figure rests on the memories' typical
  views and is an estimate.
