..
   ======================================================================
   dpc_route.rst    top clock tree to routing, and the strip's crowding
   ======================================================================

####################################
Top routing and the strip's crowding
####################################

1 Run
=====

The top was taken from its placement through the clock tree, routing
and fill by ``make top``, with the routed tile of commit b1780c8 (its
views, GDS, netlist and parasitics copied to the top's build folder, so
that a rebuild of the tile could not change them under the run). Signals
route on M2 to M7 and clock nets between buffers on M4 to M7. After the
tree the constraints are read again, setup and then hold are repaired at
SS and FF with 10 ps of hold margin, and the cells are legalized. After
global routing the same repair runs on the global routes.

Table 1 gives the timing at each step, worst setup slack and its total
at SS and the worst hold slack at SS and FF. Before the tree the clocks
are ideal and hold is not repaired.

==============================  ==========  ==========  ==========  ==========
Step                            Setup SS    TNS SS      Hold SS     Hold FF
==============================  ==========  ==========  ==========  ==========
Placement                       +67.4 ps    0           --          --
Tree built, before repair       +43.2 ps    0           -67.5 ps    -53.3 ps
Tree repaired                   +151.0 ps   0           +23.3 ps    +10.1 ps
Global route                    +114.3 ps   0           +27.0 ps    +1.0 ps
Repair on global routes         +125.4 ps   0           +40.9 ps    +11.7 ps
Detailed route, extracted       +153.1 ps   0           +39.9 ps    +13.7 ps
==============================  ==========  ==========  ==========  ==========

The hold misses after the tree are at the ports: an input's minimum
delay of 0 counts from the registers' mean arrival, which the 5%
derates then split by about a tenth of the 435 ps latency. Hold repair
put 962 buffers in, 82.8 um2 or 3.42% of the cell area (limit 8%). The
stages from the floorplan to the GDS took 1 min 15 s on four threads,
16.6 s of it in detailed routing.

2 Global route
==============

Global routing ends without overflow. The first routes overflowed
53,254 tracks on 8,274 gcell edges, and five rounds removed it. The
tightest place left is a 2.3 um square at (230.3, 95.8) um, at 115% of
what detailed routing can fill, and 0.9% of the die is above 100%. The
tiles take M1 to M6 over 87% of the die, so that is about 8% of the
strip. Table 2 gives the use of each layer.

=====  ======  =========================================
Layer  Usage   Use
=====  ======  =========================================
M2     16.3%   cell access, short horizontal wires
M3     5.2%    vertical wires in the strip
M4     21.4%   long horizontal buses
M5     1.3%    pins of the tiles
M6     8.2%    long horizontal buses and the trunk
M7     0.4%    taps down to the tiles' ``clk`` pins
=====  ======  =========================================

A map of cell area in 10 x 2.16 um bins showed where the crowding comes
from. The collector's entries, about 1,700 registers, are packed at 50
to 87% between x = 120 and 310 um, while the strip is nearly empty east
of 310 um, and every hot spot lies in the five rows nearest the lower
tiles' pins, where about 300 pins of each tile enter the strip on M5
within 43 um. Spreading the cells was tried once, on the earlier tile
of commit 13e69d4, with the placement density lowered from 0.55 to
0.40. Table 3 compares the two.

=====================================  ============  ============
Figure                                 Density 0.55  Density 0.40
=====================================  ============  ============
Overflow of the first routes (tracks)  55,709        59,307
Tightest area                          116%          117%
Share of the die above 100%            0.9%          1.0%
Setup WNS at SS after the tree repair  +90.4 ps      +25.7 ps
=====================================  ============  ============

It bought nothing and cost setup slack, so the density stays at 0.55.
The crowding follows the tiles' pin plan, and detailed routing clears
it.

3 Detailed route
================

Detailed routing went from 1,528 violations after the first pass to
none after the ninth, and the router's report is empty. The kit has no
antenna rules. The router kept the trunk's double spacing on all but
5 um of its nets, and warned of metal within reach of the die's edge at
four port pins of the east end (``ring_out_data``), which lie inside
the die.

The router's own check passed, but the sign-off's fresh check of the
same layout found 16 markers of end-of-line keep-out on M5, two at the
pin ``scan_out[1]`` of each tile (run record "Top sign-off runs",
section 2).

4 B0 counts
===========

On the routed top 5 data nets exceed 90 ps at SS (90.4 to 104.5 ps, all
under the 120 ps limit) and no hold endpoint is under 10 ps at either
corner, 0.03% of the 18,301 instances against the 2% that would change
A0's flow.
