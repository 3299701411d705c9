..
   ======================================================================
   b1_eco.rst    B1, the overflow flag mapped onto B0's top
   ======================================================================

###############################
B1, the functional ECO on B0
###############################

B1 adds ERROR[3] OVERFLOW to B0's routed top. The patched RTL is
synthesized again (36 cells more than A0's spine), and the fan-in cones
of the four changed registers are mapped onto B0's routed database
(``eco/b1/cones.py``, ``eco/b1/eco.tcl``). Both netlists are simulated on
the same random values of their registers, ports and tile outputs. A
net of a cone whose support and values equal a routed net's is taken
from the routed netlist, proved by exhaustive simulation where its
support has 20 inputs or fewer, and any other gate is copied. The
equivalence checks of the sign-off command judge the result. The three
new registers are scan flops that take the clock leaf, the scan enable
and the chain place of a twin of their own clock domain (ERROR[2], its
refresh copy and the ring-side mirror bit 2).

The copy is the same in every run: 22 cells (the three flops, the
31-bit compare of the port register's outputs with res_ready, the set
and clear of OVERFLOW, the refresh and mirror enables and the ring
answer's bit 3), 15 nets taken from B0, and one gate swept (the old
driver of the ring answer's bit 3). That is under the 30 cells
expected, so the ECO goes on to placement.

1 Runs
======

Table 1 gives the three ECO runs. Timing is by the router's extraction
at SS for setup and at FF for hold, with B0's constraints.

=====  ===========================================  ========  ==========  ===========  ===========
Run    Placement of the new cells                   Added     Setup (ps)  Hold (ps)    Worst slew
=====  ===========================================  ========  ==========  ===========  ===========
66     centre of every pin of their nets            22        +32.2       +11.6        308.8 ps
67     centre of the placed pins only               22        +14.5       +11.7        456.2 ps
68     drawn to input drivers and output loads,     73        +102.8      +11.8        99.9 ps
       slew repair of the new nets
=====  ===========================================  ========  ==========  ===========  ===========

Run 66 (commit 8f9ed82) placed each new cell at the centre of every pin
of its nets. The nets of the register bits reach far along the spine,
so the set gate of OVERFLOW landed at x = 8.7 um and the last AND of the
compare at 58 um, while the port register's flops stand between 150 and
230 um. The taps of their weak outputs (SDFHx1) then carried up to
19.3 fF, and the output path of res_data[21] fell from +154.6 ps to
+32.2 ps with a 308.8 ps transition at the flop. Run 67 took only the
placed pins and was worse, since the AND5 at the root followed the
res_ready buffer to the west end.

Run 68 (commit a2f873a) draws each new cell to the drivers of its inputs
and the loads of its output over 30 rounds, and then repairs slew and
capacitance of the new nets on estimated wires to 81 ps, with every
other net and cell of B0 held. The repair resized 8 of the copied gates
and added 51 buffers, most of them on the compare's taps of the port
register, whose 31 flops stand along about 100 um of the spine. The
count rose to 73 added cells, inside the ECO's stop of 100 and the
budget of 172.

2 Paths the flag loads
======================

Table 2 gives the slack of the paths that the flag loads, before and
after the ECO of run 68, by the router's extraction at SS.

==========================================  =============  ============
Path                                        B0             B1
==========================================  =============  ============
Collector's read path (res_data[*]/D)       +160.5 ps      +149.7 ps
Result output ports (res_data[*])           +154.6 ps      +136.2 ps
res_ready to OVERFLOW (new)                 --             +102.8 ps
Worst setup of the level                    +151.6 ps      +102.8 ps
Worst hold at FF                            +11.6 ps       +11.8 ps
==========================================  =============  ============

The read path loses 10.8 ps, because res_ready's buffer now also feeds
the compare's last gate, and the outputs lose 18.4 ps to the taps'
buffers. Nothing is taken from the port register's input side.

3 Checks
========

The sign-off command's logic and timing groups on run 68 (folder
``build/b1-check``) passed ``equiv``, ``rtl``, ``structure``,
``crossings``, ``electrical`` and ``slack``. ``frozen`` failed on the
three new flops in the clock tree and on the swept gate, and those four
now stand under the configuration's exceptions, each with its reason.
No cell of B0 is resized or moved, so the frozen placement holds every
other cell.

The router's extraction reads a few nets of B0 over 90 ps (up to 97 ps
at rebuffer5003/A) that the sign-off command's extraction keeps under
the limit, and B0's sign-off passed with them. Two new nets read 99.9
and 93.9 ps by the router's extraction. The sign-off command's
``electrical`` check passed on both.

The first B1 chain file wrote three chain headers as lists with braces,
which the scan shift run rejected. The header is now written as plain
text, and the layout is unchanged.
