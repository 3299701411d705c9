..
   ======================================================================
   tile-drc.rst    tile faults found at the top's sign-off
   ======================================================================

#########################################
Tile faults found at the top's sign-off
#########################################

1 Faults
========

The top's sign-off runs on the tile of commit b1780c8 (run record "Top
sign-off runs") found two faults that lie in the tile's layout::

   fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (44.63, 11.43) ...
   fail rules/Lef58EolKeepOut/M5: 16: inst:u_tile_0 and net1639 at 33.504 91.582 um ...

The tile's own DRC in sign-off passed on the same GDS, because its deck
ran on 36 of the die's 110 windows and none of them held the place. The
kit's rule M4.S.2, run alone over the whole tile, found it at nine
places.

2 M4 spacing at a memory's pin edge
===================================

All nine places lie on the east edge of the third column's B memory
(MY, pins east at x = 44.692 um), at y = 2.21 to 40.61 um in steps of
2.304 um::

   M4.S.2 edge: (44.632,11.436;44.632,11.424)
   M4.S.2 edge: (44.668,11.424;44.668,11.436)

A memory's M4 supply rails end 24 nm short of its pin stubs, and every
eighth pin stands level with a VSS rail. The grid's VSS strap at 44.52
to 44.64 um crosses the rails' ends, and its via onto each rail reaches
x = 44.632 um on M4. The wire that the router brings to the pin starts
at 44.668 um, 36 nm away, where the rule wants 40 nm. The router's check
reads the memory's abstract and does not see it. No other memory has a
strap that close to its pin edge.

The floorplan now takes out, after the grid is built, every grid via on
a memory's rail whose M4 lies within 40 nm of a signal pin of that
memory on the same track. Nine vias go, all on that strap. The strap of
the same net 5.4 um further in still feeds every rail.

3 Stub under a tile pin
=======================

The abstract of the tile drew the pin ``scan_out[1]`` from y = 91.59 um
and an obstruction of 17 nm below it::

   RECT  33.504 91.59 33.528 92.07 ;      pin
   RECT  33.504 91.573 33.528 91.59 ;     obstruction

This is the M5 landing of the tile's own via into the pin. The lowest M4
track in every pin lay 6 nm inside its inner end, and a via there
reaches 23 nm down on M5. The abstract shows all metal outside the pins
as obstruction, that of the pin's own net too, so the top sees a foreign
shape in the pin's end-of-line keep-out. 43 pins had such a via. The
router's checker, run on the top's routed DEF around tile 0's pins,
gave the same two markers at ``scan_out[1]`` and none at the others.

The first fix lengthened the pins so that the inner end stands half an
M4 pitch below a track (91.572 um, 0.498 um long), which keeps a via on
the lowest track inside the pin. The router then put the via on the
track just below the pin instead, with 47 nm of landing below the end,
at 44 pins. The router's via-in-pin layer options changed nothing.
The floorplan therefore also draws an M5 blockage one wire wide, one
spacing below the pins' ends, from 13.496 to 96.400 um, so that no wire
enters a pin from below. A blockage 0.2 um wide gave 294 spacing
violations against the pins, because the kit wants 72 nm from wide
metal.

The views stage now stops where metal of a pin's own net sticks out of
the pin by less than one pitch of its layer. It failed on the tile of
commit b1780c8 and on the first fix::

   FLOW FAIL: views: 43 pins have a stub of their own net past their end, first beat_block[1]
   FLOW FAIL: views: 44 pins have a stub of their own net past their end, first beat_block[2]

4 Results
=========

Table 1 compares the tile of commit b1780c8 with the tile after both
fixes. The flow figures come from the finish stage. The sign-off figures
come from a run of the layout, timing and decks groups, which passed
every check that it ran.

=============================================  ==================  ==================
Figure                                         b1780c8             After
=============================================  ==================  ==================
M4.S.2 places, rule alone over the tile        9                   0
Sign-off drc (36 of 110 windows)               pass                pass
Pins with a stub of their own net              43                  0
End-of-line markers at tile 0's pins, top's    2                   0 on M5
routed DEF
Pin length                                     0.480 um            0.498 um
Routing violations                             0                   0
Setup WNS at SS, flow                          +138.5 ps           +167.7 ps
Hold WNS at SS and FF, flow                    +30.4, +11.1 ps     +29.0, +9.3 ps
Hold buffers, share of cell area               351, 0.88%          300, 0.68%
Cells, cell area                               27,784, 3,569.5     27,899, 3,583.2
                                               um2                 um2
Setup and hold slack, sign-off                 --                  +171.8, +7.5 ps
Power, static drop, sign-off                   --                  44.4 mW, 0.87%
=============================================  ==================  ==================

The top, placed again on the new views, reached placement with a WNS of
+46.4 ps.

5 Not checked
=============

The top was not routed on the new views. Its routed DEF of the sign-off
runs, checked against the new abstract, has no end-of-line marker at the
pins, but its old wires now cross the new obstruction: 2 shorts on M5,
where two top nets ran inside tile 0's margin under ``scan_in[3]`` and
``scan_out[3]``, and 34 shorts, 7 spacing and 3 end-of-line markers on
M6, where the tile's wires moved. Only the top's own routing check on a
new route decides. The whole-tile M4.S.2 count comes from that rule
alone, not from the full deck, and the sign-off deck still sees only its
36 windows. The tile's clock check was not repeated. The sign-off's
hold at FF is +7.5 ps, and the memory figures are estimates.
