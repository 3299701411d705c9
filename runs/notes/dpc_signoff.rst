..
   ======================================================================
   dpc_signoff.rst    sign-off runs of the routed top
   ======================================================================

#####################
Top sign-off runs
#####################

1 Runs
======

The routed top of run 5 of the record "Top clock tree and the tiles'
latency" was held to its sign-off configuration twice. The top's design
description did not exist yet, and every check, layout and timing too,
stops without one. Both runs therefore read a copy of the configuration
that named a description made for them (the RTL of both levels, the
clocks and resets, and the testbench's workload run) and the tile's
views and GDS as copied for the top's build, so that a rebuild of the
tile could not change them during the run. The copies were not kept.

Table 1 gives the runs.

===  ========================  ===========  ========  =====================================
Run  Checks                    Verdict      Time      Failed
===  ========================  ===========  ========  =====================================
1    layout and timing groups  FAIL         6 min 45  slack, routing; power and ir stopped
2    decks (drc, lvs)          FAIL         20 min    drc
===  ========================  ===========  ========  =====================================

Placement, macros, grid, parasitics, electrical, corners, clocks,
constrained, exceptions, sdc and lvs passed. The kit has no antenna
rules. Not run: the function, logic and project groups.

2 Failing items
===============

**slack.** The functional mode passes at every corner. The shift mode
fails on two kinds of path from ``rst_n``::

   fail output_setup/shift/SS: -0.2055 ns, rst_n to a_ready; 2 of 134 endpoints miss
   fail removal/shift/SS: -0.059935 ns, rst_n to
        u_core_reset_sync.first_stage$_DFF_PN0_/RESETN; 6 of 6 endpoints miss

TT and FF miss alike (-146.4 and -114.0 ps, -53.2 and -46.7 ps). The
shift constraints time ``rst_n`` as an input 5 ns after the clock,
where the functional ones bound it as an asynchronous pin; with
``test_mode`` at 1 the bypass gate takes it straight to the gate of
``a_ready``, and to the clear of the synchronizers with a removal check
against a minimum delay of 0. The flat check finds the same (run record
"Flat timing across the tiles"). The layout cannot meet either.

**routing.** The router's own check of the same layout was clean, but
the sign-off's found 16 markers on M5::

   fail rules/Lef58EolKeepOut/M5: 16: inst:u_tile_0 and net1639 at 33.504 91.582 um ...

All 16 lie at the south end of the tile pin ``scan_out[1]``, two in
each tile. The tile's abstract draws that pin from y = 91.59 um and an
obstruction of 17 nm under it (33.504 91.573 33.528 91.59), which is the
end of the tile's own wire to the pin beneath its via. The top sees the
obstruction as another net against the end of the pin. The top routes
the pin from the strip side and draws nothing there, so the fix lies in
the tile's pin or abstract.

**power, ir.** Both stopped because the workload run fails on the
netlist::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL 405 errors

The testbench's own run of the workload on the RTL fails with the same
405 errors, so the drop at the bump sites was not measured.

**drc.** One rule that stock blocks do not break::

   fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (44.63, 11.43) ...

The deck ran on 189 of 945 windows. All 20 markers lie inside tiles, at
one place of the tile (x = 44.63 um, y = 11.4 to 18.3 um and 40.6 um
from its origin) in tiles 0, 1, 3 and 5, so they belong to the tile's
layout. 150,222 markers in 16 rules that stock blocks break too were
not judged. lvs passed with the tiles traced to their pins.

3 Figures
=========

Table 2 gives the main figures of run 1.

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup slack, func, SS / TT / FF     +166.0 / +285.2 / +330.7 ps
Hold slack, func, SS / TT / FF      +44.0 / +25.3 / +14.1 ps
Clock latency, SS / TT / FF         441.6 / 328.6 / 264.5 ps
Clock skew, port skew               18.3 ps, 13.1 ps
Clock pin transition, TT            31.9 ps (limit 60 ps)
Cell area                           2,401.9 um2
Wire length                         279,130 um (M4 105,886 um)
Timed endpoints, exceptions         15,537, 20
==================================  ==================================

The sign-off's setup and hold slacks lie within 13 ps and 1 ps of the
flow's own extraction (+153.1 ps at SS, +13.7 ps at FF).

4 Open
======

- The top's design description, so that the function and logic groups
  run and power and drop can be measured at the bump sites.
- The shift constraints of the resets, the tile's ``scan_out[1]`` pin and
  the tile's M4 spacing, as in section 2.
- levels needs a whole run of the tile on the same GDS, and record a row
  of the top in the run file.
