..
   ======================================================================
   integration.rst    notes for the chip team on Biggar-DPC
   ======================================================================

############################
Biggar-DPC integration notes
############################

1 Design
========

Biggar-DPC is the MX block dot-product cluster of a training
accelerator, delivered as one hard block, ``dpc``, in ASAP7 for a 900
MHz core clock. The chip carries 512 clusters on a daisy-chained
register ring. Each cluster holds eight hardened tiles (``dpc_tile``) in
two rows of four and a spine between the rows. With three columns a tile
(``COLUMNS`` = 3) the cluster holds 56 memories and performs 192, 384 or
768 multiply-accumulates a cycle in MXINT8, MXINT4 and MXINT2 (workload
of sign-off run 24).

Every data port is valid/ready and registered next to its pin. The
Biggar-DPC specification gives the function and the derivation of every
size and budget, and the Biggar-DPC interface document gives the ports
and their ordering rules. Run numbers below are those of the run table.

2 Revisions and grades
======================

Two revisions and one faster grade are delivered. B0 is an ECO on A0's
routed tile and top for the stricter hold and slew rules of the next
stepping. It adds, resizes or moves cells, touching at most 4% of each
level's instances, and keeps the RTL, pins, outline, memory placement,
supply grid and clock-tree topology of A0. C0 is the grade for chips
that run the core clock at 1.0 GHz. It is the same RTL built again at
both levels for a 1.000 ns clock under B0's rules, with A0's outline,
pins (layer, shape, edge and order), bump sites and tile places. A
floorplan, bump plan and routing made for A0 therefore hold for B0 and
C0 alike, and C0 is placed in the same slot. Table 1 gives the rules of
the three. Revision B1 adds an overflow flag to B0 (section 11), and
revision B2 adds spare cells to B1 (section 12).

==========================  ======================  ======================  ======================
Rule                        A0                      B0                      C0
==========================  ======================  ======================  ======================
Levels                      ``dpc_tile``, ``dpc``   ``dpc_tile_b0``,        ``dpc_tile_c0``,
                                                    ``dpc_b0``              ``dpc_c0``
``clk`` period              1.111 ns                1.111 ns                1.000 ns
Setup uncertainty           33 ps                   33 ps                   33 ps
Hold uncertainty            5 ps                    10 ps                   10 ps
Maximum transition          120 ps                  90 ps                   90 ps
Port delays                 section 11.2            as A0                   as A0, in ns
Static drop, tile and top   0.9% and 2.1%           0.9% and 2.1%           0.9% and 2.1%
==========================  ======================  ======================  ======================

C0 differs from A0 at the chip's boundary in three ways. Its constraints
carry the 1.000 ns clock, 10 ps of hold uncertainty and 90 ps of
transition, with the same port delays in ns, so a chip timer keeps the
external delays it planned for A0 and each port's share of the cycle is
111 ps shorter. It draws more power, 403 mW for the cluster in the
workload at 1.0 GHz (run 60) against 361 mW at 900 MHz, which is
576 mA, or 20.6 mA a ``VDD`` bump on average. And its top draws M7
straps over the tiles at half of A0's pitch (2.56 um), inside the block.
The M8 and M9 mesh, the bump sites and every pin are A0's.

All three are signed off at both levels. A0 and B0 were released as
1.0 (``SIGNOFF PASS`` in runs 34 to 37, and with ``--release`` in runs
38 to 41). Release 1.1 added C0 (``SIGNOFF PASS`` in runs 59 and 60,
and with ``--release`` in runs 63 and 64) and signed off A0 and B0 again
with the figures of 1.0 (runs 57, 58, 61 and 62). The closure note gives
the figures of every revision.

3 Outline and placement
=======================

The block is a rectangle with its origin at the lower-left corner. Table
2 gives its outline and the placement inside it (specification, section
9.4).

==========================  ==============================================
Item                        Value
==========================  ==============================================
Outline                     446.742 x 206.820 um (92,395 um2)
Tiles                       109.782 x 92.070 um, at a pitch of 112.320 um
                            with channels of 2.538 um
Lower row                   tiles 0 to 3, unmirrored
Upper row                   tiles 4 to 7, mirrored about the x axis
Spine strip                 22.68 um high, from y = 92.070 to 114.750 um
Signal layers               M1 to M7
Supply mesh                 M8 and M9 over the whole block
==========================  ==============================================

The block takes every layer up to M9, so the chip routes nothing across
it. Clusters chain from west to east, because the ring and the scan
chains enter on the west edge and leave on the east edge.

4 Pins
======

Every signal pin stands on the west or east edge, inside the spine
strip. Each interface is a group on one layer, which fills its layer
upward from the south edge of the strip, bit 0 of each bus first, on
every second track (0.096 um on M4, 0.128 um on M6). A pin is 0.48 um
long and as wide as its layer's wire (0.024 um on M4, 0.032 um on M6),
and it touches the edge. Table 3 gives the groups from south to north,
with their pin centres on the routed top of run 22.

=====  =====  ==================================================  ====  ===================
Edge   Layer  Ports                                               Pins  Centres, y (um)
=====  =====  ==================================================  ====  ===================
west   M4     ``res_ready``, ``res_valid``, ``res_tag``,          46    92.124 to 96.444
              ``res_data``
west   M4     ``b_ready``, ``b_valid``, ``b_addr``, ``b_data``    79    96.780 to 104.268
west   M4     ``a_ready``, ``a_valid``, ``a_format``,             76    104.604 to 111.804
              ``a_scale``, ``a_data``
west   M6     ``scan_en``, ``test_mode``, ``scan_in``             40    92.112 to 97.104
west   M6     ``rst_n``, ``clk``                                  2     97.488 and 97.616
west   M6     ``ring_clk``, ``ring_rst_n``, ``ring_id``,          60    98.000 to 105.552
              ``ring_in_valid``, ``ring_in_data``
east   M4     ``scan_out``                                        38    92.124 to 95.676
east   M6     ``ring_out_valid``, ``ring_out_data``               49    92.112 to 98.256
=====  =====  ==================================================  ====  ===================

The west edge holds 303 pins and the east edge 87. The port budgets are
those of the specification, section 11.2, and the constraints of each
mode carry them.

5 Power and bumps
=================

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical. Its
top layers form a mesh that the chip's bumps feed. Table 4 gives the
straps of the routed top of run 22, with the widths and pitches of the
specification, section 10.1. Every strap runs across the whole block.

=====  ==========  ==========  ============================  ============================
Layer  Direction   Width (um)  ``VDD`` centres (um)          ``VSS`` centres (um)
=====  ==========  ==========  ============================  ============================
M9     vertical    3.0         x = 2 + 8k, 56 straps         x = 6 + 8k, 55 straps
M8     horizontal  2.0         y = 1.5 + 6k, 35 straps       y = 4.5 + 6k, 34 straps
=====  ==========  ==========  ============================  ============================

The block assumes bumps on a 40 um grid, half a pitch in from its
lower-left corner, ``VDD`` and ``VSS`` in a checkerboard. Its outline
holds 11 x 5 sites, 28 for ``VDD`` and 27 for ``VSS``. Table 5 gives the
sites by row. Each site covers the two M9 straps of its net that lie
within 8 um of its centre (a pad of 16 um), and the block's drop
analysis is fed only there. The top's abstract gives every M9 strap as
a pin of its net, so the bumps land on pins.

===============  ===================================  ===================================
Row, y (um)      ``VDD`` sites, x (um)                ``VSS`` sites, x (um)
===============  ===================================  ===================================
20, 100 and 180  20, 100, 180, 260, 340, 420          60, 140, 220, 300, 380
60 and 140       60, 140, 220, 300, 380               20, 100, 180, 260, 340, 420
===============  ===================================  ===================================

The static drop is limited to 3% of the supply on each rail, and the
block's own levels take the whole of it (specification, section 10.2).
Table 6 gives the shares.

================================================  =====  =========
Part                                              Share  At 0.70 V
================================================  =====  =========
Chip supply up to the bumps                       none
Top, from the bumps to the tiles and strip cells  2.1%   14.7 mV
Tile, from the M7 landings to its cells           0.9%   6.3 mV
Total                                             3%     21.0 mV
================================================  =====  =========

The block's analysis holds every bump site at 0.70 V. The chip's own
supply up to the bumps may therefore use none of the 3%, and any static
drop there comes on top of the block's figures.

The top's sign-off run 24 measured 361 mW for the cluster in its
workload at 1.111 ns, which is 516 mA, or 18.4 mA a ``VDD`` bump on
average. It read 1.93% on ``VDD`` and 2.03% (14.2 mV) on ``VSS``. The
tile's sign-off run 23 read 0.77% (5.38 mV) at 44.4 mW a tile. These
figures are estimates (section 10).

6 Clocks and resets
===================

Both clocks come from the chip, and the block divides neither of them.
Table 7 gives the clock and reset ports, all on M6 at the west edge.

==============  ==============================  ====================================================
Port            Function                        Inside the block
==============  ==============================  ====================================================
``clk``         core clock, 1.111 ns (900 MHz)  a balanced trunk along the spine with a tap at each
                                                tile pair, and a tree of its own in each tile
``ring_clk``    ring clock, 10 ns,              the ring stop only
                asynchronous to ``clk``
``rst_n``       core reset, active low          asynchronous assertion, release through a
                                                synchronizer, then register stages to the tiles
``ring_rst_n``  ring reset, active low          asynchronous assertion, release through a
                                                synchronizer
==============  ==============================  ====================================================

On the routed top of run 22 the trunk reaches the tiles' clock pins
243.5 to 248.1 ps after ``clk`` at SS. The top's registers follow
``clk`` by 420.2 to 434.5 ps at SS (mean 424.7 ps) and 247.5 to 265.0 ps
at FF (mean 253.1 ps), and the skew across the top and all tile
registers is 13.3 ps at SS and 17.9 ps at FF (specification, section
11.6). Every port budget counts from the mean clock arrival at the
block's registers, so the chip must balance its own registers against
that insertion delay. The arcs of the Liberty views include it at each
corner.

The chip may reset either domain alone, and the specification, section
7.2, states what each reset does. The core reset ends inside at the
second rising edge of ``clk`` after ``rst_n`` rises and reaches the
tiles three edges later. Until then ``a_ready``, ``b_ready`` and
``res_valid`` are 0, and they fall at the assertion of ``rst_n``.
``rst_n`` also reaches a synchronizer on ``ring_clk``, so that the ring
stop refuses reads and writes from the assertion of ``rst_n`` to the
fourth ring edge after its rise, however short the pulse. The ring stop
ignores ``ring_in_valid`` while it is in reset. The constraints bound
each reset pin to one period of the clock that it resets.

7 Register ring
===============

The block is one stop of the chip's register ring, on ``ring_clk``.
Every 48-bit packet sampled on ``ring_in_valid`` and ``ring_in_data`` at
a ring edge is driven on ``ring_out_valid`` and ``ring_out_data`` from
the next ring edge, so each stop adds one ring cycle. A read or write
whose STOP field equals ``ring_id`` is answered in place with an
acknowledge or a refusal, and every other packet passes unchanged. A
refused write must be sent again. The specification, section 6, gives
the packet and the registers.

``ring_id`` is a strap of 9 bits that the chip ties to the cluster's
stop number (0 to 511). It must not change while the ring runs, and it
is timed as a static input, bounded to one ring period with no hold
check. The ring ports have 5 ns budgets in and out.

8 Modes and scan
================

The block is constrained in two modes. Each mode's constraints hold
``scan_en`` and ``test_mode`` by case analysis, as Table 8 gives.

=========  ==========  ============  ===========  =============
Mode       ``clk``     ``ring_clk``  ``scan_en``  ``test_mode``
=========  ==========  ============  ===========  =============
``func``   1.111 ns    10 ns         0            0
``shift``  10 ns       10 ns         1            1
=========  ==========  ============  ===========  =============

``scan_en`` selects the scan inputs of every flop and opens every clock
gate. ``test_mode`` bypasses the spine's four reset synchronizers (core,
port, ring and the ring stop's copy of the core reset), so that the pins
drive the internal resets directly, and it reaches nothing else. Capture
with ``test_mode`` at 1 and ``scan_en`` at 0 is not a constrained mode.

Every flop is on a chain except the reset synchronizers' flops, the ring
stop's two flops that stretch its copy of the core reset, and the first
stage of each data synchronizer. Each tile has four chains and the spine
six, 38 in all, each on ports of its own. Table 9 gives the chains with
their lengths on the layouts of commit 8be9ba9 (tile of run 23, top of
run 22).

=======================================  =============================  ============  ===================
Ports                                    Chain                          Shift clock   Length (flops)
=======================================  =============================  ============  ===================
``scan_in[4t+k]``, ``scan_out[4t+k]``    chain k of tile t (t 0 to 7,   ``clk``       633, 634, 633 and
                                         k 0 to 3)                                    634 for k 0 to 3
``scan_in[36:32]``, ``scan_out[36:32]``  spine, core domain             ``clk``       588, 588, 589, 588
                                                                                      and 589
``scan_in[37]``, ``scan_out[37]``        spine, ring domain             ``ring_clk``  150
=======================================  =============================  ============  ===================

The kit's scan flop has only an inverted output, so every link inverts,
and a chain of odd length inverts from its input to its output.

9 Hand-off views
================

``make handoff`` writes the views into one folder for each revision and
level (``build/handoff/a0``, ``b0``, ``c0``, ``b1`` and ``b2``), so that
each revision delivers a tile folder and a top folder. Table 10 gives
the views of one level. Every view of B0, C0, B1 and B2 is delivered
again, though their pins and outline are those of A0, and B1's tile
folder holds B0's tile views.

=======  ================================  ====================================================
View     File                              Content
=======  ================================  ====================================================
GDS      ``dpc.gds``                       layout of the level, with the tiles' layout merged
                                           in at the top. The memories ship no layout and
                                           stay empty cells, so chip DRC and LVS take them as
                                           black boxes.
LEF      ``dpc.lef``                       abstract with the outline, the pins and the
                                           obstructions
Liberty  ``dpc_SS.lib``, ``dpc_TT.lib``,   timing model at SS (0.63 V, 100 C), TT (0.70 V,
         ``dpc_FF.lib``                    25 C) and FF (0.77 V, 0 C), each written alone
                                           from the functional constraints without driving
                                           cells
Netlist  ``dpc.v``                         routed gate netlist with the scan chains. The top's
                                           netlist instantiates ``dpc_tile``, whose netlist is
                                           in the tile's folder.
SPEF     ``dpc.spef``                      one extraction for every corner, since the kit has
                                           one set of RC rules. The tile's file applies to
                                           each of its eight copies.
SDC      ``dpc.func.sdc``,                 constraints of each mode. B0's carry 10 ps of hold
         ``dpc.shift.sdc``                 uncertainty and 90 ps of maximum transition, and
                                           C0's a 1.000 ns ``clk`` as well.
=======  ================================  ====================================================

The tile's folder holds the same views under the name ``dpc_tile``. The
constraints source the sign-off command's own SDC procedures
(``/opt/signoff/sdc.tcl``), which refer each port delay to a register
clock pin at the mean clock arrival, so a chip timer that reads them
needs that file.

10 Estimates
============

The memories have a typical view only (0.70 V, 25 C) and no layout.
Table 11 gives the figures that rest on them, all of which are
estimates.

==================================================  ==================================================
Figure                                              Rests on
==================================================  ==================================================
Timing at SS and FF of every memory path, in the    the typical view at every corner, derated by 10%
tile's setup and hold slack and in the tile's       in place of 5%
Liberty arcs from its input pins to the memories
Memory setup and hold of 50 ps at every corner      the typical view
Memory clock lead at FF (47.6 to 53.8 ps) and the   the typical view (specification, section 11.6)
FF clock arrivals of section 6
Power, 38.0 of the tile's 44.4 mW (run 23) and      the memories' power in the typical view
the cluster's 361 mW (run 24), C0's 49.5 and
402.8 mW (runs 59 and 60), and the bump
current
Static drop, tile 0.77% and top 2.03% and 1.93%,    the power above
C0's 0.75% and 1.78%
DRC and LVS of the tile and the top                 the memories as black boxes
==================================================  ==================================================

11 Revision B1
==============

B1 is B0 with one more error flag. ERROR (register 1 on the ring) gains
bit 3, OVERFLOW, which is set when a result of +infinity or -infinity
(0x7F800000 or 0xFF800000) is taken from the results port. The cluster
gives an infinity only where a row's rounded sum lies beyond the FP32
range, so the bit says that a result has overflowed since it was last
cleared. Software can read ERROR after a pass instead of testing every
result for an infinity, and needs to search the results only when the
bit is set. The bit is cleared by a ring write to ERROR with bit 3 at 1,
which leaves the other bits as they are, and by a core reset. A ring
reset alone keeps it. In A0, B0 and C0 the bit reads 0 and a write of
it has no effect.

A ring read returns the ring stop's mirror of ERROR, which the core
domain refreshes continuously. A set or a clear therefore shows in every
read that reaches the cluster more than five ring cycles after it
(specification, section 6.3), but a read that reaches the cluster right
after the last result of a pass can still return the old value.
Software that reads a 0 at once should read ERROR again, six or more
ring cycles later, before it takes the pass as free of overflow. The
Biggar-DPC interface, section 4, gives the bit in full, with its
collisions and its behaviour under each reset.

Nothing else changes at the block's boundary. The ports, pins, outline,
bump sites, supply grid, constraints and timing budgets, throughput and
latency are B0's, and so are every other register and every result.
The tiles and their views are B0's, unchanged. Inside the spine the
three new flops are on scan chains, by clock domain, so three chains
are one flop longer than B0's and a tester must take B1's chain lengths.
Table 12 gives them. The chain ports of Table 9 are unchanged.

=====  ==============  =========  =========
Chain  Clock           B0 length  B1 length
=====  ==============  =========  =========
33     ``clk``         588        589
34     ``clk``         589        590
37     ``ring_clk``    150        151
=====  ==============  =========  =========


12 Revision B2
==============

B2 is B1 with spare cells in the tile and in the spine, so that a fix
found after B2's base layers are made can be done in metal alone, with
the same cells in the same places. The spares add no function. Every
spare input is tied and every spare output is unloaded, except a spare
flop's output, which carries its scan link. The ports, pins, outline,
bump sites, supply grid, constraints, timing budgets, registers,
throughput and latency are B1's, and B2 behaves as B1 at every pin.
Only the scan chains are longer. The Biggar-DPC specification,
section 15, gives the rules of the spares.

B2 has two levels, ``dpc_tile_b2`` (B0's routed tile with spares) and
``dpc_b2`` (B1's routed top with spares in the spine, on eight B2
tiles). ``make handoff`` writes both into ``build/handoff/b2``, the
tile's views under the name ``dpc_tile`` and the top's under ``dpc``,
with the views of Table 10. The B2 top must be used with the B2 tile's
views, whose chains are longer than B0's and whose layout holds the
tile's spares.

Every spare flop stands on a chain of its clock, right after a flop
on the same clock leaf, so that a change that uses one needs no new
scan wiring. No scan port is added, the chain ports of Table 9 are
unchanged, and every link still inverts, so a chain of odd length
inverts from its input to its output. A tester must take B2's lengths.
Table 13 gives them against the start, B0's tile (whose chains are
A0's) and B1's top. A tile's chain k leaves the cluster on
``scan_out[4t+k]`` of each tile t, so each tile chain of the table
stands for eight chains of the cluster.

=====  =====  ============  =====  ===  =====
Chain  Level  Clock         Start  B2   Added
=====  =====  ============  =====  ===  =====
0      tile   ``clk``       633    642  9
1      tile   ``clk``       634    639  5
2      tile   ``clk``       633    643  10
3      tile   ``clk``       634    642  8
32     top    ``clk``       589    596  7
33     top    ``clk``       589    591  2
34     top    ``clk``       589    605  16
35     top    ``clk``       588    588  0
36     top    ``clk``       589    589  0
37     top    ``ring_clk``  152    154  2
=====  =====  ============  =====  ===  =====

Table 14 lists the spare clusters, for the engineer who makes a later
metal-only change. A place is the mean of the lower-left corners of the
cluster's cells, in the level's own coordinates, which for the tile are
those of an unmirrored tile of the lower row. The spares are counted by
kind, and each cluster also holds one TIEHI and one TIELO. The clock and
the clock gate are those of the cluster's spare flops, where
``column N`` is the gated clock of the tile's column N. Links are the
repeaters of a spare flop's scan link and are not free to use.

=======  =====  =================  ======  ======  ================================  ============  ==========  =====
Cluster  Level  Region             x (um)  y (um)  Spares                            Flop clock    Clock gate  Links
=======  =====  =================  ======  ======  ================================  ============  ==========  =====
t00      tile   control west       40.8    82.0    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       none        1
                                                   oai22 1, xnor2 1, buf 1, flop 2
t01      tile   control east       67.9    83.7    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 2
t02      tile   column 0 exponent  20.1    27.4    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 0    1
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t03      tile   column 0           10.4    7.2     nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 0    0
                accumulator                        oai22 1, xnor2 1, buf 1, gflop 1
t04      tile   column 0 resolve   18.6    7.2     nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 0    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t05      tile   column 0 drain     25.1    36.6    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 0    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t06      tile   column 0 memory    52.9    34.7    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 2    0
                interface                          oai22 1, xnor2 1, buf 1, gflop 1
t07      tile   column 1 exponent  89.2    24.3    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 1    1
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t08      tile   column 1           97.8    8.1     nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 1    1
                accumulator                        oai22 1, xnor2 1, buf 1, gflop 1
t09      tile   column 1 resolve   93.3    11.3    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 1    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t10      tile   column 1 drain     83.5    38.4    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 1    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t11      tile   column 1 memory    83.9    27.9    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 1    1
                interface                          oai22 1, xnor2 1, buf 1, gflop 1
t12      tile   column 2 exponent  53.2    26.8    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 2    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t13      tile   column 2           50.9    34.2    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 0    0
                accumulator                        oai22 1, xnor2 1, buf 1, gflop 1
t14      tile   column 2 resolve   54.9    41.2    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 2    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t15      tile   column 2 drain     64.0    39.1    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 2    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t16      tile   column 2 memory    67.2    28.2    nand2 2, nor2 1, inv 2, aoi22 1,  ``clk``       column 2    0
                interface                          oai22 1, xnor2 1, buf 1, gflop 1
t17      tile   array row at 0.25  20.2    59.8    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 0    1
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t18      tile   array row at 0.25  38.2    60.7    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 0    1
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t19      tile   array row at 0.25  58.1    60.1    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 2    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t20      tile   array row at 0.25  78.2    59.9    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 1    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t21      tile   array row at 0.75  20.4    80.7    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 0    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t22      tile   array row at 0.75  37.6    81.1    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 0    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t23      tile   array row at 0.75  58.1    80.0    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 2    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t24      tile   array row at 0.75  78.6    80.3    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 1    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t25      tile   reach              97.8    89.4    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 1    1
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t26      tile   reach              47.3    5.6     nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 2    1
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t27      tile   reach              88.0    70.2    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 1    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t28      tile   reach              27.8    85.1    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 0    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
t29      tile   reach              103.8   17.6    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       column 1    0
                                                   oai22 1, xnor2 1, buf 1, gflop 1
s00      top    result port        170.4   97.3    nand2 3, nor2 3, inv 1, aoi22 1,  ``clk``       none        0
                register                           oai22 1, xnor2 1, buf 8, flop 1
s01      top    result port        186.8   97.2    nand2 3, nor2 3, inv 1, aoi22 1,  ``clk``       none        0
                register                           oai22 1, xnor2 1, buf 8, flop 1
s02      top    result port        219.7   96.5    nand2 3, nor2 3, inv 1, aoi22 1,  ``clk``       none        0
                register                           oai22 1, xnor2 1, buf 8, flop 1
s03      top    result port        233.9   96.1    nand2 3, nor2 3, inv 1, aoi22 1,  ``clk``       none        0
                register                           oai22 1, xnor2 1, buf 8, flop 1
s04      top    result port        238.7   96.5    nand2 3, nor2 3, inv 1, aoi22 1,  ``clk``       none        0
                register                           oai22 1, xnor2 1, buf 8, flop 1
s05      top    result port        243.1   97.1    nand2 3, nor2 3, inv 1, aoi22 1,  ``clk``       none        0
                register                           oai22 1, xnor2 1, buf 8, flop 1
s06      top    register block     140.4   99.0    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                west                               oai22 1, xnor2 1, buf 1, flop 1
s07      top    register block     151.4   98.4    nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                east                               oai22 1, xnor2 1, buf 1, flop 1
s08      top    ring stop          133.7   97.7    nand2 1, nor2 1, inv 1, aoi22 1,  ``ring_clk``  none        0
                                                   oai22 1, xnor2 1, buf 1, flop 2
s09      top    strip              12.0    103.0   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s10      top    strip              37.1    103.0   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s11      top    strip              62.0    102.2   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s12      top    strip              86.7    102.1   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        2
                                                   oai22 1, xnor2 1, buf 1, flop 1
s13      top    strip              111.7   102.3   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        2
                                                   oai22 1, xnor2 1, buf 1, flop 1
s14      top    strip              137.5   102.8   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        1
                                                   oai22 1, xnor2 1, buf 1, flop 1
s15      top    strip              170.0   101.9   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s16      top    strip              203.6   103.1   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s17      top    strip              236.2   102.2   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s18      top    strip              261.4   103.1   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s19      top    strip              286.2   102.0   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s20      top    strip              310.9   103.1   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s21      top    strip              335.8   101.9   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s22      top    strip              360.8   102.3   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s23      top    strip              385.7   102.9   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        0
                                                   oai22 1, xnor2 1, buf 1, flop 1
s24      top    strip              410.6   103.1   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        1
                                                   oai22 1, xnor2 1, buf 1, flop 1
s25      top    strip              435.4   103.2   nand2 1, nor2 1, inv 1, aoi22 1,  ``clk``       none        2
                                                   oai22 1, xnor2 1, buf 1, flop 1
=======  =====  =================  ======  ======  ================================  ============  ==========  =====

The spine's spares of Table 14 take 1.47% of the top's standard-cell
area, against the 1.5% that the specification allows. That bounds a
later base: a larger mix in the spine needs a new area budget, or fewer
clusters elsewhere.

Both tables were printed by ``python3 eco/b2/tables.py`` from the B2
build of commit 7fbe68e. It reads the spare report and chain file of
each level, the chain files of the starts, and the spare instances and
clock nets of each level's final DEF.

A change that uses spares takes them by name, the nearest of each kind,
and moves their inputs off the cluster's tie. A spare flop keeps its
clock, scan enable and scan link, its data input comes off ``TIELO``,
and a functional load joins its output with the link. It has no reset
pin, so a bit that must reset takes the reset through a spare gate at
its data input. A flop behind a column's clock gate clocks only while a
beat or a drain of that column is in flight, and keeps its power-up
value through a core reset while the columns are idle, so a sticky bit
in the tile takes a flop of ``t00`` or ``t01``. Drive comes only from
the spare buffers, since no gate can be resized. Such a change is
judged by a sign-off configuration of its own with ``base_layers``
frozen against B2, as ``signoff/dpc_b2_trial.toml`` is for the
metal-only trial (specification, section 15.8).

13 Revision B3
==============

B3 is B2 with one more error flag. ERROR gains bit 4, NAN, which is set
when a NaN result is taken from the results port. A row gives NaN when
a block of it has a NaN scale (an E8M0 scale of 0xFF on A or B), a
reserved format code, a change of format code within a block, or more
than 256 beats. The last three also set CODE3, CHANGE or CUT, but a NaN
scale sets no other bit, so before B3 software had to test every result
to find it. The bit is cleared by a ring write to ERROR with bit 4 at 1
and by a core reset, and a ring reset alone keeps it, as for OVERFLOW.
A ring read returns the mirror with all five bits from one core cycle.
In A0 to B2 the bit reads 0 and a write of it has no effect. The
Biggar-DPC interface, section 4, gives the bit in full.

B3 is made from B2's routed top in metal alone. Every cell of B2 keeps
its master, place and orientation, fill included, so B3 is built on the
base layers that were made for B2, and only the wires and vias of the
changed nets differ. Ports, pins, outline, bump sites, supply grid,
constraints, timing budgets, chains and their lengths, throughput and
latency are B2's, and so are the tiles. ``make handoff`` writes B3 into
``build/handoff/b3``, with B2's tile views under ``dpc_tile`` and B3's
top under ``dpc``. The B3 top must be used with the B2 tile's views.

Table 15 gives the spares of the spine that B3 uses and those left, by
cluster. Clusters that B3 does not touch keep every spare of Table 14.
B2's spares already take 1.47% of the top's cell area against the 1.5%
that the specification allows, so a later base cannot hold a larger
spine mix in the same area without a new budget.

=======  ===================================  ===============================================
Cluster  Used by B3                           Left
=======  ===================================  ===============================================
s00      nand2 3, nor2 1, buf 1               nor2 2, inv 1, aoi22 1, oai22 1, xnor2 1,
                                              buf 7, flop 1
s06      flop 1, buf 1, inv 1, nand2 1,       oai22 1, xnor2 1
         aoi22 1, nor2 1
s07      flop 1, buf 1, inv 1, nand2 1,       xnor2 1
         nor2 1, aoi22 1, oai22 1
s08      flop 1, buf 1, inv 1, nand2 1,       oai22 1, xnor2 1, flop 1 (``ring_clk``)
         nor2 1, aoi22 1
s11      buf 1                                nand2 1, nor2 1, inv 1, aoi22 1, oai22 1,
                                              xnor2 1, flop 1
=======  ===================================  ===============================================

After B3 the result port register's clusters ``s01`` to ``s05`` are
whole, with 15 NAND2, 15 NOR2 and 40 buffers among them, and the
register block and ring stop are left with three XNOR2 and two OAI22, one
``ring_clk`` flop and no ``clk`` flop. A later change of the register
block takes its gates from ``s13`` and the strip clusters beside it.

B3 changes the shapes of M1 to M7 and of the vias V1 to V6, and no
base layer, no cell and no shape of V7, M8, V8 or M9 (the project's
layer comparison of the two GDS files). A mask shop therefore remakes 13
masks of B2's set for B3.
Table 14 shows the spare flops of ``t06`` (column 0's memory interface)
on column 2's clock gate and of ``t13`` (column 2's accumulator) on
column 0's. The tile's control enables every column's clock gate from
one signal (``column_enable`` is ``in_flight`` copied to each column),
so the gates open and close on the same edges, and a spare flop on
another column's gated clock clocks exactly when the logic around it
does. Such a flop serves the logic around it, with its clock from
another leaf of the same tree.
