..
   ======================================================================
   b3_eco.rst    B3, the metal-only ECO on B2
   ======================================================================

####################################
B3, the metal-only ECO on B2
####################################

B3 adds ERROR[4] NAN to B2's routed top in metal alone
(``eco/b3/``). The build first holds the rebuilt B2 top's GDS and
netlist to release 1.3's manifest (``eco/b3/start.sh``), then takes 25
spares of B2's spine by name (``eco/b3/mapping.tcl``), moves their inputs
off the ties, reconnects one pin of B2, and routes the 49 changed nets
with every other wire held (``eco/b3/eco.tcl`` with B2's
``route.tcl``, ``splice.py`` and finish stage). All runs below are from
the build folder of this work, on B2 rebuilt from the sources.

1 Start
=======

The rebuilt B2 top was compared with ``runs/manifests/release-1.3/``
before any mapping::

   start: build/dpc_b2/finish.gds is the released dpc.gds (77697304 bytes, 204acb83...)
   start: build/dpc_b2/finish.v is the released dpc.v (9824201 bytes, b7eec6e2...)
   start: the rebuilt base is the one that release 1.3 shipped

The bad case, a copy of B2's GDS with its first standard cell moved one
site east and written without time fields, was refused, with the same
size and another hash (``make check-start-b3-case``). The B2 tile's
GDS and netlist also matched its manifest.

2 Mapping and routing
=====================

The first mapping put the compare at ``s01``, on B1's compare nodes at
their AND5 outputs. Three runs of the ECO stopped in detailed routing at
three end-of-line violations on M2 at ``spare_s01_nand2_2``, between
its B input and its output, whichever tapped net came to that pin, and
also with the tapped net routed again whole. A tie that kept no load
(``spare_s07_tiehi``) then stopped the splice, which wants every touched
net routed, so the ECO now takes such a net's wire away and leaves it
out. The routed result read these new transitions on the layout's own
extraction:

===========================  ==========  ====================================================
Pin                          Slew (ps)   Cause
===========================  ==========  ====================================================
``spare_s07_flop_1/QN``      106.0       refresh copy's flop driving its scan link, its own
                                         select and the mirror select 16 um west
``eco_b1_13/Y``              100.4       B1's AND5x1 (fraction bits 7:0 zero) with a new
                                         branch beside its 20 um run
``spare_s00_nand2_3/Y``      96.9        NAND2x1 driving 20 um west to ``s07``
``spare_s01_nand2_1/A``      92.0        NOR2x1 driving 15 um along ``s01``
``spare_s08_nand2_1/Y``      91.8        NAND2x1 driving 17 um east to ``s07``
===========================  ==========  ====================================================

The fixes went into one run. The compare moved to ``s00``, on the
buffered copies that B1's repair drives from its compare nodes to its
AND5 at x = 135.6 um, which pass ``s00``. There the three nodes
"fraction bits 7:0 zero", "bits 15:8 zero" and "bits 22:16 zero with bit
23 one" are buffer outputs with one load each, and ``res_data[23]``
passes as a BUFx5 copy on its way to the port. Each used flop's output
takes a spare buffer beside the flop, the two 20 um runs take a spare
buffer at their start, and ``mirror_copy``'s complement is made at
``s08`` beside its driver rather than taken from an inverter 14 um
away. The table of tapped nets (specification, section 16.4) was then
read again, and every tapped net stayed under 77 ps on the layout's
extraction, with no new pin over 90 ps. The list of pins over 90 ps on
that extraction is B2's list.

3 Sign-off
==========

Table 1 gives the runs of the sign-off command on ``dpc_b3``.

=====  ======================================  ================================================
Run    Checks                                  Result
=====  ======================================  ================================================
114    equiv, rtl, frozen, crossings, on the   all pass. frozen 10 of 10 items with
       first routed mapping                    ``base_layers`` kept and no exception
115    all, on the final mapping               29 passed. design failed at 13 bench runs (at
                                               most 12), record failed with no row yet for
                                               ``dpc_b3``
116    all, with ``--record``, after the       ``SIGNOFF PASS``, 30 passed, B3's row written
       bench's fix                             to ``runs/signoff.csv``
=====  ======================================  ================================================

Runs 115 and 116 gave these figures, beside B2's of release 1.3
(run 111). The flat, clock slew and share figures are the project's own
checks (``make own-checks-b3``), which passed all their steps and bad
inputs on the same layout:

====================================  =========  ==========================================
Figure                                B2         B3
====================================  =========  ==========================================
Setup at SS                           +108.9 ps  +104.9 ps
Hold at FF, 10 ps uncertainty         +11.05 ps  +11.05 ps
Hold at SS                            --         +37.1 ps
Max transition at SS                  88.1 ps    88.1 ps, the same B1 pin (``eco_b1_12/C``)
Flat setup, top with tiles            +100.5 ps  +97.4 ps
Flat hold, top with tiles             +10.7 ps   +10.7 ps
Clock pin slew at SS                  56.3 ps    56.3 ps (flat 61.0 ps)
SLVT share                            1.39%      1.39%
Hold-buffer share                     3.08%      3.08%
Static drop                           2.03%      2.03%
Power in the workload                 362.0 mW   362.0 mW
Cells added, removed, resized, moved  --         0, 0, 0, 0, and 50 nets rerouted
====================================  =========  ==========================================

The bench's design check counts runs. B3's first bench added a run of
its own for NAN, the thirteenth, so the NaN tests and the overflow tests
now run in one simulation (``+test=flags``), which ends the overflow
test in a core reset with ERROR clear, where the NaN test starts.

The sign-off extraction of run 115 gave these transitions of the tapped
and new nets at SS (``eco/b3/tapped.tcl`` on the run's SS parasitics):
``net7777`` 68.6 ps, ``net7778`` 64.0, ``net7780`` 69.8, ``net7779``
55.9, ``net3251`` 47.9, ``net7735`` 54.7, ``net7774`` 56.2, ``net3700``
64.6, ``net7782`` 66.9, ``_10059_`` 70.0, ``_09985_`` 69.1, ``_09986_``
63.9, ``_09934_`` 72.4, ``_09836_`` 63.9, ``_09843_`` 49.9, the three
used flops' outputs 41.2, 44.1 and 66.3, and the worst new net
(``b3_answer``, the OAI22xp5 into the answer register) 75.4 ps.

4 Bench runs
============

B3's bench passes all twelve runs on B3's RTL (``make b3-bench``). The
two recorded runs each fail where they must, and every failure they
print matches a line of their expectation file in
``tests/cases/b3/bench/``, with every line seen (``make b3-bench-b1``,
``make b3-bench-b2``, ``make b3-bench-b2-rtl``). Table 2 gives them.

================================  ========================================  ==========================================
Run                               Fails                                     Passes
================================  ========================================  ==========================================
B1's bench on B3's RTL            tables, random (both seeds), ring,        workload, stalls, loads, collide, limits,
                                  resets and overflow, at the reads of      pulses
                                  ERROR after a NaN result (bit 4 set)
B3's bench on B2's routed         tables, random (both seeds), ring,        workload, stalls, loads, collide, limits,
netlists, and on B2's RTL         resets and flags, at every check that     pulses
                                  expects NAN (bit 4 reads 0)
================================  ========================================  ==========================================

The five bad expectation files (a check left out, a passing run named,
a passing run failed, an early transfer failing, the flags run passing)
each made their outcome check fail (``make b3-bench-cases``). B3's
bench kept B1's coverage (99.7% of lines, 99.6% of branches) and mutant
figures (90% and 80%) on B3's sources (``make bench-check-b3``).

5 What went unchecked
=====================

- The compare was mapped by hand. It rests on the equivalence proof and
  on the bench, not on a second mapping.
- The change is routed on M1 to M7, so it costs 13 masks. A route held
  to fewer layers would cost fewer and was not tried.
- The taps read the router's extraction before mapping and the sign-off
  command's after it. B2's tapped nets were not read on a sign-off
  extraction of B2 in this build.
- The cluster gives NaN only as 0x7FC00000, so the bench never drives
  the compare with a negative NaN or another fraction. Those inputs rest
  on the equivalence proof.
- A set against a clear of NAN is checked at three edges around the
  clear's apply edge, found with SHAPE as in B1's bench. The snapshot
  check reads on every ring cycle, so a split between ERROR's bits that
  lasts less than a ring cycle could fall between two reads.
- B3's recorded bench runs stand in B1's bench folder, and the bad
  cases of B3's bench on B2 are held to the run on B2's RTL, which takes
  the same expectation file.
- The bench outcome check could report a printed failure as not seen
  under load (``grep -q`` ending an ``echo`` under ``pipefail``). It
  was seen once, and the check now reads a here-string. The release run
  of this release was started before that fix.
