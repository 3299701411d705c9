..
   ======================================================================
   README.rst    hand-off manifests of release 1.3
   ======================================================================

######################################
Hand-off manifests, release 1.3
######################################

Each file here is a manifest written by ``flow/handoff.sh`` (the
``handoff`` target of ``make signoff``) in the release run of release 1.3:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 61a7c4c with an empty build folder (runs 103 to 111 of
``runs/runs.rst``). They were copied unchanged from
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
======================  ========  ================
