..
   ======================================================================
   b2_trial.rst    B2, the metal-only trial at the result port register
   ======================================================================

##############################
B2, the metal-only trial
##############################

The trial maps a change of B1's size onto the spine's spares near the
result port register, in metal alone, on a copy of B2's routed top
(``eco/b2/trial.tcl``, ``make b2-trial``). The change compares the port
register's outputs ``res_data[30:0]`` with +infinity (0x7F800000) while
the valid bit is set, and takes the result into a spare flop. Every
input comes from a flop's QN, so the tree joins matches with NAND2 and
mismatches with NOR2, level by level along the strip. Only spare pins
are rewired, and the new nets are routed with every other wire held
(``eco/b2/route.tcl``). The trial is judged by its own configuration,
``signoff/dpc_b2_trial.toml``, which freezes the base layers against
B2 (the same cells in the same places, fill too), in a folder of its
own, with the frozen, parasitics, slack and electrical checks. It does
not ship in B2's database.

1 Runs
======

Table 1 gives the trial's sign-off runs. Runs 86 and 87 met setup and
hold, and their figures were not kept.

=====  =============================================  ==========  ==========  =========================
Run    Mapping                                        Setup (ps)  Hold (ps)   Worst transition
=====  =============================================  ==========  ==========  =========================
86     taps through B1's buffers, tree gates at the   met         met         98.65 ps, ``eco_b1_12/C``
       middle of their inputs
87     port clusters in rows, a flop's output on a    met         met         90.03 ps,
       gate within 3 um                                                       ``spare_s00_nand2_2/B``
88     as 87, within 2 um                             +108.5      +11.2       88.4 ps, ``eco_b1_12/C``
91     as 88, on the final B2 top                     +109.2      +11.05      88.2 ps, ``eco_b1_12/C``
=====  =============================================  ==========  ==========  =========================

Runs with the router's extraction came first. A tree that tapped each
flop with the nearest spare buffer read up to 286 ps, because the
port register's weak flops (SDFHx1) already drive the port, B1's
buffers and a scan link, and the five evenly spaced port clusters left
the densest flops, 14 of them between x = 220 and 232 um, without a
spare nearby. The port clusters were then cut at equal counts of flops.

Run 86 tapped bits through the outputs of B1's slew buffers where the
flop had one. The sign-off run failed on transition:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst eco_b1_12/C 0.09865 ns (at most 0.09),
        spare_s03_nand2_2/B 0.09805 ns (at most 0.09)

The copy that feeds ``eco_b1_12/C`` is a 40 um wire of B1's repair, which
stood at 87.4 ps in B1, and one gate more took it over. The run also
found a fault of B2 itself: ``spare_s13_flop_1/SI`` read 93.0 ps on the
functional output of the flop that the spare follows, 13.8 um away. The
spare ECO now puts a repeater beside a followed flop more than 6 um
from its spare (run record "B2, the spare ECO on B0 and B1").

Run 87 lays the six port clusters in rows along their flops and takes a
bit from B1's copy only where that copy's wire is under 15 um, else from
the flop itself, with no added load farther than 3 um from the driver,
and a spare buffer beside the driver otherwise. It missed by 0.03 ps on
``res_data[22]``'s output. Run 88 allows 2 um and passes:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed

2 Result
========

Run 91 repeats run 88 on the final B2 top (commit b27df3e), whose
inverters and XNOR2s are of the smallest size and whose six port
clusters hold 48 buffers. The change takes 69 spares: 31 NAND2 and
NOR2, 36 buffers, one inverter and one flop, against B1's routed change
of about 37 two-input gates, 3 flops and 51 buffers. Seven bits come
from B1's copies and 25 from their flops. No cell is added, moved,
resized or removed, and 280 nets are routed again. The worst transition
is B1's own ``eco_b1_12/C`` at 88.2 ps, 88.1 ps in B2 itself.

A try with the port clusters cut to 42 buffers and 30 NAND2 and NOR2,
to bring the spine's spares under 1.5% of its standard-cell area,
failed the trial at 144.1 ps: a NOR2 of a strip cluster drove a long
wire, because no buffer was left near it. The area bound was met
instead by the smaller inverter and XNOR2, with the port group kept.

The trial needed the port clusters in rows: with compact clusters at
the middle of each group of flops, some flops stood 8 um or more from
every spare, and a tap that far breaks the flop's transition limit.
What the trial does not show: a change at a place of the spine with
only strip clusters, a change in the tile, and a change that needs more
than the port group's 48 buffers.
