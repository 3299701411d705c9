..
   ======================================================================
   dpc_placement.rst    first placement of the top and its binding paths
   ======================================================================

######################################
Top placement and binding paths
######################################

1 Run
=====

The spine at ``COLUMNS`` = 3 was synthesized at SS, with the tiles as
black boxes read through a timing view written from the tile's placed
database. The floorplan swapped the spine's flops for their scan twins,
leaving out the first stage of each data synchronizer, and the first
placement ordered five core chains and one ring chain along the strip.
Placement was timing-driven, and the top's placement step then repaired
every data net to 84 ps, kept repeaters within 80 um of each other and
repaired setup. Timing is at SS with 5% derates, 33 ps of setup
uncertainty and ideal clocks. The stage scripts of the flow were run
from copies with the stitch of the top and without the flow's own
constraint check, which stops on the asynchronous inputs (section 4).

Table 1 gives the figures.

==================================  ========================================
Figure                              Value
==================================  ========================================
Cells after synthesis               9,809 (RVT 93.6%, LVT 3.9%, SLVT 2.5%)
Cell area after synthesis           1,478.7 um2
Cells after placement               15,150, with 700 taps 15,850
Cell area after placement           2,282.1 um2
Threshold share after placement     RVT 98.9%, LVT 0.9%, SLVT 0.13%
Utilization of the strip            21.0% (sign-off figure 88.7%)
Scan chains                         588, 588, 589, 588, 589 and 150 flops
WNS / TNS at placement              +44.7 ps / 0 ps
Transitions over 90 ps              none
==================================  ========================================

2 Repeaters and repair
======================

The flow's placement alone repairs against the 120 ps limit. On the long
nets of the strip that leaves transitions up to 108 ps and the spine's
worst path 88 ps short. A BUFx4 at SS drives 90 um of M4, or 105 um of
M6, to 90 ps, which with taps and the net derate gives the 80 um
repeater length. The repair to 84 ps placed the A broadcast's repeaters
about 50 um apart (BUFx3).

Table 2 compares the placement without and with the top's repair.

==================================  ===============  ===============
Figure                              Flow alone       With the repair
==================================  ===============  ===============
Pins with a transition over 90 ps   442              0
WNS                                 -87.8 ps         +44.7 ps
TNS                                 -688.6 ps        0 ps
Cell area                           2,062.4 um2      2,282.1 um2
==================================  ===============  ===============

The repair first left ``test_mode`` unbuffered, with 15 pins spread over
the cluster, because repair passes over a port under case analysis. The
net switches in scan test, so the top's repair now frees ``test_mode``
and ``scan_en`` while it runs.

3 Binding paths
===============

Table 3 gives the worst endpoints at placement. All are in the spine.

==========================================  ========  ==============================================
Endpoint                                    Slack     Path
==========================================  ========  ==============================================
``u_collector.res_data[30]``                +44.7 ps  read pointer, entry select across the strip,
                                                      result register at the west end
``u_collector.select[7]``                   +45.8 ps  round-robin arbiter over the entries' flags
``u_sequencer.b_ready_register``            +41 ps    ``a_valid`` (500 ps budget) into the
                                                      admission decision
``u_sequencer.credits[*]``                  +47 ps    collector credits in the admission loop
==========================================  ========  ==============================================

Before repair the collector's read path missed by 88 ps: its entry
multiplexer reaches back along the strip to the entries at the pairs
(seven repeaters). The admission path binds because ``a_valid`` and
``a_format`` enter combinational logic with 500 ps of the period already
spent outside the pin. An earlier spine at ``COLUMNS`` = 2 missed by
177 ps on the arbiter's priority mask, which the spine's RTL has since
shortened.

4 Open and unchecked
====================

- The clock tree is not built, so hold is not repaired (worst -7 ps at
  ideal clocks on scan inputs of the port registers).
- The flow's constraint check stopped the top at the floorplan: it asked
  an input delay of ``rst_n``, ``ring_rst_n`` and ``ring_id``, which the
  sign-off bounds by ``set_max_delay`` instead, and it counted a warning
  on the tile view's tied ``scan_en`` as a gap. The check was changed,
  and the top now runs through the flow's own stages (run record "Top
  through the project's flow", section 1).
- The flow's stitch would remove the tiles at the top, where the tiles'
  chains already drive ``scan_out[0]`` to ``scan_out[31]``. The
  placement stage now sources the top's own stitch.
- The tile's views in this run were stand-ins written from its
  placement. The run record "Top through the project's flow" gives the
  figures on the routed tile's views.
