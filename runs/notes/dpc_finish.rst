..
   ======================================================================
   dpc_finish.rst    top fill, GDS merge with the tiles and picture
   ======================================================================

###############################
Top GDS and layout picture
###############################

1 Run
=====

The finish stage fills every row of the strip with the kit's filler
cells and writes the final database, DEF, netlist and parasitics. The
GDS is streamed from the final DEF with the kit's cell layouts and the
routed tile's GDS, so that the eight tiles stand in it as instances of
one cell ``dpc_tile``, the upper row mirrored about the x axis. The
memories inside the tiles have no layout and stay black boxes.

2 Faults of the first streams
=============================

The first stream of the top wrote an empty ``dpc_tile`` cell, and the
upper row stood 92 um too low::

   Warning: Macro not found in LEF file: dpc_tile - creating dummy macro
   dpc_tile m0 *1 0,114.75 ()

The DEF reader takes a relative LEF path from the DEF's folder, and the
tile's abstract was named from the project's root, so it was not found.
Without the abstract's size the mirrored copies were placed about their
origin. The top now names the tile's abstract and GDS by full path.

The second stream held the tile, but 95 kit cells stood in it twice, the
tile's own copies renamed, for example ``BUFx2_ASAP7_75t_R$1``. The
tile's GDS carries the kit's cells that it uses, and each GDS was read
into a library of its own. The stream now reads all layouts into one
library and skips a cell whose name it already holds, so the tiles'
instances use the kit's cells. Streamed again with the changed script,
the tile's own GDS is identical to the one before (a comparison of both
layouts found no difference), because its layouts hold no cell twice.

Table 1 gives the top's GDS before and after.

==============================  ======================  ======================
Figure                          First stream            Merged
==============================  ======================  ======================
Cells                           141                     210
Content of ``dpc_tile``         empty                   327,357 instances
Upper tiles                     ``m0`` at y = 114.75    ``m0`` at y = 206.82
Kit cells held twice            --                      none
==============================  ======================  ======================

The remaining duplicates are nine via cells (``VIA_VIA12$1`` and so on),
which the tile's GDS and the top's DEF both define alike.

3 Picture
=========

The picture ``doc/dpc.png`` is drawn from the final DEF with the tiles'
abstracts, 450 pixels wide (171 KB). It shows the tiles' pin rows facing
the strip and the strip's buses, with fill and supply straps hidden.
