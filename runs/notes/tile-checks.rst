..
   ======================================================================
   tile-checks.rst    back-end checks of the tile, each seen to fail
   ======================================================================

######################################
Tile back-end checks seen to fail
######################################

1 Checks
========

The back-end stages stop on three more faults: a routing violation left
in the router's report (or a report that cannot be read), a gap in a
row after fill, and a port that meets logic with no buffer of its own.
The tile's clock check (``make check-tile-clock``) reads the routed DEF
in OpenROAD and holds the clock pins to 80 ps of transition at SS, each
memory's clock lead to 50 +- 10 ps at FF and the hold buffers to 8% of
the cell area. It also prints the insertion delay, the skew and the
counts that decide B0's budget, which it does not judge.

Table 1 gives the bad inputs, kept in ``tests/cases/flow/``, and the
lines that stopped each run.

=====================  ========================================  ====================================
Bad input              Command                                   Stopped with
=====================  ========================================  ====================================
``unfilled_rows.tcl``  finish stage with the case as its extra   FLOW FAIL: 12907 gaps in the rows
                                                                 are left unfilled
``moved_cell.tcl``     route stage with the case as its extra    FLOW FAIL: 19 routing violations
``bare_port.tcl``      finish stage with the case as its extra   FLOW FAIL: 1 ports meet logic with
                                                                 no buffer between, first
                                                                 beat_block[0]
placed DEF, no tree    clock check with ``CHECK_INPUT`` set to   miss clock_slew (8299.9 ps), and
                       ``build/dpc_tile/place.def``              miss memory_lead for each memory
=====================  ========================================  ====================================

2 Not covered
=============

The route report check was seen to fail on real violations only. A
report that it cannot read (text with no violation line) was not made.
