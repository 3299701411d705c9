..
   ======================================================================
   dpc_floorplan_check.rst    floorplan and scan check, seen to fail
   ======================================================================

#########################################
Floorplan and scan check
#########################################

1 Check
=======

The check reads a level's placed DEF, its settings, the package and the
locked limits, and fails on a miss of any of these: the tile's
utilization (56% within 2 points) and aspect ratio (1.2:1 within 1%), the
settings for both, keep-outs around macros, macro pins facing open core
(a band of 10 um in front of them), every tile pin on the spine edge,
the top's rows and mirroring of the tiles, channels of at most 10 um,
ports on the ends of the strip, the number of chains, every scan flop on
a chain, each chain on one clock, every scan enable driven from
``scan_en``, and the signal and supply layers. It prints the sign-off's
utilization figure beside the plan's.

Each bad input was run once with ``make check-floorplan-cases``. A case
damages a copy of the placed DEF, or adds a setting after the level's
own. Table 1 gives the cases.

=======================  ==============================================  ============================================
Case                     Bad input                                       Miss reported
=======================  ==============================================  ============================================
tile_chains              a chain cut at one flop                         chain 3 branches into 0 links after 154
                                                                         flops; 211 scan flops on no chain
tile_keep_out            a cell moved against a memory                   1 cell within the keep-out of the memory
tile_layers              a pin drawn on M7                               beat_valid on M7
tile_orientation         the west B memory unmirrored                    faces the west edge of the core
tile_outline             the die widened by 12 um                        aspect 1.363, planned 1.2
tile_pins                a pin moved to the west edge                    1 of 263 pins off the spine edge
tile_scan_enable         a scan flop's enable on a loose net             1 scan flop not enabled from scan_en
tile_utilization         a fifth of the logic removed                    49.6%, planned 56.0%
tile_settings            utilization set to 0.60                         utilization 0.60, planned 0.56
tile_signal_layers       signal layers set to M2-M7                      limit M6
top_chains               a spine chain cut at one flop                   chain 32 branches into 0 links
top_chain_clock          the ring chain's first flop on ``clk``          chain 37 shifts on clk and ring_clk
top_channels             the second column moved 4 um east               13.990 um between u_tile_0 and u_tile_1
top_keep_out             a cell moved against a tile                     1 cell within the keep-out of u_tile_2
top_layers               a port drawn on M8                              a_valid on M8
top_pins                 ``a_valid`` moved to the east end               1 of 390 ports off the ends of the spine
top_scan_enable          a spine flop's enable on a loose net            1 scan flop not enabled from scan_en
top_tiles                ``u_tile_5`` left upright                       planned R0 and MX; pins off the spine
top_signal_layers        signal layers set to M2-M8                      limit M7
=======================  ==============================================  ============================================

2 Faults found on the way
=========================

The first scan-enable case took the first instance with an ``SE`` pin,
which was a clock gate that the check did not then look at. The check
now holds the clock gates' test enables to ``scan_en`` as well, and the
case picks a scan flop.

The first orientation case read the memory's outline after turning it,
so the memory landed on the logic. The case now keeps the corner first.

A DEF holds no core, and its rows stop short of memories that stand
against the core's edge. Taken from the rows alone, the tile's core lost
its side columns and every side memory seemed to face the core's edge.
The check now takes the extent of the rows and the macros together.

3 Present state
===============

On the latest placements the top passes every item. The tile misses its
utilization (62.5% against 56%) and, at ``COLUMNS`` = 3, the orientation
of six memories, whose pins face another memory 4.6 to 6 um away. The
cases tile_utilization and tile_orientation therefore cannot be judged
on it and are listed as failed by the case run (17 passed, 2 failed);
each was seen to fail on the earlier tile that passed. The routing layer
setting is read from the flow's settings, since a DEF does not hold it.
