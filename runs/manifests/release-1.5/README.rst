..
   ======================================================================
   README.rst    hand-off manifests of release 1.5
   ======================================================================

######################################
Hand-off manifests, release 1.5
######################################

Each file here is a manifest written by ``flow/handoff.sh`` (the
``handoff`` target) and copied unchanged from
``build/handoff/REV/LEVEL/manifest.txt``. It names every view of the
level with its size in bytes and its SHA-256. Release 1.5 carries the
ring stop's hold on the core reset into every revision, which changes
every top and no tile: the tile manifests equal release 1.4's line by
line.

The files were written before the release run, because B3's metal
change is mapped onto B2's routed top and its build holds the rebuilt B2
top to ``b2_dpc.txt`` before anything is mapped. The A0, C0 and tile
files come from the development build of the ring stop's fix. The B0,
B1, B2 and B3 top files were written again by a build of commit aaa44fe,
whose B0 top ECO reroutes three nets against the B0 tile's abstract;
that build's A0, C0 and tile manifests equalled the files here. The release run rebuilds every
level from an empty build folder, and ``make handoff-unchanged`` then
compares each manifest it wrote with these, and each tile's also with
release 1.4's. The run records in ``runs/runs.rst`` give the outcome.

Table 1 lists the files.

======================  ========  ================
File                    Revision  Level
======================  ========  ================
``a0_dpc_tile.txt``     A0        tile
``a0_dpc.txt``          A0        top
``b0_dpc_tile.txt``     B0        tile
``b0_dpc.txt``          B0        top
``c0_dpc_tile.txt``     C0        tile
``c0_dpc.txt``          C0        top
``b1_dpc_tile.txt``     B1        tile (B0's tile)
``b1_dpc.txt``          B1        top
``b2_dpc_tile.txt``     B2        tile
``b2_dpc.txt``          B2        top
``b3_dpc_tile.txt``     B3        tile (B2's tile)
``b3_dpc.txt``          B3        top
======================  ========  ================
