..
   ======================================================================
   tile-timing.rst    placed timing of the tile, closed in the RTL
   ======================================================================

##################################
Tile timing closed in the RTL
##################################

1 Starting point
================

The tile's first placement missed the clock in the product stage and in
the drain (run record "Tile placement and binding paths"). The same RTL
was placed again at COLUMNS = 3 with the flow as it stands, at SS with
scan flops, clock gates, 5% derates (10% on the memories), 33 ps setup
uncertainty and ideal clocks. It gave a WNS of -192.0 ps and a TNS of
-13,822 ps. Table 1 gives the worst slack of each register group.

=====================================  ==========  ================
Register group                         Edge        Worst slack (ps)
=====================================  ==========  ================
``u_drain.result_data``                10          -192.0
``u_product.partial_sum`` and carry    3           -184.9
``u_drain.resolved`` and sign          7           -90.2
``u_exponent.exponent``                5           -80.0
``u_exponent.pair_shift``              5           -44.1
``u_exponent.term_shift``              5           -34.7
``u_drain.zeros``                      8           11.7
``u_product.term``                     4           29.0
``u_accumulator.sum``                  6 (loop)    32.9
=====================================  ==========  ================

2 Causes
========

The product stage lost 435 ps in the fanout of the format select, which
reached all 512 product bits of a column through six buffers. Behind it,
the 64 product rows passed five levels of 4:2 compressors, which
synthesis builds from two full-adder cells each. Once placed, every sum
output of such a cell takes a slew buffer for the 84 ps repair target,
so each full adder cost about 80 ps::

     239.8 ^ g_column[1].u_column.u_mem_b.u_macro/rd_out[44] (fakeram_256x64)
     367.3 ^ _30669_/CON (FAx1_ASAP7_75t_R)
     440.6 v load_slew1609/Y (BUFx2_ASAP7_75t_R)
     ...
    1134.0 ^ g_column[1].u_column.u_product.partial_sum[11]$_DFF_P_/D

The drain's resolve (edge 7) was a 48-bit add built as a carry chain of
over 30 cells, and the round at edge 10 chained the 24-bit increment into
the exponent limits. The exponent stage at edge 5 ran the shared valid
and first controls of all columns through a choice of the base exponent
and then a ripple subtractor.

Behind all of these lies one cause. Synthesis times its netlist by its
own estimate of the layout, which leaves out the clock uncertainty, the
5% derate and the slew buffers after full adders. Where that estimate
shows slack, synthesis builds sums as chains and takes RVT cells, so
every path that it judged met came out 80 to 150 ps worse once placed.
A first change that only rewrote the adders as prefix trees was planned
anew by synthesis, and the resolve then missed by 145.7 ps (run 2 in
Table 4).

3 Changes
=========

Every edge of Table 6 of the Biggar-DPC specification and the result
timing of its section 5.3 are kept. The tile's result_valid stands at
edge 10, the save is written at edge 11 and the restore read at edge 4.
Only the split of the adder tree moved: edge 3 now ends at eight rows
in place of a carry-save pair, and edge 4 holds the last two levels
before the carry-propagate add. Structures that must stay fast are held
by kept nets, which synthesis may size but not rebuild. Table 2 lists
the changes by stage.

=====================  ==============================================================
Stage                  Change
=====================  ==============================================================
Edge 2, product        The format select is registered once for each half of each
                       multiplier (16 copies a column), beside the A copy.
Edge 3, product        The late B bit enters each product bit at its last gate.
                       Where a format inverts the bit (Baugh-Wooley), the bit is a
                       choice by B between two kept values formed from A and the
                       format. The Baugh-Wooley constant fills bits that the first
                       row leaves clear, so it needs no row of its own. The tree
                       takes the 64 rows to eight in three levels, and only the
                       152 bits that these rows can set are registered.
Edge 4, product        The last two levels and a 19-bit prefix adder.
All 4:2 compressors    Built from the parity of the four inputs in two levels of
                       XOR with kept nets, three XOR gates deep, in place of two
                       full-adder cells.
Edge 4, control        valid_4, first_4, cut_4 and chunk_first_4 are registered
                       once for each column.
Edge 5, exponent       The term is compared with the running and with the restored
                       exponent at once and the restore picks the outcome. The
                       raise is the sign of one difference. The restored
                       magnitude is negated by a prefix OR.
Edge 7, drain          A 48-bit prefix adder.
Edge 8, drain          Negation by a prefix OR and a leading-zero tree. The
                       constant parts of both exponents are added here.
Edge 9, drain          Besides the shift, the sticky bit, an all-ones flag of the
                       fraction and the overflow and flush limits for both
                       outcomes of the rounding are registered.
Edge 10, drain         A 23-bit prefix incrementer, and a choice of the limits by
                       the rounding carry.
=====================  ==============================================================

The prefix adder, incrementer, negator and leading-zero count are
modules of their own (Sklansky trees). The edge-3 registers grow from
38 to 152 bits a column and the select copies from 3 to 48, so the tile
holds 2,534 registers in place of 2,066 at COLUMNS = 3.

4 Results
=========

Table 3 compares the placements before and after, from the same flow,
at COLUMNS = 3 and 2, with the after figures at COLUMNS = 1. Cells and
area are standard cells without the memories. The die follows the cell
area at 56% utilization, so the tile grows with its logic.

==============================  ============  ============  ============  ============  ============
Figure                          3, before     3, after      2, before     2, after      1, after
==============================  ============  ============  ============  ============  ============
Cells after synthesis           16,353        26,471        10,879        17,671        9,050
Cell area after synthesis       2,151.4 um2   3,169.0 um2   1,450.5 um2   2,132.4 um2   1,097.7 um2
Cells after placement           19,143        27,996        12,697        18,697        9,556
Cell area after placement       2,582.1 um2   3,545.4 um2   1,730.6 um2   2,381.0 um2   1,235.7 um2
Die (um)                        98.6 x 82.6   109.7 x 91.8  82.1 x 68.9   91.2 x 76.4   67.4 x 56.7
Utilization after repair        61.3%         58.1%         60.7%         57.7%         57.6%
SLVT share after placement      10.2%         1.9%          8.3%          2.0%          1.9%
WNS at placement                -192.0 ps     +54.1 ps      -168.2 ps     +91.6 ps      +65.0 ps
TNS at placement                -13,822 ps    0             -5,673 ps     0             0
==============================  ============  ============  ============  ============  ============

The COLUMNS = 2 figure before (-168.2 ps) differs from the -193.2 ps of
the first record because the flow has changed since. Table 4 lists the
runs at COLUMNS = 3 that decided a step.

=====  ===================================================  ===========
Run    Change                                               WNS (ps)
=====  ===================================================  ===========
1      RTL before the changes                               -192.0
2      Select copies, 64 to 8 rows at edge 3, column        -145.7
       copies of the controls, prefix adders as plain
       logic, drain rebalanced
3      Prefix nodes held as kept nets                       -11.2
4      Kept choice by B at every product bit, constant      -17.4
       merged into the first row
5      Choice dropped, 4:2 compressors of XOR at edge 3     +34.9
6      Kept choice at inverted product bits only, select    +33.7
       copies for each half multiplier
7      Constant bits of the partial rows not registered     +53.5
8      XOR compressors at edge 4, raise from the sign       +54.1
=====  ===================================================  ===========

In run 4 the fanout of the select to every product bit bound in place
of the memory, and the choice added a gate to every bit, so it was kept
only where a format inverts the bit. Runs 5 to 8 vary by about 20 ps
from one synthesis to the next, because synthesis moves its effort
between paths that its estimate holds near the clock.

5 Binding paths left
====================

At COLUMNS = 3 every endpoint within 120 ps of the clock is a partial
row of the product stage (100 endpoints, worst +54.1 ps), a word of the
loop (11, worst +83.0 ps) or the term at edge 4 (1, +101.5 ps). The
worst path runs from the B memory through one product gate and three
levels of compressors::

     239.8 v g_column[2].u_column.u_mem_b.u_macro/rd_out[55] (fakeram_256x64)
     405.8 ^ _39874_/Y (AO21x1_ASAP7_75t_R)
     ...
     981.6 ^ g_column[2].u_column.u_product.g_partial[6].live[2]$_DFF_P_/D
    1035.7   data required time

The memory's clock is planned 50 ps ahead of the registers (Biggar-DPC
specification, section 11.4), which this run with ideal clocks does not
yet count. The drain leaves more than 120 ps at every stage, and the
exponent stage more than 150 ps.

6 Checks
========

The tile's unit testbenches pass at COLUMNS 1, 2 and 3 (8 runs each).
The placed netlist at COLUMNS = 3 was proved equal to the RTL by the
flow's equivalence step.

7 Open
======

- Clock tree, routing and hold were not run on this RTL.
- The standard-cell area at COLUMNS = 3 grows by 37% after placement,
  mostly in the XOR compressors, the prefix trees and the edge-3
  registers. The tile's outline, and every figure of the top that follows
  from it, must be computed again from this netlist.
- The margin rests on structures that synthesis keeps. Synthesis still
  times its netlist by an estimate that leaves out the clock uncertainty
  and the derate, so any new sum or wide choice in the RTL should be
  checked at placement, not at synthesis.
