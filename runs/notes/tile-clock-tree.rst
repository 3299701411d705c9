..
   ======================================================================
   tile-clock-tree.rst    tile clock tree and the memories' early clock
   ======================================================================

#######################################
Tile clock tree and early memory clocks
#######################################

1 Tree
======

The tile's tree starts at its ``clk`` pin on the spine edge. It is built
of LVT buffers from BUFx4 to BUFx12f, with clock wires estimated at M5's
resistance, leaves held to 60 ps of transition at SS and a skew limit of
25 ps. The memories' clock pins are taken off the clock net before the
tree is built, so that the tree builder makes no macro tree for them,
and are joined to a branch of their own afterwards (section 2). The two
column clock gates each get a tree of their own behind them, balanced
against the free branches.

Table 1 gives the tree of the last netlist run (COLUMNS = 3, 26,471
cells after synthesis, 2,534 registers), routed and extracted.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Buffers of the register tree, levels        85, 4
Register insertion delay, SS                201.4 to 210.7 ps, mean 205.3
Register insertion delay, FF                110.2 to 116.9 ps, mean 113.7
Skew between registers, SS and FF           9.3 ps and 6.7 ps
Largest clock pin transition, SS            44.0 ps (limit 80 ps)
Clock gate ahead of its last register       101.9 ps
Hold buffers, share of the cell area        330, 0.77% (limit 8%)
==========================================  ==============================

The slew aim is given to the tree builder as the session's clock-path
transition limit, because OpenROAD's tree builder has no option for it.
An earlier run that gave it as an option of the tool built a tree 6 ps
later, with leaves at 55 ps.

2 Memory clocks
===============

Each memory's clock pin must lead the registers' mean arrival by 50 ps
at FF, so that its 50 ps of input hold costs few buffers. The first three
ways of hanging the memories on the tree missed that by far. Table 2
gives the leads that the tree step estimated for each, on the COLUMNS = 2
netlist.

=========================================================  ===============
Memory branch                                              Lead at FF
=========================================================  ===============
BUFx4 beside each memory, fed from the net behind the      11.7 to 25.9 ps
tree's root
BUFx6f beside each memory, fed from the ``clk`` pin's net  22.8 to 47.4 ps
A BUFx12f root beside the tree's root, on the ``clk``      25.5 to 31.6 ps
pin's net, and a BUFx12f beside each memory
The same, with the register tree delayed at its root and   45.1 to 51.2 ps
delay buffers ahead of each memory's buffer
=========================================================  ===============

Two facts set these figures. A memory's clock pin is 25 fF, so it needs a
strong buffer right beside it, and the shortest branch that reaches the
far memories (two buffers and up to 60 um of wire) arrives at about 47
ps at FF. The register tree reaches the registers at about 79 ps. Fed
directly from the ``clk`` pin's net, the five memory buffers also loaded
that net to a 137 ps transition.

The kept scheme therefore delays the register tree as a whole, with
delay buffers ahead of its root, until the latest memory leads by 50 ps,
and then puts delay buffers ahead of each other memory's buffer towards
the same lead. The first version used BUFx4 alone, whose step of about
17 ps in front of a BUFx12f overshot, and left the scale memory 38.3 ps
ahead. Each step now tries BUFx2, BUFx3, BUFx4 and BUFx6f and keeps the
one that lands nearest the target, or none. The price is insertion
delay, which the top's tree must match. In the last run three delay
buffers stand ahead of the root, and the registers' insertion delay at
SS is 205 ps routed, where the tree builder gave 151 to 159 ps for the
tree alone.

Table 3 gives the leads of the last netlist at the tree step (estimated
wires) and after routing (extracted).

=============================  ===============  ===============
Memory                         Tree step        Routed
=============================  ===============  ===============
B, column 0                    45.9 ps          48.6 ps
Partial sums, column 0         50.4 ps          51.6 ps
B, column 1                    53.7 ps          56.4 ps
Partial sums, column 1         49.6 ps          51.3 ps
B, column 2                    52.0 ps          50.5 ps
Partial sums, column 2         51.3 ps          49.0 ps
Scales                         50.5 ps          46.8 ps
=============================  ===============  ===============

Routing moves a lead by up to 4 ps against the estimate here, and by up
to 7 ps on an earlier netlist. The tile's own clock check holds each
lead to 50 +- 10 ps on the routed layout.

3 Open
======

The leads are set on estimated wires and are not tuned again after
routing. The memory timing views are typical only, so the hold margins
at the memory inputs are estimates.
