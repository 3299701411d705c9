..
   ======================================================================
   b2_checks.rst    own checks of B2's spare cells, first runs
   ======================================================================

######################
B2 own checks, run 1
######################

1 Inputs
========

The own checks of B2 (``make own-checks-b2``) ran on the tile and top
that the spare ECO of commit 57dc77d wrote (``build/dpc_tile_b2``,
``build/dpc_b2``), against B0's routed tile and B1's routed top as
starts. The spare check (``flow/checks/spares.tcl``) finds the spares by
name and by query of the layout, and takes the count and area shares of
A0's tile (27,927 instances) and B0's top (17,280), the counts that the
specification's budgets of 558 and 345 are taken of.

Before the ECO's databases existed, the spare check and its bad cases
were run on scratch copies of B0's tile and B1's top with 20 and 18
clusters placed on a grid and legalized with every other cell held.
Every item passed there, and each of the six bad cases missed on its
own item.

2 Spare check
=============

Table 1 gives the figures of the spare check on both levels.

==========================  =====================  =====================  ==================
Item                        Tile (dpc_tile_b2)     Top (dpc_b2)           Limit
==========================  =====================  =====================  ==================
Spares, clusters            328, 29                317, 23                --
Count share                 1.17% (328 of 27,927)  1.83% (317 of 17,280)  2% (558, 345)
Area share                  1.02% (36.0 um2)       1.44% (34.3 um2)       1.5%
Names                       miss, 2 faults         miss, 6 faults         contract
Reach, worst kind           22.6 um (buf)          miss: aoi22 6 cells,   25 um
                                                   xnor2 4, flop 8
Inputs tied                 546, none open         502, none open         every input
Outputs loaded              none of 295            none of 287            none
Spare flops, leaves         31 on 31               24 on 24               one per leaf
Ungated spare flops         4                      24                     tile 3
Chain                       miss, 1 fault          miss, 3 faults         direct link
FF arrival to neighbours    1.6 ps (skew 7.4)      6.0 ps (skew 18.1)     clock's skew
ring_clk spares             --                     2 on 2 leaves          2
==========================  =====================  =====================  ==================

The names and chain misses have one cause. Where a spare flop stands
more than 15 um from the flop it follows, the ECO puts a BUFx4 named
``spare_<cluster>_link_<n>`` on each side of its scan link (two in
cluster t25 of the tile, and two in each of s12, s21 and s22 of the
top).
``link`` is no kind of the naming contract, and a spare flop's scan
input must come straight from the QN of the flop it follows, so both
items miss::

   miss  names          29 clusters, 2 faults, first spare_t25_link_1 is not spare_tNN_KIND_N
   miss  chain          1 faults, first spare_t25_gflop_1 SI is not driven by a scan flop, but by spare_t25_link_1

The top also misses reach. Six cells have no AOI22, four no XNOR2 and
eight no spare flop within 25 um, all near the upper edge of the spine
at x = 187 to 204 um (first ``_10592_`` at (186.9, 112.5) um), the
farthest 25.5, 25.4 and 25.7 um from a spare of its kind. The distance
is taken between cell centres. Either the contract admits the
link repeaters or the ECO places its flops within reach of their twins,
and a spine cluster near x = 195 um is needed, before the spare check
can pass.

3 Bad cases of the spare check
==============================

Five of the six bad cases missed on their own item on the ECO's
layouts. Removing cluster t25, on which 2,884 pairs of a cell and a
kind rely alone, left up to 40 cells of the tile beyond reach (farthest
28.9 um). The case of a cluster removed from the top could not be
judged, because the top already misses reach, so the step fails.

==============================  ====================================================
Case                            Result
==============================  ====================================================
tile_cluster_removed            caught: reach, 7 to 40 cells per kind beyond 25 um
tile_flop_on_memory_clock       caught: leaves (spare_t00_flop_1 on net1688)
tile_input_floating             caught: ties (spare_t00_nor2_1/B floating)
tile_output_to_logic            caught: outputs (spare_t00_nand2_1/Y drives a gate)
top_ring_flops_one_leaf         caught: leaves (two spares on one ring_clk leaf)
top_cluster_removed             not judged, the top misses reach already
==============================  ====================================================

4 Other checks
==============

Table 3 gives the other checks and their bad cases.

=============================  ================================================  ==============================
Check                          Result on B2                                      Bad cases
=============================  ================================================  ==============================
Touched against the start      tile 328 of 28,085 (1.17%), top 317 of 17,352     3 of 3 caught
                               (1.83%), limit 2%; every change an added spare,
                               tiles and memories unchanged
Supply grid                    tile: every VDD and VSS wire and via equal to     2 of 2 caught
                               B0's; top below M8 equal to B1's
Chains and chain clocks        tile 4 chains, 2,565 flops, 2,561 links in one    2 of 2 caught
                               clock; top 38 chains, 3,119 flops, 3,113 links
Scan shift                     tile 4 chains, 2,565 flops; top 38 chains,        3 of 3 caught
                               23,639 flops; every chain passes
Four-state reset               16 of 16 netlist runs pass                        2 of 2 caught
Flat timing, top with 8       setup +101.0 ps at SS, hold +11.7 ps at FF in     1 of 1 caught (100 ps
tiles                          both modes, clock pins 62.1 ps                    hold uncertainty)
Routed clock, SLVT, hold       tile: clock pins 45.6 ps, SLVT 0.78%, hold        2 of 2 caught
share                          buffers 1.11%; top: 58.1 ps (at
                               spare_s22_flop_1), 1.39%, 3.09%; no net over 90
                               ps and no hold endpoint under 0 ps at SS or FF
                               in either mode
=============================  ================================================  ==============================

The touched check counts against B2's real starts (B0's tile, B1's top),
so its limits are 561 and 347. The hold share counts every buffer that
A0 lacks, so B2's spare buffers and scan-link repeaters are counted in
with B0's hold buffers.

The worst flat hold of both modes is now a spare flop's scan link, with
B0's 10 ps of hold uncertainty::

   pass  func FF hold     WNS 11.7 ps, TNS 0.0 ps, tile, u_tile_0/spare_t17_gflop_1/QN to u_tile_0/g_column[0].u_column.u_product.term[5]$_DFF_P_/SI

5 Run and not run
=================

The 16 steps of ``make own-checks-b2`` were run as three make streams
side by side, each step on its own, and not as one call of the target.
Two steps fail: the spare check (names and chain on both levels, reach
at the top) and its bad cases (the top's cluster case not judged). The
other 14 pass. The spare check's skew item compares FF arrivals with
the level's own extraction, and the shift-mode timing of each new link
rests on the routed and flat sessions above. ``signoff`` was not run
from these checks.
