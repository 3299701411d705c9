..
   ======================================================================
   tile-memory-stack.rst    memory stacks of the tile against its outline
   ======================================================================

#####################################
Tile memory stacks and the outline
#####################################

1 What failed
=============

The first floorplan of the tile's RTL stopped while placing the
memories. At 56% utilization the RTL's 10,857 cells (1,589 um2 with scan
flops and taps) gave a core of 80.0 x 67.0 um, but a side stack of a B
memory (42.0 um), a 4 um channel for the two halos and a partial-sum
memory (21.6 um), held 2.7 um below the north edge, needs 70.3 um.
The partial-sum memories were moved to the south row, and the east one
then left the core::

   [ERROR MPL-0034] Cannot place g_column\[1\].u_column.u_mem_psum.u_macro
   at (73.98, 1.08) (90.7, 22.68), outside of the core (1.08, 1.08) (81.108, 68.04).

The arrangement in the plan was sized for about 3,000 um2 of cells, where
the core is 81 um high.

2 Fix
=====

The stack keeps the order of the specification, B above the partial-sum
memory against the side edge, but the 2.7 um above the B memory and the
4.0 um between the two memories now shrink alike where the core is lower
than 70.3 um, down to nothing at 63.6 um. The halo still keeps rows away
from the stack as a whole. Below 63.6 um a single column's partial-sum
memory stands against the free east edge at the south, as the
specification states for one column, and two columns stop the floorplan
with a message. The first version of the fix let the partial-sum
memories go to the south row beside the scale memory instead. That was
dropped for the specification's arrangement.

Table 1 gives the floorplans before and after the change, at COLUMNS = 2.
The RTL moved slightly between the two runs (10,857 and 10,878 cells).

=======================================  ===============  ===============
Figure                                   Before           After
=======================================  ===============  ===============
Core (um)                                80.0 x 67.0      79.9 x 66.7
Gap above B, between memories (um)       2.7, 4.0         1.24, 1.84
Side stack height (um)                   70.3             66.7
Floorplan stage                          failed           passed
Utilization at the scan netlist          --               55.4%
=======================================  ===============  ===============

3 Other values of COLUMNS
=========================

The same script was run on copies of the package with COLUMNS set to 1
and 3 (``make tile-columns``). Table 2 gives the outcome.

=========  =========  ==============  =====================================
COLUMNS    Cells      Die (um)        Arrangement
=========  =========  ==============  =====================================
1          5,591      61.2 x 51.6     B against the west edge at the top;
                                      partial sums against the east edge
                                      at the south
2          10,878     82.1 x 68.9     both side stacks, gaps shrunk
3          16,352     98.6 x 82.6     both side stacks at full gaps; third
                                      B memory west and its partial sums
                                      east of the scale memory
=========  =========  ==============  =====================================

Only the floorplan stage was run at 1 and 3 columns. Whether the 6 um
channels between the south-row memories route is not checked yet.
