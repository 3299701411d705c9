..
   ======================================================================
   dpc_floorplan.rst    top floorplan, supply mesh and first drop estimate
   ======================================================================

#########################################
Top floorplan and supply mesh
#########################################

1 Run
=====

The top was synthesized with the tiles as black boxes and floorplanned
by the top's floorplan script at ``COLUMNS`` = 3. The tile's abstract and
its timing views were written from the tile's placed database, because
the tile's own views did not exist yet. Every figure that rests on them
is an estimate.

Table 1 gives the outline as derived in the specification, section 9.4.

==================================  =====================================
Figure                              Value
==================================  =====================================
Tile outline                        98.550 x 82.620 um
Tile origin grid                    1.728 um (site, M5 and M7 tracks)
Tile step and channel               101.952 um, 3.402 um
Nets across the middle of the strip 330
Strip height                        22.680 um (84 rows)
Top outline                         404.406 x 187.920 um
Ports                               303 on the west end, 87 on the east
==================================  =====================================

2 Strap offsets
===============

The first grid put the M7 straps 0.272 um west of the landings, and VSS
where VDD belonged. The offset of ``add_pdn_stripe`` places the centre of
the first strap, not its edge, and a grid starts with ground unless told
otherwise. The script now gives centres and starts each grid with power.

Table 2 gives the first straps over tile 0, whose landings are at 2.56 um
(VDD) and 7.68 um (VSS).

========  =====================  =====================
Net       Before (M7 centre)     After (M7 centre)
========  =====================  =====================
VDD       2.288 um, on VSS       2.560 um
VSS       7.408 um, on VDD       7.680 um
========  =====================  =====================

3 Landings on every tile
========================

A first version stepped the tiles by a whole number of landing pitches,
so that one set of M7 straps served all tiles, and rounded the step to
the sites. That put the farthest tile's landings 48 nm off and widened
the channels to 9.99 um. The specification puts the tile origins on the
1.728 um grid instead, with the smallest step that leaves the 2 um halo,
and draws the M7 straps over each tile from its own west edge. The top
now does so with one macro grid for each tile; the strip keeps M7 straps
of its own, which the tiles' grids cut out over the tiles.

Over tile 1 (origin 101.952 um) the first VDD strap stands at 104.512 um
and the first VSS strap at 109.632 um, 2.56 and 7.68 um from its edge,
in the lower and the upper row alike.

4 Drop estimate
===============

The drop was estimated on the placed top with the bump sites of the
floorplan as the only sources, M8 and M9 at 0.401 ohm a square as the
sign-off takes them, and each tile drawing a set power. The spine's cells
took their own estimated power. These are estimates, not the sign-off's
figure, which comes from the workload run.

The first mesh had two M6 straps across the strip and M5 straps of
0.12 um. The worst drop was then in the spine's middle rows, far from
any M6 strap. Table 3 gives the runs that set the mesh, at 30 mW a tile,
on the first outline at ``COLUMNS`` = 2 (358.722 x 164.160 um).

=============================================  ==========  ==========
Mesh                                           VDD         VSS
=============================================  ==========  ==========
M6 2 straps in the strip, M8 1.6 um every 8    1.98%       2.09%
M6 4 straps in the strip, M8 1.6 um every 8    1.33%       1.70%
M6 4 straps in the strip, M8 1.6 um every 6    1.35%       1.44%
=============================================  ==========  ==========

The strip now carries the tile's own M5 and M6 straps, every 5.4 um, as
the specification asks. Table 4 gives the drop of the final floorplan on
the specification's bump grid (10 x 5 sites, 25 a rail).

===============  ===========  ==========  ==========
Power a tile     Cluster      VDD         VSS
===============  ===========  ==========  ==========
22 mW            191 mW       0.90%       1.02%
30 mW            255 mW       1.22%       1.39%
40 mW            335 mW       1.63%       1.85%
===============  ===========  ==========  ==========

The tile's placed database gave 23 mW at SS with 20% input activity and
no clock tree, so the 2% share holds with some margin at the powers
expected. The M8 straps are 1.6 um every 6 um for each net and the M9
straps 1.6 um every 8 um, a pair either side of each bump column.

5 Not checked
=============

DRC of the mesh above M6 (the cut pitches of V6 and V8) and the
sign-off's own drop analysis were not run; both need a routed top.
