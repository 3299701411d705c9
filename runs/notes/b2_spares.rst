..
   ======================================================================
   b2_spares.rst    B2, spare clusters on B0's tile and B1's top
   ======================================================================

##################################
B2, the spare ECO on B0 and B1
##################################

B2 puts spare clusters into the free sites of B0's routed tile and of
B1's routed top (``eco/b2/spares.tcl`` with the plans ``eco/b2/tile.tcl``
and ``eco/b2/spine.tcl``). The clusters are found by query of the flops
of the logic they serve, every spare input is tied, and each spare flop
hangs on a register leaf of its own and follows a flop of that leaf in
its chain. The ECO is built from the start's DEF, so that the top reads
the B2 tile's abstract, and writes the finish stage of each level.
Timing below is by the router's extraction, at SS for setup and at FF
for hold with B0's 10 ps hold uncertainty.

1 Runs
======

Table 1 gives the ECO runs of both levels.

=====  ========  ==============================================  =======  ===========  ==========  ==========
Run    Level     Route and placement                             Spares   Other nets   Setup (ps)  Worst slew
                                                                          moved
=====  ========  ==============================================  =======  ===========  ==========  ==========
80     tile      the router's own incremental route              326      24           +167.1      under 90
81     top       the router's own incremental route              311      263          +103.3      126.6 ps
82     both      every other net held as fixed wire              328      22 (tile)    --          --
                                                                          top stopped
83     top       nets on M1 to M3 within 1 um of a spare free    317      268 + 24     +101.5      under 90
                                                                                                   (new nets)
84     top       spares moved to the free site under the         317      56 + 21      +103.9      under 90
                 fewest start nets                                                                 (new nets)
89     tile      final plan, cluster blocks centred              345      24           +166.3      under 90
90     top       final plan, port clusters in rows               333      146 + 20     +103.7      under 90
                                                                                                   (new nets)
=====  ========  ==============================================  =======  ===========  ==========  ==========

Run 80 (commit 57e0fae) routed the tile's new nets with the router's
own incremental route, which loads the existing wires and moves them
only to make way. It changed the wires of 24 nets that the ECO had not
touched. A first try had stitched a corner cluster's flop after a flop
18.5 um away, whose output also drives two gates, and that functional
net read 98.4 ps. The flop to follow is since chosen by distance to
the cluster, by the distance of the link it takes over and by the
gates that its output drives.

Run 81 did the same at the top and moved the wires of 263 nets. The
strip's two east clusters found their nearest register leaves 31.5 and
53.5 um away, because no flop of the spine stands east of x = 396 um,
and the functional output of the flop they follow read 126.6 ps. Such
a spare now takes a repeater beside the flop it follows, so that the
functional net takes a short stub, and a second one at its own output
where the next flop is far (``spare_<cluster>_link_<n>``).

Run 82 (commit 57dc77d) held every other net: its wires become fixed
special wires in a scratch session, only the touched nets are routed,
and their wiring is spliced back into the placed DEF
(``eco/b2/route.tcl``, ``eco/b2/splice.py``). Nets that the router's
report names as crossing a spare are released and routed again. The
tile released 22 nets and routed clean. The top stopped before routing:

.. code-block:: text

   No access point for spare_s02_flop_1/CLK (SDFHx1_ASAP7_75t_R).
   103 pins have none

The spine's M1 and M2 are dense, and fixed wire over a spare's pins
shut them in. Run 83 leaves free the nets with wire on M1 to M3 within
1 um of a spare, which the router may move to make way, and holds the
rest. It moved 268 of 2,602 free nets and released 24 held ones. Run 84
moves each spare, after legalization, to the free site within 3 um
under the fewest start nets on M1 and M2, and frees only the nets over
the spares. It moved 56 of 1,132 free nets. The farthest cell from a
spare inverter was then 24.6 um, because the moves had carried spares
off their clusters' places, so a spare now moves at most 3 um and no
farther from its place in the plan than 3 um or where the legalizer
put it.

Run 90 is the top of the final plan. The six port clusters lie in rows
along the port register's flops, so that a later change can tap each
weak flop through a short stub (run record "B2, the metal-only trial").
The strip clusters are placed by a reach that allows for each cluster's
place across the strip, since the port clusters stand at its lower
edge. The plans keep 3 um of their reach for legalization and the
search of free sites: 20 um in the tile and 21.5 um in the spine.

2 Result
========

Table 2 gives the final B2 levels of runs 89 and 90 (commit b27df3e).

==========================  ===================  ===================
Figure                      Tile (run 89)        Top (run 90)
==========================  ===================  ===================
Spare cells                 345 in 30 clusters   333 in 26 clusters
Share of the start          1.24% of 27,927      1.93% of 17,280
Spare flops                 32 (4 ungated)       27 (2 on ``ring_clk``)
Scan-link repeaters         9                    6
Touched nets routed         196                  186
Other nets moved            24 of 1,839 free     146 of 1,219 free,
                                                 20 released
Start cells moved, resized  0                    0
Setup at SS (router)        +166.3 ps            +103.7 ps
Hold at FF (router)         +9.3 ps              +11.4 ps
Setup at SS (sign-off)      +171.2 ps (B0        +108.9 ps (B1
                            +171.8)              +106.2)
Hold at FF (sign-off)       +9.29 ps (B0         +11.05 ps (B1
                            +9.95)               +10.65)
Worst transition            85.4 ps (B0 84.0)    88.1 ps (B1 87.4)
Spare area, share           36.2 um2, 1.02%      35.4 um2, 1.48%
==========================  ===================  ===================

The other nets moved are the wires that lay over a spare's site. Every
other wire of the start is in the B2 DEF exactly as it was. The
sign-off runs of the two levels judge the result (runs 89 and 90 in the
run table), and the own checks hold the counts, the reach, the ties
and the flops' leaves (run record "B2's own checks").

Not checked here: the spares' dont_touch, which the DEF does not carry,
so only the ECO's database has it.
