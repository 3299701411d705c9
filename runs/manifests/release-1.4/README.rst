..
   ======================================================================
   README.rst    hand-off manifests of release 1.4
   ======================================================================

######################################
Hand-off manifests, release 1.4
######################################

Each file here is a manifest written by ``flow/handoff.sh`` (the
``handoff`` target of ``make signoff``) in the release run of release 1.4:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit c775d62 with an empty build folder (runs 117 to 126 of
``runs/runs.rst``). The manifests of A0 to B2 equal release 1.3's line
by line, and B3's tile is B2's. They were copied unchanged from
``build/handoff/REV/LEVEL/manifest.txt`` and name every view of the level
with its size in bytes and its SHA-256. A later release compares its own
manifests with these to show that a shipped revision builds byte for
byte as before.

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
