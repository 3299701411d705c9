..
   ======================================================================
   tile-route.rst    tile routing, memory pins and congestion
   ======================================================================

##############################
Tile routing and memory pins
##############################

1 What failed
=============

The first detailed route of the tile stopped before its first pass. No
pin of any memory could be reached::

   [ERROR DRT-0073] No access point for
   g_column\[0\].u_column.u_mem_psum.u_macro/rd_out[0] (fakeram7_128x64).
   599 pins have none ... 599 pins of blocks lie on no track of their
   layer (place_macro puts them on tracks), or fixed metal shuts them in.

A memory's pins are short M4 stubs on one side edge, every sixth M4
track (0.288 um). The floorplan placed each memory on the row grid alone
(0.270 um), which left the pins of every memory half an M4 pitch off the
tracks. The psum memory of column 0 stood at y = 1.080 um, so its pin
``rd_out[0]`` lay at 1.140 um, midway between the tracks at 1.116 and
1.164 um.

2 Fix
=====

The floorplan now moves a memory by whole rows, nearest first and within
the core, until the centre of its pins stands on an M4 track. Row and M4
pitch meet every eight rows (2.16 um), so no memory moves by more than
four rows (1.08 um). Table 1 gives the gaps of the last netlist run
against the planned ones.

=====================================  =========  =========
Gap                                    Planned    Placed
=====================================  =========  =========
Core's north edge to the B memories    2.70 um    3.36 um
B memory to partial-sum memory         4.00 um    4.32 um
Core's south edge to the south row     0          1.08 um
=====================================  =========  =========

With that change the router reaches every memory pin, and detailed
routing closed in six passes.

3 Congestion and routing
========================

Global routing on M2 to M6 ends without overflow. The first routes
overflowed 3,027 tracks on 437 gcell edges, which the router's rounds
removed. The tightest spot is a 2.2 um square at the middle of the tile,
above the product logic between the column stacks, at 104% of what
detailed routing can fill; 0.1% of the die is above 100%. No layer
adjustment was set. The incremental routes after repair leave one track
short on one gcell edge, which detailed routing absorbs.

Table 2 gives the use of each layer after global routing, and its wire
after detailed routing, for the last netlist run (COLUMNS = 3, 26,471
cells after synthesis).

=====  ======  ===========
Layer  Usage   Wire (um)
=====  ======  ===========
M2     10.7%   22,903
M3     20.6%   35,643
M4     19.3%   19,648
M5     14.3%   25,383
M6     10.6%   10,846
=====  ======  ===========

Table 3 gives the timing of the same netlist at each step from placement
on, worst slack at SS for setup and at SS and FF for hold. TNS was 0 at
every step.

====================================  ==========  ==========  ==========
Step                                  Setup SS    Hold SS     Hold FF
====================================  ==========  ==========  ==========
Placement, ideal clock                54.1 ps     --          --
Tree built, before repair             62.6 ps     -29.4 ps    -21.9 ps
Tree repaired                         148.3 ps    30.3 ps     10.0 ps
Global route                          147.1 ps    26.6 ps     8.9 ps
Repair on global routes               159.1 ps    29.9 ps     12.3 ps
Detailed route, extracted             169.1 ps    30.9 ps     10.7 ps
====================================  ==========  ==========  ==========

Detailed routing went from 1,267 violations after the first pass to none
after the sixth. check_antennas finds nothing, because the kit has no
antenna rules. Hold buffers cover 0.77% of the cell area (330 buffers).
The stages from the floorplan to the three timing views took 1 min 22 s
on four threads.

4 Not checked
=============

Whether the 6 um channels between the south-row memories at COLUMNS = 3
would hold denser logic was not tried; they route at the present
netlist.
