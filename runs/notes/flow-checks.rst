..
   ======================================================================
   flow-checks.rst    the flow's own checks, each seen to fail
   ======================================================================

###################################
Flow checks seen to fail
###################################

1 Checks
========

The floorplan and placement stages stop on four faults: an endpoint or
port that the constraints leave untimed, a constraint whose object query
matches nothing, a macro that is not fixed, lies outside the core, is off
the placement grid or overlaps another, and a supply pin or grid piece
that is not joined to its net. The equivalence run stops on any outcome
but a proof of equivalence. Each was run once on a bad input kept in
``tests/cases/flow/``, from a floorplan and placement that pass.

Table 1 gives the runs and the lines that stopped them.

==============================  ===========================================  =====================================================================
Bad input                       Command                                      Stopped with
==============================  ===========================================  =====================================================================
unconstrained_endpoint.tcl      ``make build/dpc_tile/floorplan.odb          FLOW FAIL: constraints leave gaps (72 output ports missing
                                dpc_tile_EXTRA_floorplan=...``               set_output_delay, 72 unconstrained endpoints)
unmatched_constraint.sdc        ``... dpc_tile_SDC=...``                     constraint matches nothing: get_ports beat_datum*
overlapping_macro.tcl           ``... dpc_tile_EXTRA_floorplan=...``         FLOW FAIL: macros u_mem_scale.u_macro and
                                                                             g_column\[0\].u_column.u_mem_b.u_macro overlap
open_supply.tcl                 ``... dpc_tile_EXTRA_floorplan=...``         FLOW FAIL: supply net VDD is not one grid: PSM-0069
altered_gate.tcl                ``make build/dpc_tile/prove.pass             not equivalent, the suspect gate named
                                dpc_tile_EXTRA_place=...``
==============================  ===========================================  =====================================================================

2 A fault found on the way
==========================

The supply check also caught a real fault in the first floorplan: the
scan swap makes new instances, which were not on the supply nets::

   FLOW FAIL: supply pin g_column\[0\].u_column.format_2\[0\]$_DFF_P_/VDD is not on a POWER net

The stage now joins the swapped flops to the supply nets after the swap,
and the placement stage does the same for the buffers of repair and of
the scan outputs. The constraint check was moved ahead of the swap,
because the scan inputs stay open until the chains are stitched. Checked
after the swap, all 1,437 of them count as unconstrained endpoints.

3 Not covered
=============

The macro check was seen to fail on an overlap only. Its other rules
(fixed, inside the core, on the grid) were not run on a bad input.
