..
   ======================================================================
   gds_time.rst    fixed time fields in the GDS stream
   ======================================================================

###################
GDS stream time
###################

The GDS stream wrote the time of the build into the library and cell
headers (BGNLIB and BGNSTR). A level rebuilt from the same DEF therefore
gave another GDS, the tile's sign-off report named another GDS hash, and
the top's run had to wait for a new tile run. The stream now writes
every time field as zero (commit f50e662).

The A0 tile's DEF was streamed twice by the old script and twice by the
new one, with the stream command of the Makefile::

   cmp new_1.gds new_2.gds      (no output, exit 0)
   cmp old_1.gds old_2.gds      old_1.gds old_2.gds differ: byte 22, line 1
   strmcmp release.gds new_1.gds   (no output, exit 0)

Of the 155 BGNLIB and BGNSTR records of the tile, 2,170 bytes differ
between the old and the new stream, and none outside the time fields.
KLayout's ``strmcmp`` finds the layouts equal. It does report a real
difference: the A0 tile against the C0 tile gives exit 1 and the
missing cells. The top, streamed twice after its stream key was removed,
gave byte-identical GDS as well (203 records, 2,842 bytes in the time
fields only against the old stream). The stage keys of every A0 stage
and view are unchanged. Only the stream keys are new.

After release 1.1, C0 was built again from commit ec32577, whose grid
settings differ from the release commit in one comment, in another
checkout. Its DEF, netlist and GDS came out byte for byte as those of
the release run (runs 59 and 60) at both levels.
