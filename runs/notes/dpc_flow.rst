..
   ======================================================================
   dpc_flow.rst    the top through the project's own flow
   ======================================================================

########################################
Top through the project's flow
########################################

1 Run
=====

The top was synthesized, floorplanned and placed by ``make
build/dpc/place.odb``, with the project's stage scripts and the routed
tile's abstract and timing views at ``COLUMNS`` = 3. The tile had grown to
109.026 x 91.260 um, so the top came to 445.986 x 205.200 um with
channels of 3.294 um. Timing is at SS with 5% derates, 33 ps of setup
uncertainty and ideal clocks.

The earlier placement of the top had run from copies of the stages. Four
changes brought it into the flow:

- The flow's constraint check runs ``check_setup`` for unconstrained
  endpoints, registers with several clocks or none, loops and generated
  clocks, and drops lines of warning STA-3793. It no longer asks an
  input delay of ``rst_n``, ``ring_rst_n`` and ``ring_id``, which the
  constraints bound by ``set_max_delay`` alone, and it no longer takes
  the tile view's tied ``scan_en`` for a gap.
- The placement stage sources a level's own stitch where the level has
  one, else the generic stitch. The generic one takes every ``scan_in``
  port for a chain of its own and would cut the tiles' chain outputs off
  ``scan_out[0]`` to ``scan_out[31]``.
- The top's settings name the slew margin ``repair_slew_margin``, as the
  stages read it.
- The top target ``ci-top`` joins CI. It builds the tile through its
  views, then the top, and runs the floorplan check and the early
  sign-off on the netlist and on the placement.

2 Faults found on the way
=========================

The first floorplan check on the grown tile failed on the ports::

   miss  pins           2 of 390 ports off the ends of the spine, first res_ready

At a tile height of 91.260 um an M4 track lies exactly on the south edge
of the strip. The first port of each layer was put on the first track at
or above that edge, so ``res_ready`` stood half over the lower tiles. The
floorplan now starts each layer half a pin width inside the strip, and
the check passes every item.

The changed constraint check was run once on each bad input of
``tests/cases/flow/``, on a copy of the tile level in a build folder of
its own. Table 1 gives the runs.

==========================  ==============================================================
Bad input                   Stopped with
==========================  ==============================================================
unconstrained_endpoint.tcl  FLOW FAIL: constraints leave gaps (There are 104 unconstrained
                            endpoints, ``result_data[0]`` first)
unmatched_constraint.sdc    constraint matches nothing: get_ports beat_datum*
none                        floorplan and placement pass, the check's report empty
==========================  ==============================================================

3 Figures at placement
======================

Table 2 gives the figures of the placed top.

==================================  ========================================
Figure                              Value
==================================  ========================================
Cells after synthesis               9,730, 1,469.0 um2 (RVT 99.0%, LVT 0.4%,
                                    SLVT 0.6%)
Cells after placement               15,534, with taps 16,269
Cell area after placement           2,291.5 um2
Threshold share after placement     RVT 98.1%, LVT 1.6%, SLVT 0.3%
Utilization of the strip            19.2% (sign-off figure 89.5%)
Scan chains                         588, 588, 589, 588, 589 and 150 flops
WNS / TNS at placement              +70.2 ps / 0 ps
Hold at ideal clocks                -6.2 ps worst, -60 ps in all
==================================  ========================================

A second build of the tile and the top from an empty build folder gave
byte-equal tile views and the same placement figures.

Table 3 gives the worst setup slack into the registers of each spine
unit.

======================  ============  ==============================================
Unit                    Worst slack   Worst path
======================  ============  ==============================================
collector               +70.2 ps      read pointer, entry select across the strip
                                      (six fanout buffers), result multiplexer, three
                                      repeaters back to the result register
sequencer               +125.7 ps     ``a_valid`` (500 ps budget) into the admission
                                      decision, three repeaters to ``a_ready``'s
                                      register
A broadcast             +165.5 ps     ``a_format`` (500 ps budget) into the format
                                      check of ``port_error``
register file           +385.2 ps     ERROR bits
B-load path             +314.5 ps
ring stop               +907.9 ps
reset distribution      +608.3 ps
======================  ============  ==============================================

The collector's read path binds. The select that the read pointer
decodes fans out to every entry of the strip before the multiplexer, so
a registered one-hot select for each tile, kept beside the entries,
would take the six buffers out of the path. The admission and format
paths start from inputs that arrive 500 ps into the period.

4 Early sign-off
================

Table 4 gives the early sign-off runs on the top. The configuration was
a copy of the top's own that named a stand-in design file, because the
testbench's design file did not exist yet.

================  ==============================================  ==========  ========
Input             Items                                           Verdict     Time
================  ==============================================  ==========  ========
``synth.v``       lock 2, constrained 19, exceptions 3, sdc 23    PARTIAL     44 s
``place.def``     the same, and placement (taps) 2                PARTIAL     74 s
================  ==============================================  ==========  ========

5 CI time
=========

Table 5 gives the time of each step of ``ci-top`` from an empty build
folder, beside the tile's synthesis and placement, which ``ci-tile``
needs as well.

====================================================  ========
Step                                                  Time
====================================================  ========
Tile clock tree, routing, finish, views at 3 corners  67 s
Top synthesis, floorplan and placement                19 s
Floorplan check of the top                            8 s
Early sign-off on the netlist and on the placement    118 s
Total                                                 about 3.5 min
====================================================  ========

6 Open and unchecked
====================

- The design file of the top was missing, so ``ci-top`` stops at its
  early sign-off until it exists.
- The top's equivalence run was not made part of ``ci-top``. It stops
  at its setup when the tile's view is named by a relative path, and
  with an absolute path it is inconclusive, because the top has two
  clocks and the run does not yet switch off the clock rule.
- The placement key does not cover the top's own stitch, so a change to
  it alone does not redo the placement.
- The tile misses its floorplan targets (utilization 58.5% against
  56% within 2 points, and five memories whose pins face another memory
  at ``COLUMNS`` = 3), so the tile's floorplan check stays out of CI.
- Hold is not repaired before the clock tree.
