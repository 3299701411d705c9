..
   ======================================================================
   dpc_signoff_full.rst    top sign-off on every check, scan_en and drop
   ======================================================================

###############################
Top sign-off on every check
###############################

1 Runs
======

The top was taken from the layout and timing run of record "Top
sign-off runs" (run 15) to a sign-off run on every check. Table 1 gives
the runs of the run table that this record covers.

===  ===========================  =======  ==============================================
Run  What                         Commit   Result
===  ===========================  =======  ==============================================
17   top to GDS                   adc054d  setup +183.1 ps, hold +10.0 ps at FF
18   top sign-off, electrical     adc054d  electrical passes; the drop read 0.46%, on a
     and ir                                tile power of 0 (section 3)
21   top sign-off, every check    52a3ebb  27 passed; gatesim and record failed, ir open
22   top to GDS, M7 at 5.12 um    8be9ba9  setup +152.7 ps, hold +11.1 ps at FF
24   top sign-off, every check,   8be9ba9  SIGNOFF OPEN: 28 passed, ir open (VSS 2.03%)
     with --record
25   top to GDS, M7 over the      02a4394  setup +160.6 ps, hold +10.8 ps at FF
     tiles 1.0 um wide
26   top sign-off, every check,   02a4394  FAIL: drc (M7.W.2, 311 markers); ir passes
     with --record                         (1.70% VDD, 1.82% VSS); 28 checks passed
27   top to routing, a second     --       the router ended with 6 shorts on M6 at the
     pair of M7 straps over the            tiles' pin edges
     tiles
===  ===========================  =======  ==============================================

The layout of runs 22 and 24 (commit 8be9ba9) is the best one, and the
tree stands on it again: the settings of runs 25 to 27 were taken back.

2 Scan enable slew
==================

Run 15 failed electrical on 37 scan-enable pins of the broadcast
registers::

   slew/func/SS 37 pins over; worst u_a_broadcast.pair_data[248]$_DFF_P_/SE 0.1902 ns (at most 0.12)

At placement the buffer ``load_slew45`` (BUFx4f) drove those 20 pins
at 106 ps. After the clock tree stage the same pins hung on a BUFx2
with 25.4 fF of load, 197 ps at SS. The functional constraints hold
``scan_en`` and ``test_mode`` at 0, and repair passes over a constant
net, so the repairs of the clock tree and routing stages rebuilt the
enable's tree without seeing its slew. Only the top's placement freed
the two ports for its repair.

Every repair of slew, capacitance and fanout now goes through one
procedure of the flow library that frees the ports a level lists as
held (``held_ports``, ``test_mode`` and ``scan_en`` at the top) and
holds them again after. Electrical then passed every item (run 18).

3 Static drop
=============

Table 2 gives the drop of the top's sign-off runs. Each fed the mesh at
the bump sites of the specification (section 10.2) and took each tile
at the 44.4 mW of its own sign-off run.

===  ==============================================  ========  ========
Run  Mesh                                            VDD       VSS
===  ==============================================  ========  ========
15   M7 0.544 um every 10.24, M8 1.6 every 6.0,      2.62%     3.39%
     M9 1.6 every 8.0
21   M8 2.0, M9 3.0                                  2.14%     2.91%
24   and M7 every 5.12 um                            1.93%     2.03%
26   and M7 1.0 um wide over the tiles               1.70%     1.82%
===  ==============================================  ========  ========

The worst node of each run is a tile instance (``u_tile_6`` or
``u_tile_7``), never a cell of the strip, whose worst drop in run 15
was 6.0 mV (0.86%) on VDD and 6.3 mV (0.90%) on VSS. The currents that
the analysis writes show why: each tile's whole power enters its M6
pin straps at one place, the tile's centre line (x = 391.851 um for
``u_tile_7``), about 2 mA a strap, and runs along M6 to the nearest M7
landing. In the tile the same current is drawn all along the straps,
and the tile's own analysis, fed at the landings, already holds that
run to its 1% share. At the top the run is counted again, with the
whole current at the far end of it. VSS came out worse than VDD
because the VSS landings stood 4.0 and 6.3 um from the centre of the
tiles, the VDD landings 1.1 um.

Three changes followed. M8 and M9 were widened to 2.0 and 3.0 um, the
greatest width and the least wide-metal spacing (1.0 um) that their
pitches allow, which took off about a fifth (run 21). The landing pitch
was then halved to 5.12 um, so that every M6 run to a landing is at
most 2.56 um long, at the tile's centre and in the tile's own analysis
alike (run 24). The tile's own drop fell from 0.87% to 0.77% with it
(run 23). Last, the M7 straps over the tiles, which carry each tile's
whole current up from M6 and take one V6 array at each landing, were
widened from 0.544 to 1.0 um (run 26). The V6 arrays then held three
columns of cuts in place of two, and the drop passed on both rails, but
the kit's deck limits M7 to 0.64 um of width::

   fail rule/M7.W.2: 311 of 'Max. horizontal width of M7 : 640nm' at (260.48, 44.75) in dpc ...

At 0.64 um the arrays keep two columns, so little of the gain would
stay. A second pair of 0.544 um straps between the landings over each
tile (VSS at 3.84 um from the tile's west edge, VDD 2.56 um further)
kept the width rule but took M7 tracks at the tiles' pin edges, and the
router ended with 6 shorts on M6 there (run 27), after 11 minutes of
detailed routing against under 2 before.

Two drop runs on copies of the configuration, not kept, judged these
last steps before the layout was changed. Table 3 gives them. The
first fed each bump at five heights across its pad (every 4 um) in
place of three (every 6 um), on the layout of run 22, to see how much
the figure rests on the feed points. The second took a layout with
every M7 strap at 1.0 um, the strip's too, with each tile at 44.39 mW
set by ``power.macro_mw``, because the tile's own run did not count for
a layout built in another folder.

=============================================  ========  ========
Drop run                                       VDD       VSS
=============================================  ========  ========
Layout of run 22, feeds at five heights        1.88%     1.97%
Every M7 strap 1.0 um, feeds at three heights  1.70%     1.82%
=============================================  ========  ========

The feed points move the figure by 0.06%, the M7 width by 0.2%. The
feed points stay as the specification gives them (section 10.2), and
the top's VSS drop stays open at 2.03% in ``signoff/pending``, 0.2 mV
over the top's 14.0 mV share. The strip's cells dropped under 1% in
every run.

Run 18 read 0.46% on both rails because it ran while the tile's own
sign-off run was emptying its folder, so that each tile counted with
0 mW. The command gave no failure or note for the missing power. The
top's drop is only read now after the tile's run has ended.

4 Gate simulation
=================

Run 21 failed gatesim on the top's synthesized netlist from the second
random start::

   fail synth/test=workload: fails from seed2: %Error: dpc_tile_control.sv:246:
        Assertion failed in dpc_tb.dut.u_u_tile_2.u_control.beat_load_apart

The tiles simulate as RTL there. From a random start the tile's reset
is already 1 before the spine's reset distribution has reached it, and
its arbitrary state showed a beat read and a B write together. The two
hazard assertions now hold off until the reset has been seen low at a
clock edge (commit 003217d). A hand build of the same netlist and bench
with the change passed the failing run.

5 Not checked
=============

The top's drop with the tiles' current spread over their landings, as
the tiles draw it, was not computed: the sign-off command's analysis
offers no such load, and no own analysis was written. The layout of
run 27 was not judged by the sign-off command. Runs 25 to 27 were not
recorded in ``runs/signoff.csv``, whose top rows come from run 24.
