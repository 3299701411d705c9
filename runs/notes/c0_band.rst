..
   ======================================================================
   c0_band.rst    removal of the C0 tile's pin band by its box
   ======================================================================

#############################
C0 tile pin band removal
#############################

1 Cause and fix
===============

The C0 tile's floorplan closes M6 to the tile's router in a 0.6 um band
along the pin edge, and the finish stage takes that obstruction out
again so that the abstract leaves the band free for the top. The finish
script of release 1.1 took out every M6 obstruction of the block. The
release database held no other M6 obstruction, so the release is not
affected, but one added later by any stage would have left the abstract
without notice.

The script now works out the band's box from the die area and the
grade's ``pin_band`` setting in the same way as the floorplan, and
removes the one M6 obstruction whose box is exactly that box (commit
6630eac). It stops the stage when it finds none or more than one. For
the tile's outline the box is (0, 91470) to (109782, 92070) in database
units.

2 Results unchanged
===================

The release 1.1 levels ``dpc_tile_c0``, ``dpc_tile`` and ``c0`` were
copied into a build folder of their own, and
``make THREADS=4 build/dpc_tile_c0/finish.gds`` redid the finish and
stream stages only. Every earlier key of the tile was unchanged.
``make THREADS=4 c0-tile-views`` then redid the views at SS, TT and FF.
Table 1 gives the hashes, which are equal to those of the release run
(run 59) for every file.

======================  ================================================================
File                    sha256, release 1.1 and this run
======================  ================================================================
``finish.def``          ecabaa7c04f94b9f4d9c76900f3c4f1c43b270b112dcbfcf6a37e4bbfb945204
``finish.v``            e63d697ae4a8b5962a9e68e472978cac1a3cd8f1889b3f81c00ca6ff59a9979b
``finish.gds``          8d71dfa26ddba3c50ef8839dbb8ca00af740122ac36011270d32088c02bc5670
``dpc_tile_SS.lib``     764a36db9fb1c0dd22e6c0b51b85c05bc50ba1969c5a62f8dc1e6fe90dad2e74
``dpc_tile_TT.lib``     825aab9348d79af9ad61fdd3b944a6e9cc87a60fc33e130a89a699db029024bc
``dpc_tile_FF.lib``     b77d4339fad6166e8b98c1c506572644401eaac87eb4d9c8855445f0348f4277
``dpc_tile.lef``        e17562076336fd8d9e95a18432940cc4367246a72e3f0057e847d08f223d28fe
======================  ================================================================

The stage's own summary is that of the release run::

   finish: die 109.782 x 92.070 um, 28176 cells (RVT 98.2%, LVT 1.5%, SLVT 0.3%), 3669.3 um2, ...
   finish: SS setup WNS 44.5 ps, TNS 0.0 ps, hold WNS 33.6 ps; FF setup WNS 376.5 ps, TNS 0.0 ps, hold WNS 8.1 ps

The key commands that make would run for ``build/dpc_c0/finish.gds``
were run on a copy of the release's ``dpc_c0`` folder, without the
tools. All 17 keys of both C0 levels equal the release's once the
checkout's folder is written as the release checkout's. The top's keys
hash the tile's abstract and GDS under their absolute paths, so they
differ between checkouts in different folders, and make redoes the C0
top in a checkout of its own.

3 Bad inputs
============

The cases in ``tests/cases/flow/`` ran as extras of the tile's finish
stage, ahead of its own ``finish.tcl``, in a second build folder
(``BUILD=build/case``) with copies of the release levels. Because the
keys hash paths inside the build folder, the tile was redone there from
synthesis on, and its routed DEF came out byte for byte as the
release's. Table 2 gives the runs.

=========================  ======================  ==============================================
Case                       Finish script           Outcome
=========================  ======================  ==============================================
``shifted_band.tcl``       new                     FLOW FAIL: finish: 0 M6 obstructions on the
                                                   pin band (0 91470 109782 92070), not one
``other_obstruction.tcl``  new                     passes, the DEF keeps
                                                   ``LAYER M6 RECT ( 40000 40000 ) ( 50000 50000 )``
``other_obstruction.tcl``  release 1.1             passes, the M6 square is missing from the DEF
=========================  ======================  ==============================================

4 Not covered
=============

A band drawn twice on the same box, which must stop the stage with a
count of two, was not run. The C0 top was not rebuilt and no sign-off
run was made, since the tile's final files and views are unchanged.
