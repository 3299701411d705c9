..
   ======================================================================
   dpc_clock_tree.rst    top clock tree and its balance against the tiles
   ======================================================================

#########################################
Top clock tree and the tiles' latency
#########################################

1 Tree
======

``clk`` enters at the west end of the strip and runs on a trunk of
BUFx12f buffers to the middle of the strip, where it splits twice, so
that the four pair taps lie at the same depth and wire length from the
pin. The trunk is repeated every 60 um or less and its nets keep double
spacing. Each tap drives the ``clk`` pins of the two tiles of its pair.
All 2,949 spine registers on ``clk`` hang on one tree, built by the tree
builder from a root at the middle of the strip. That root is fed from
the trunk's middle through delay buffers, which bring the registers'
mean arrival at SS onto the tiles' pin arrival plus the latency of the
tile's timing view (its clock tree path to the latest register).
``ring_clk`` has a tree of its own over the ring stop.

Table 1 gives the routed tree of the last run, measured by the flat
timing check (run record "Flat timing across the tiles"), with the
tiles' routed netlists and parasitics.

==========================================  =====================  =====================
Figure                                      SS                     FF
==========================================  =====================  =====================
Arrival at the eight tile ``clk`` pins      237.4 to 238.5 ps      147.0 to 147.7 ps
Tile pin to tile registers (mean)           198.0 ps               119.5 ps
Tile registers, mean of each tile           435.2 to 436.6 ps      266.3 to 267.3 ps
Spine registers                             429.6 to 444.3 ps      254.8 to 270.8 ps
Spine registers at tile ports, mean         435.2 ps               258.6 ps
Port registers against the tiles            -1.5 ps                -8.6 ps
Largest clock pin transition                48.5 ps                --
==========================================  =====================  =====================

The trunk holds 9 buffers and 4 taps, and 5 LVT delay buffers stand
ahead of the register root. Every clock pin stays under the 80 ps that
B0's frozen tree topology asks for at SS.

2 One register tree, not one a pair
===================================

The first tree gave each pair's tap a register tree of its own behind
delay buffers of its own, with each spine register on the tree of the
nearest pair. At the tree step setup missed by 10.2 ps (TNS -25.3 ps).
The binding path ran from the collector's read pointer on pair 1's tree
to a result register that placement had put in pair 2's span::

   clock_tap_1 ...  clock_delay x3  clock_registers_1 ...  524.6  read_pointer[5]/CLK
   clock_tap_2 ...  clock_delay x2  clock_registers_2 ...  553.1  res_data[30]/CLK
                                                            22.5  clock reconvergence pessimism
                                                           -10.2  slack (VIOLATED)

The two pairs' delay chains differed by 13 ps, and about 340 ps of each
clock path lay past the split, where the 5% derates count against each
other. Taking all spine registers onto one tree at the middle leaves
only that tree outside their common path. Table 2 compares the two at
the tree step, before repair, on the same placement.

==================================  ==================  ==================
Figure                              Tree for each pair  One register tree
==================================  ==================  ==================
Setup WNS at SS, tree step          -10.2 ps            +30.7 ps
Setup TNS at SS, tree step          -25.3 ps            0
Setup WNS at SS, after repair       --                  +90.4 ps
Hold buffers after repair           --                  1,057
==================================  ==================  ==================

The paths between spine and tile lose instead, since only the part of
the trunk ahead of the middle is common to both. At the tree step those
from spine registers had over 400 ps of setup slack at SS and over 50 ps
of hold slack at FF, so they can.

3 Balance after routing
=======================

The balance is set before routing, so the flat check was used to see
whether it survived. Table 3 gives the runs in order, as the mean of
the spine registers at tile ports less the mean of the worst tile's
registers, with the routed and extracted top.

===  ================================================  ==========  ==========
Run  Tree step                                         SS          FF
===  ================================================  ==========  ==========
1    balance on estimated wires                        -61.4 ps    -32.9 ps
2    trunk nets kept from repair                       +32.6 ps    +9.6 ps
3    trunk repeated every 60 um instead of 120 um      +34.1 ps    +13.3 ps
4    lack measured on global routes                    -14.9 ps    -16.8 ps
5    as run 4, tile of commit b1780c8                  -1.5 ps     -8.6 ps
===  ================================================  ==========  ==========

Run 1. Repair after the tree buffered the trunk's long nets as data
nets (three buffers on each 111 um segment), so the tiles' pins saw the
clock 140 ps later than the balance had assumed. The trunk's nets are
now kept untouched, with the trunk, taps and delay buffers.

Runs 2 and 3. The estimate of the placed trunk was about a third slower
than the routed trunk. Table 4 gives the arrival at SS at the trunk's
cells in run 2, estimated at the tree step and extracted after routing.

=======================================  ==========  ==========
Cell                                     Estimated   Routed
=======================================  ==========  ==========
Root beside the pin                      31.8 ps     30.0 ps
First repeater, 111 um on                97.8 ps     69.3 ps
Middle of the strip                      172.1 ps    115.8 ps
Joins of each half                       246.2 ps    165.4 ps
Taps                                     288.2 ps    200.5 ps
Register root, behind the delay          325.7 ps    270.1 ps
=======================================  ==========  ==========

The part from the middle to the register root, short nets and delay
buffers, came out the same, while the trunk past the middle lost 31 ps
against its estimate, so the registers ended up late. The router's
estimate prices clock trunks by the layers it expects, so the session's
clock wire setting had no effect, and shorter segments (run 3) did not
change the error. The tree step now measures what the registers lack on
global routes, once, and prices only the delay buffers' short nets on
the placement. Run 4 turned the error round to -15 ps, and run 5, on the
tile of the next commit, came to within 9 ps at both corners.

4 Open
======

- The balance is set at SS. At FF the spine registers come 8.6 ps
  before the tiles' registers, which costs that much hold margin on the
  paths into the tiles (over 50 ps of slack there).
- The target is the view's latency to the latest tile register. The
  flat mean lies about 5 ps below it, within the step of one delay
  buffer.
- The figures rest on the memories' typical views only in the tiles'
  memory paths, which the balance does not use.
