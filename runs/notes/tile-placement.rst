..
   ======================================================================
   tile-placement.rst    first placement of the tile and its binding paths
   ======================================================================

####################################
Tile placement and binding paths
####################################

1 Run
=====

The tile's RTL at COLUMNS = 2 was synthesized at SS in RVT, LVT and SLVT,
floorplanned at 56% utilization, given its scan flops and four chains,
placed timing-driven, repaired for slew, capacitance and fanout, and
legalized. Timing is at SS with scan flops, clock gates, 5% derates (10%
on the memories), 33 ps setup uncertainty and ideal clocks. No clock
latency estimate is used: the port budgets count from the mean arrival
at the registers, which before the tree is the ideal edge, so an
insertion delay would move ports and registers alike.

Table 1 gives the figures.

==================================  ========================================
Figure                              Value
==================================  ========================================
Cells after synthesis               10,879 (RVT 74.8%, LVT 16.7%, SLVT 8.5%)
Cell area after synthesis           1,450.5 um2
Cells after placement               12,705 (RVT 76.2%, LVT 15.6%, SLVT 8.2%)
Die                                 82.080 x 68.850 um
Core                                79.920 x 66.690 um
Utilization, scan netlist           55.4%
Utilization after repair            60.7%
Scan chains                         359, 359, 359 and 360 flops
WNS / TNS at placement              -193.2 ps / -5,811 ps
Run time, synthesis to equivalence  17 s
Early sign-off                      PARTIAL, 5 checks passed, 60 s
==================================  ========================================

2 Slew margin
=============

The data nets are repaired to 84 ps, 30% below the 120 ps limit, so that
B0's 90 ps rule finds few nets to mend. Table 2 compares the placement
with and without that margin, from the same floorplan.

==================================  ===========  ===========
Figure                              Margin 0     Margin 30%
==================================  ===========  ===========
Buffers inserted by repair          589          1,827
Slew violations found               360          1,773
Utilization after repair            57.3%        60.7%
WNS at placement                    -244.7 ps    -193.2 ps
==================================  ===========  ===========

The margin also shortened the worst path, because the full adders of
the product stage drive their slow edges into buffers instead of into
the next adder.

3 Binding paths
===============

Every path that misses ends in a register of the product stage or of the
drain's resolve stage. Table 3 groups the failing endpoints by register.

==================================  =========  ==========
Register                            Failing    Worst (ps)
==================================  =========  ==========
u_product.partial_sum               30         -193.2
u_product.partial_carry             29         -145.7
u_drain.resolved                    4          -35.7
u_drain.resolved_sign               2          -32.9
u_drain.result_data                 1          -9.4
==================================  =========  ==========

The worst path starts at ``u_product.format_select[1]``, which steers
the subword products of all eight multipliers of a column. Its fanout
tree (three buffers and three inverters) takes 321 ps before the first
product gate. The products then pass eight full adders (FAx1, fourteen
arcs of 14 to 70 ps) and five slew buffers before ``partial_sum[3]``::

    320.8 v load_slew746/Y (BUFx3_ASAP7_75t_R)
    403.1 v _17317_/Y (AO332x1_ASAP7_75t_R)
    473.1 v _17318_/SN (FAx1_ASAP7_75t_R)
    ...
   1228.9 ^ g_column[1].u_column.u_product.partial_sum[3]$_DFF_P_/D
   1035.7   data required time

These are RTL paths. Copies of the format select for each multiplier, or
a one-hot format decoded a stage earlier, remove the fanout tree; a
shallower compressor (4:2 counters, or part of the compression moved to
the adder-tree stage) shortens the adder chain. The resolve path is the
48-bit carry-propagate add of the accumulator pair, which can be split
over two stages of the drain. The accumulator loop itself meets.
Synthesis estimated the clock as met with 2 ps to spare, because it sees
neither the scan flops (about 20 ps more setup) nor the repair of the
select's fanout.

4 Not done
==========

The target of -55 ps is missed by 138 ps. No setting of the flow was
changed to close it. Hold, the clock tree and routing were not run, and
no whitespace is yet kept beside hold-critical endpoints.

The early sign-off ran with a design description made for the run, as
the tile's own (``designs/dpc_tile.json``) was not yet in the tree;
``make ci-tile`` reads that file and fails while it is missing.
