..
   ======================================================================
   closure.rst    closure note of revisions A0 to B3
   ======================================================================

###########################################
Closure note, A0, B0, C0, B1, B2 and B3
###########################################

1 Verdicts
==========

The three revisions of the cluster, its 1.0 GHz grade, the B1 top, the
B2 base with spare cells and the B3 top, made on that base in metal
alone, were signed off in releases 1.0 to 1.4, and again in release
1.5, which changes every top (section 10). Table 1 gives the verdict of each sign-off
configuration in the release runs, each ``make signoff`` from a
fresh clone with an empty build folder followed by ``signoff run
--release``: release 1.0 from commit dccdfef, release 1.1 from commit
244e159, which added C0, release 1.2 from commit 0131975, which added
B1, release 1.3 from commit 61a7c4c, which added B2, release 1.4 from
commit fad28cb, which added B3, and release 1.5 from commit 7fbe68e,
which mends the ring stop at a core reset. Each later release ran the
earlier configurations again.

==============  ==================  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Revision        Level               Verdict         Runs, 1.0       Runs, 1.1       Runs, 1.2       Runs, 1.3       Runs, 1.4       Runs, 1.5
==============  ==================  ==============  ==============  ==============  ==============  ==============  ==============  ==============
A0              ``dpc_tile``        SIGNOFF PASS    34, 38          57              72              103             117             158
A0              ``dpc``             SIGNOFF PASS    35, 39          58              73              104             118             159
B0              ``dpc_tile_b0``     SIGNOFF PASS    36, 40          61              76              107             121             162
B0              ``dpc_b0``          SIGNOFF PASS    37, 41          62              77              108             122             163
C0              ``dpc_tile_c0``     SIGNOFF PASS    --              59, 63          74              105             119             160
C0              ``dpc_c0``          SIGNOFF PASS    --              60, 64          75              106             120             161
B1              ``dpc_b1``          SIGNOFF PASS    --              --              78, 79          109             123             164
B2              ``dpc_tile_b2``     SIGNOFF PASS    --              --              --              110, 112        124             165
B2              ``dpc_b2``          SIGNOFF PASS    --              --              --              111, 113        125             166
B3              ``dpc_b3``          SIGNOFF PASS    --              --              --              --              116, 127, 128   167, 168
==============  ==================  ==============  ==============  ==============  ==============  ==============  ==============  ==============

In release 1.5, ``make signoff`` ran whole in a fresh clone of commit
7fbe68e with an empty build folder (runs 158 to 167, 164 minutes). All
ten configurations passed, and the hand-off manifests of every revision
equal those committed for release 1.5, which the same commit's build
wrote before the run; every tile's also equals release 1.4's. Of the own
checks, B3's failed two steps on expectation files that did not list
the locked bench's new pulse run on B3's RTL and on B2; commit abd40ed
lists it and B3's own checks then passed in the same clone. ``signoff
run --release`` passed on ``dpc_b3`` (run 168). Section 10 gives the
earlier release runs of the fix, which found two faults.

In release 1.4, ``make signoff`` ran whole in a fresh clone of commit
c775d62 (runs 117 to 126). Its A0 to B2 configurations passed with the
figures of release 1.3, and the hand-off manifests of A0, B0, C0, B1
and B2 equal release 1.3's line by line, so those revisions build byte
for byte as they shipped. Its run on ``dpc_b3`` (run 126) stopped at
every check that reads B3's patched sources and reference netlist,
which the build did not make. Commit fad28cb makes them in B3's top
build. In the same clone, brought to that commit, they were made
without redoing a stage, and ``dpc_b3`` passed with ``--record`` (run
127) and ``--release`` (run 128). B3's routed DEF, netlist, GDS and list
of changes from the clone are byte for byte those of its development
build.

In release 1.3, A0, B0, C0 and B1 wrote the figures of release 1.2 to
the run record unchanged, and B2 those of its ECO runs (89 and 90). The
release commit 61a7c4c holds the build inputs of commit 8aa8bad, whose
first release run (runs 92 to 102) gave A0, B0, C0 and B1 in DEF,
netlist, GDS, parasitics and views byte for byte as the release 1.2
build. That run passed all nine configurations and ``--release`` on the
B2 tile (run 101); its ``--release`` run on ``dpc_b2`` (run 102) was cut
off by a machine shutdown with no verdict. The release run of 61a7c4c
was not compared byte for byte with either earlier build, whose files
are gone; its hand-off manifests, with the size and SHA-256 of every
view, stand in ``runs/manifests/release-1.3/`` for the next release to
compare against. A second clone of the same commit, built by CI, gave
the A0 tile's routed DEF and netlist byte for byte as the release run.

In release 1.2, A0, B0 and C0 wrote the figures of release 1.1 to the
run record unchanged, and their DEF, netlist, GDS, parasitics and views
came out byte for byte as those of the release 1.1 build. The keys of
the A0 tile's stages are those of release 1.1. The other levels' keys
differ between the two builds, because the top's keys name the tile
abstract by its full path, B0's ECO keys read the sign-off command's
parasitics, whose header holds the date of the run, and the C0 keys
read the C0 grid settings, whose one comment changed after release 1.1,
and the C0 tile's finish script, which now removes only the pin band
that the floorplan drew (run 65).

In release 1.1, A0 and B0 gave the figures of release 1.0 at every
level. Their stage inputs are those of release 1.0 but for the GDS
stream, whose time fields are now fixed. A build of the release 1.0
commit beside the release run gave the same stage keys, DEF and netlist
for the A0 tile, and the same top DEF up to the clock tree. The top's
keys name the tile abstract by its full path, so they differ between
two checkouts.

B0 is an ECO on A0's routed tile and top for 10 ps of hold uncertainty
and 90 ps of maximum transition (specification, section 12). Its RTL,
floorplan, pins, memory placement, supply grid and clock tree are A0's.
The sign-off command's frozen check held the ports, pins, pin order,
outline, clock tree and logic of each level, and the top's M8 and M9,
and the project's grid comparison found every supply shape of both
levels unchanged.

2 Accumulator loop
==================

The accumulator closes two register loops in each column: the
carry-save sum and carry, and the block exponent. Table 2 gives their
worst setup slack at SS in the functional mode, by the project's routed
check of the tile and its flat timing of the top with its tiles.

==========  ===============  ===============  ===============
Loop        A0, tile         B0, tile         B0, flat top
==========  ===============  ===============  ===============
carry-save  +255.4 ps        +255.4 ps        +240.9 ps
exponent    +235.6 ps        +235.6 ps        +220.4 ps
==========  ===============  ===============  ===============

The worst carry-save path runs from ``carry_high[47]`` to ``sum[2]`` of
column 1.

3 Hold and slew
===============

Table 3 gives hold and slew of each level before the ECO, on A0's
layout judged by B0's rules, and after it, on B0's layout. Before, the
figures are the router's timer on A0's sign-off parasitics with the B0
constraints. After, they are the sign-off command's. Hold slack counts
the 10 ps uncertainty, so a failing endpoint is one under 0 ps.

==========  =================================  ===============  ===============
Level       Figure                             Before the ECO   After the ECO
==========  =================================  ===============  ===============
dpc_tile    worst hold slack at FF             +3.6 ps          +9.95 ps
dpc_tile    worst hold slack at SS             +21.4 ps         +35.8 ps
dpc_tile    hold endpoints under 0 ps          0                0
dpc_tile    worst transition                   87.6 ps          84.0 ps
dpc_tile    pins over 90 ps                    0                0
dpc         worst hold slack at FF             +6.3 ps          +10.4 ps
dpc         worst hold slack at SS             +25.4 ps         +37.1 ps
dpc         hold endpoints under 0 ps          0                0
dpc         worst transition                   90.5 ps          84.2 ps
dpc         pins over 90 ps                    1                0
==========  =================================  ===============  ===============

The tile's ECO resized one cell for slew. No endpoint missed hold, but
the hold repair padded 240 endpoints whose slack it took as too narrow
for coupling and variation, with 158 buffers and 43 resized cells. The
top's ECO repaired 3 nets for slew (3 cells resized, 2 buffers added)
and 7 endpoints for hold (3 buffers, 2 resized). Every port's net was
left as A0 routed it, so that no new wire enters the band where the top
routes into the tile's pins.

4 ECO budget
============

Table 4 gives B0's budget figures against their limits, by the
project's routed checks of B0 against A0's instances, fill and taps
aside.

==================================  ==============  ==============  ==============
Figure                              Limit           ``dpc_tile``    ``dpc``
==================================  ==============  ==============  ==============
Instances touched                   at most 4%      202 of 27,927,  10 of 17,275,
                                                    0.72%           0.06%
Hold buffers, share of cell area    at most 8%      1.03%           2.66%
SLVT cells, share of cells          at most 35%     0.79%           1.40%
Setup at SS                         not negative    +171.8 ps       +148.2 ps
==================================  ==============  ==============  ==============

The touched instances are 158 added and 44 resized in the tile, and 5
added and 5 resized at the top. No cell was moved or removed.

5 Equivalence
=============

The sign-off command proved each B0 netlist equal to its synthesized
netlist (``equiv``) and matched it with the frozen RTL (``rtl``), at
both levels, with the scan enable held at 0.

6 Grade C0
==========

C0 is the 1.0 GHz grade: the frozen RTL built again at both levels by
A0's stage scripts for a 1.000 ns clock, under B0's hold and slew rules,
with A0's outlines, pins, bump sites and tile places (specification,
section 13). Table 5 gives its figures from the release run, ``make
signoff`` from a fresh clone of commit 244e159, and ``signoff run
--release`` on both C0 configurations in the same clone.

==================================  ==============  ==================  ==================
Figure                              Limit           ``dpc_tile_c0``     ``dpc_c0``
==================================  ==============  ==================  ==================
Verdict, runs                       SIGNOFF PASS    PASS, 59 and 63     PASS, 60 and 64
Setup at SS, 1.000 ns               not negative    +50.4 ps            +88.7 ps
Flat setup, top with tiles          not negative    --                  +44.5 ps
Carry-save loop at SS               not negative    +139.1 ps           +131.4 ps (flat)
Exponent loop at SS                 not negative    +116.2 ps           +104.1 ps (flat)
Hold at FF, 10 ps uncertainty       not negative    +6.1 ps             +9.4 ps
Flat hold, top with tiles           not negative    --                  +9.3 ps (FF)
Worst transition at SS              90 ps           82.0 ps             80.5 ps
Clock pin slew at TT                60 ps           29.4 ps             33.9 ps
Power at 1.0 GHz                    --              49.5 mW             402.8 mW
Static drop, worse rail             0.9%, 2.1%      0.75% (VDD)         1.78% (VDD)
Hold buffers, share of cell area    at most 8%      0.93%               2.50%
SLVT cells, share of cells          at most 35%     0.29%               3.83%
==================================  ==============  ==================  ==================

The flat and loop figures are the project's routed and flat checks, the
rest the sign-off command's. Power and drop come from the bench's
workload at 1.000 ns. The cluster drew 11.5% more than A0's 361.4 mW, a
tile 49.5 mW against 44.4 mW. The top's drop came down from A0's 2.03%
on VSS and 1.93% on VDD to 1.58% and 1.78%, because the top's M7 straps
land on the tiles' M6 straps every 2.56 um in place of 5.12 um, in both
levels' grid settings. The tile's drop fell from 0.77% to 0.75% with
it. Hold and slew were met by the flow under B0's rules, so C0 has no
ECO.

7 Revision B1
=============

B1 adds ERROR bit 3, OVERFLOW, as a functional ECO on B0's routed top
(specification, section 14). Its tiles are B0's, and its verdict is
SIGNOFF PASS. Table 6 gives its figures from the release run, ``make
signoff`` from a fresh clone of commit 0131975, and ``signoff run
--release`` on ``dpc_b1`` in the same clone.

==================================  ==============  ==================  ==================
Figure                              Limit           B0, ``dpc_b0``      B1, ``dpc_b1``
==================================  ==============  ==================  ==================
Verdict, runs                       SIGNOFF PASS    PASS, 77            PASS, 78 and 79
Setup at SS                         not negative    +148.2 ps           +106.2 ps
Flat setup, top with tiles          not negative    +129.2 ps           +102.6 ps
Hold at FF, 10 ps uncertainty       not negative    +10.4 ps            +10.65 ps
Flat hold, top with tiles           not negative    +11.6 ps            +11.8 ps (FF)
Worst transition at SS              90 ps           84.2 ps             87.4 ps
Clock pin slew at SS, flat          80 ps           47.7 ps             56.0 ps
Static drop, worse rail             2.1%            2.03% (VSS)         2.03% (VSS)
Power in the workload               --              361 mW              361.5 mW
Hold buffers, share of cell area    at most 8%      2.66%               2.82%
SLVT cells, share of cells          at most 35%     1.40%               1.41%
Instances touched, against B0       at most 1%      --                  74 of 17,280, 0.43%
==================================  ==============  ==================  ==================

The flat, clock, share and touched figures are the project's own
checks, the rest the sign-off command's. The ECO copied 22 cells from
the resynthesized netlist: the three new scan flops, the 31-bit compare
with ``res_ready``, and the set, clear, refresh and read gates. The
slew repair of the new nets added 51 buffers, most of them on the
compare's taps of the port register's weak flops, and resized 8 of the
copied gates. One gate of B0, the old driver of the ring answer's bit
3, was removed. No cell of B0 was resized or moved, and the tiles'
masters and places are B0's.

Table 7 gives the slack of the paths that the flag loads, by the
router's extraction at SS, before and after the ECO.

==========================================  =============  ============
Path                                        B0             B1
==========================================  =============  ============
Collector's read path (res_data[*]/D)       +160.5 ps      +149.7 ps
Result output ports (res_data[*])           +154.6 ps      +136.2 ps
res_ready to OVERFLOW                       --             +102.8 ps
==========================================  =============  ============

The level's worst setup path is now the new one, from ``res_ready``
through the compare's last gate to OVERFLOW. Hold at FF is unchanged,
and the new flops' clock pins have the worst clock slew of the level,
since each joins an existing leaf of the tree.

The sign-off command proved the B1 netlist equal to the patched RTL's
synthesized netlist (``equiv``) and matched it with the patched RTL
(``rtl``), with the scan enable held at 0. Its frozen check held B0's
ports, pins, pin order, outline, clock tree, placement and the M8 to M9
mesh, with the three new flops and the removed gate as its only
exceptions, which match the ECO's log of changes. The project's grid
comparison found every supply wire, via and pin below M8 equal to B0's.
The three new flops join the spine's chains by clock domain: the two on
``clk`` after their twins in chains 33 and 34, and the mirror bit on
``ring_clk`` in the ring chain 37. The floorplan check found every scan
link on one clock, and the scan shift passed through all 38 chains.

B1's bench is the locked bench with a patch that changes only the ERROR
expectations and adds the overflow run. The locked bench on B1's RTL
failed in 5 of its 11 runs, at exactly the ERROR checks that the patch
changes, and the patched bench's overflow checks failed on B0's routed
netlists, at the 11 checks that expect OVERFLOW (run record "B1
bench"). The patched bench passes all 12 runs on B1, and coverage and
mutants meet A0's bars, with both drawn mutants of the new logic
killed.

8 Revision B2
=============

B2 is the base of the next stepping: B1's function with spare cells in
the tile and the spine, so that a fix found after the base layers are
made can be done in metal alone (specification, section 15). It is an
ECO on B0's routed tile and B1's routed top, and its verdict is SIGNOFF
PASS at both levels. Table 8 gives its figures beside its starts', from
the release run (``make signoff`` from a fresh clone of commit 61a7c4c)
and ``signoff run --release`` on both B2 levels in the same clone.

==================================  ==============  ==============  ==============  ==============  ==============
Figure                              Limit           B0 tile         B2 tile         B1 top          B2 top
==================================  ==============  ==============  ==============  ==============  ==============
Verdict, runs                       SIGNOFF PASS    PASS, 107       PASS, 110, 112  PASS, 109       PASS, 111, 113
Setup at SS                         not negative    +171.8 ps       +171.2 ps       +106.2 ps       +108.9 ps
Flat setup, top with tiles          not negative    --              --              +102.6 ps       +100.5 ps
Hold at FF, 10 ps uncertainty       not negative    +9.95 ps        +9.29 ps        +10.65 ps       +11.05 ps
Flat hold, top with tiles           not negative    --              --              +11.8 ps        +10.7 ps
Worst transition at SS              90 ps           84.0 ps         85.4 ps         87.4 ps         88.1 ps
Clock pin slew at SS                80 ps           40.3 ps         45.4 ps         50.7 ps         56.3 ps
                                                                                    (flat 56.0)     (flat 61.0)
Static drop, worse rail             0.9%, 2.1%      0.77%           0.77%           2.03% (VSS)     2.03%
Power in the workload               --              44.4 mW         44.5 mW         361.5 mW        362.0 mW
Hold buffers, share of cell area    at most 8%      1.03%           1.13%           2.82%           3.08%
SLVT cells, share of cells          at most 35%     0.79%           0.78%           1.41%           1.39%
Spare cells, share of instances     at most 2%      --              345, 1.24%      --              333, 1.93%
Spare area, share of cell area      at most 1.5%    --              1.02%           --              1.48%
Farthest cell from a spare kind     25 um           --              24.5 um (flop)  --              24.3 um (flop)
Ungated spare flops                 at least 3      --              4               --              27
==================================  ==============  ==============  ==============  ==============  ==============

The flat, clock slew, share, spare and reach figures are the project's
own checks, the rest the sign-off command's. Both levels hold every
spare kind within 25 um of every standard cell. The tile holds 30
clusters (two over the control slice with the four ungated flops, fifteen
over the columns' exponent, accumulator, resolve, drain and memory
interface, eight in two rows inside the multiplier arrays and five where
cells were still out of reach) and the spine 26 (six in rows along the
result port register, two at the register block, one at the ring stop
with the two ``ring_clk`` flops, and seventeen along the strip). Nine
spare flops of the tile and four of the spine follow a flop farther
than 6 um away and take scan-link repeaters, counted with the spares.
No cell of either start was moved, resized or removed, and the spare
check found every spare input on its cluster's tie, every output
unloaded but the flops' scan links, and every spare flop on a register
leaf of its own, within its clock's register skew of both chain
neighbours at FF (widest 1.1 ps in the tile, 5.0 ps in the spine).

The ECO routed only the nets it touched (196 in the tile, 186 at the
top), with every other wire held as fixed wire. Nets over a spare were
left free to move, and the router moved 24 of them in the tile and 146
at the top, and released 20 more at the top whose held wire crossed a
spare. Every other wire of the two starts is in the B2 DEFs as it was
(run record "B2, the spare ECO on B0 and B1"). The sign-off command's
frozen check held the ports, pins, pin order, outline, clock tree with
the spare flops as new sinks, and placement of each start, and the
top's M8 to M9 mesh. The project's grid comparison found every supply
shape of the tile, and of the top below M8, equal to the start's.

The metal-only trial mapped a compare of the result port register's
outputs with +infinity into a spare flop on a copy of the B2 top: 69
spares near the port register (31 NAND2 and NOR2, 36 buffers, an
inverter and the flop), no cell added or moved. Its own sign-off run
kept the base layers and passed timing and transition: setup +109.2 ps,
hold +11.05 ps and worst transition 88.2 ps at B1's own ``eco_b1_12/C``
(run 91, run record "B2, the metal-only trial"). It needed the port
clusters laid in rows along the flops, since a tap farther than about
2 um from one of those weak flops breaks its transition limit.

The sign-off command proved the B2 tile equal to the frozen RTL and the
B2 top to B1's patched RTL (``equiv``, ``rtl``), and B1's bench passes
on B2 with B1's coverage and mutant figures. The chains grew by the
spare flops (integration notes, section 12), and the scan shift passed
through all 4 tile and 38 cluster chains. The four-state reset of both
B2 levels left no control output unknown.

9 Revision B3
=============

B3 adds ERROR[4] NAN to B2's routed top in metal alone, on the spine's
spare cells (specification, section 16). Every cell of B2, fill
included, keeps its master, place and orientation, so the change costs
only the masks of the layers whose shapes it changes. Table 9 gives its
figures beside B2's.

==================================  ==============  ==============  ==============
Figure                              Limit           B2 top          B3 top
==================================  ==============  ==============  ==============
Verdict, runs                       SIGNOFF PASS    PASS, 111, 113  PASS, 127, 128
Setup at SS                         not negative    +108.9 ps       +104.9 ps
Hold at FF, 10 ps uncertainty       not negative    +11.05 ps       +11.05 ps
Hold at SS                          not negative    --              +37.1 ps
Flat setup, top with tiles          not negative    +100.5 ps       +97.4 ps
Flat hold, top with tiles           not negative    +10.7 ps        +10.7 ps
Worst transition at SS              90 ps           88.1 ps         88.1 ps
Worst tapped net at SS              90 ps           --              72.4 ps
Clock pin slew at SS                80 ps           56.3 ps         56.3 ps
                                                    (flat 61.0)     (flat 61.0)
Hold buffers, share of cell area    at most 8%      3.08%           3.08%
SLVT cells, share of cells          at most 35%     1.39%           1.39%
Static drop, worse rail             2.1%            2.03%           2.03%
Power in the workload               --              362.0 mW        362.0 mW
Cells added, removed, resized,      none            --              0, 0, 0, 0
moved
Spares used                         --              --              25 of 333
Pins of B2 reconnected              --              --              1
==================================  ==============  ==============  ==============

The flat, clock slew and share figures are the project's own checks,
the rest the sign-off command's. The project's layer comparison of B3's
GDS with B2's found every cell and every instance of a base cell equal,
and shapes changed on M1 to M7 and the vias between them, V7 to M9
unchanged. A metal-only change of this kind therefore costs 13 masks.

The change takes 25 spares of five clusters: the compare and a buffer at
``s00``, ERROR[4] and its next state at ``s06``, the transfer, the set,
the refresh copy and the OR into the answer register at ``s07``, the
mirror bit and the read at ``s08``, and a buffer at ``s11`` that brings
the port reset from the west end. It reconnects one pin of B2, the D pin
of bit 4 of the ring stop's answer register. The compare took 4 NAND2,
1 NOR2 and a buffer where the plan budgeted about 24 two-input gates,
because B1's compare holds three nodes that are exactly terms of the
NaN compare, on buffered copies that pass ``s00``. Setup lost 4.0 ps and
hold nothing. The sign-off command's frozen check held ports, pins, pin
order, outline, clock tree, placement and ``base_layers`` against B2's
routed top with no exception, and M8, V8 and M9. It proved the routed
top equal to B3's patched RTL (``equiv``, ``rtl``), and the crossings of
the two used spare flops fall under the existing qualified entries.

10 Release 1.5, the ring stop at a core reset
=============================================

Release 1.5 mends the ring stop in every revision: it refuses reads and
writes from the fall of ``rst_n`` to the fourth ring edge after its
rise, for a pulse of any width, and every acknowledged write is applied
(specification, section 7.2, run record "Ring stop held from the fall
of rst_n"). The change adds a reset synchronizer on ``ring_clk``, two
stretch flops and a sampling flop to the spine (16 cells), so no tile
changes and every top is built again. A0's and C0's tops are new runs of
the flow from the changed RTL, and B0, B1, B2 and B3 are their ECOs on
the new starts by the same scripts, with B3 still a metal-only change on
B2. Table 10 gives each top's figures in release 1.4 and in release 1.5.

=========  ==========================  =======================  ==========================  ========================
Top        Setup at SS, 1.4 and 1.5    Hold at FF, 1.4 and 1.5  Worst transition, 1.4, 1.5  Run of the 1.5 figures
=========  ==========================  =======================  ==========================  ========================
A0         +148.2 ps, +168.2 ps        +11.4 ps, +10.87 ps      89.5 ps, 83.8 ps            159
B0         +148.2 ps, +168.2 ps        +10.4 ps, +11.02 ps      84.2 ps, 83.8 ps            163
C0         +88.7 ps, +66.7 ps          +9.4 ps, +12.03 ps       80.5 ps, 68.6 ps            161
B1         +106.2 ps, +42.2 ps         +10.65 ps, +11.04 ps     87.4 ps, 85.8 ps            164
B2         +108.9 ps, +40.4 ps         +11.05 ps, +9.17 ps      88.1 ps, 86.5 ps            166
B3         +104.9 ps, +36.9 ps         +11.05 ps, +8.63 ps      88.1 ps, 89.4 ps            167
=========  ==========================  =======================  ==========================  ========================

Hold counts the uncertainty of each revision (5 ps for A0, 10 ps for the
others), so every figure above 0 ps meets it. B1's top lost about 60 ps
of setup against release 1.4 on the path into ERROR[3], whose copied
cells the ECO placed on the new start, and B2 and B3 follow it. B3's
worst transition, 89.4 ps at the ERROR write select that B3 taps
(specification, section 16.4), is 0.6 ps under its limit.

The first release run (runs 132 to 143, commit c174b09) passed A0's
tile and top, the tiles of C0, B0 and B2 and C0's top, and found two
faults. B1's bench failed its overflow run at one set of OVERFLOW
against its clear, on B1's and B2's tops (runs 139 and 140): the bench
took the phase of a timed ring packet from ``$realtime`` times a
constant, which the simulator evaluates in whole nanoseconds, so one
packet went in at a ring edge that fell on a clk edge, where the write
applied one edge late. And B0's top failed routing on two M6 spacing
markers against ``u_tile_1`` (runs 139 and 143): its ECO had opened
A0's database, whose tile master is A0's abstract, and one of A0's
wires stood 32 nm from an obstruction that only the B0 tile's abstract
has, 0.8 um high, where the layer asks 72 nm. The bench now reads the
time into a real first, and B0's top ECO routes against the B0
abstract's new obstructions and reroutes the three nets near them (run
record "Ring stop held from the fall of rst_n", section 5). A second
release run of commit 9760bac (runs 144 to 148) was stopped after its
third stage to take both mends, and the release run of 7fbe68e then
passed every configuration. B1's frozen exception names the gate that
B1 removes by its name on the rebuilt B0 (``_16531_``), and B3's bench
patch expects NAN after the new pulse case's CODE3 row.

The ECOs stay inside their budgets on the new starts. B0's top took 15
buffers and 1 resize for hold, B1's copied 22 cells, took 15 nets from
the routed netlist and added 45 buffers in its slew repair, and B2 added
335 spares in 26 clusters of the spine (1.47% of its standard-cell
area, against 1.5%). B3 takes the same 25 spares by name, reconnects the
same pin and routes 49 nets. Its tapped nets were found again by their
function, and the ERROR write select, tapped on its AND3 driver since
this B1 has no buffered copy of it, is the net of B3 with the least
margin (specification, section 16.4).

11 What failed or went unchecked
================================

- Release 1.5's first ``make signoff`` ran whole in a fresh clone of
  commit c174b09 through its third stage (A0's and C0's levels, B0's
  tile, the own checks of A0 and C0, and the B0 to B3 builds). Its later
  stages ran by hand in the same clone, with the same targets and flags.
  Two of them, C0's and B0's top runs (137 and 138), were killed by the
  machine's memory limit with three top runs and a tile run side by
  side, and run again with at most two top runs at once. The release
  run of 7fbe68e then ran whole.
- The release run of 7fbe68e failed two steps of B3's own checks,
  because their expectation files had not been brought to the locked
  bench's new pulse run, which neither the development runs nor the
  first release run had reached. They passed at abd40ed, whose only
  change is those files, on the same clone's bench logs.
- On the rebuilt B2, a spare flop 33 um from its chain neighbour put
  that neighbour's scan-enable leaf over 90 ps (91.1 ps), and the spare
  check found one cell 25.1 um from the nearest inverter spare. Both
  rules of the spare ECO changed (run record, section 3).
- The tapped-net table of B3 (specification, section 16.4) reads the
  extraction that the router's tool writes, and gives 92.5 ps on B3's
  ERROR write select, where the sign-off command's own extraction gives
  89.4 ps, 0.6 ps under the limit. The table's script on the command's
  extraction reads the same 89.4 ps, so the difference is the
  extraction's.
- The ring stop's stretch has one ring edge of margin that no test
  shows: a stop with one edge less also passes the unit bench.
- B1's bench and B3's were not run on the new RTL before the first
  release run, only the locked bench and the unit bench were, so the
  failure of B1's overflow run was first seen in run 139. Its cause was
  B1's guard on the phase of a timed ring packet, which had read whole
  nanoseconds since B1 and held only by the timing of the earlier
  benches (run record, section 5).
- B0's top ECO routed against A0's tile abstract from release 1.0 on,
  and B1's, B2's and B3's ECOs still route against the abstract that
  their start's database holds. Each release's sign-off routing check,
  which reads each revision's own tile abstract, is what found the two
  markers of B0 in release 1.5; B1's to B3's pass on this layout.
- Run once from a random start state, the ring stop unit bench counts
  the stop's output valid at the first ring edge, before its
  synchronous reset has cleared that flop, as a packet forwarded during
  reset. The project runs the bench from a zero start.

- In the release 1.0 run, the own checks of B0 stopped at the scan shift,
  which found no chain file in B0's folders. It now reads A0's chain
  files, which the ECO keeps (commit 7fdcd7d), and the B0 scan shift and
  four-state reset were run again in the same clone.
- The first ECO round put hold buffers on eight input ports' nets of
  the tile, and the top's routing then failed against the B0 tile's
  abstract (51 markers). The ports' nets are now held (run record
  "A0 closure and B0 ECO rounds").
- The router's own extraction reads five pins of the B0 top over 90 ps
  (worst 97.0 ps), where the sign-off command's reads none. Only the
  command's extraction is judged.
- The project's checks had no bad case for the count of removed
  instances, for buffers on clock nets in the hold share, or for the
  flat timing of B0 apart from A0's. Each has one now. The hold share
  left B0's new buffers on clock nets out, which the case showed (5.63%
  counted where 9.63% stood); no B0 buffer stands on a clock net, so
  B0's figures stay.
- The C0 tile places at 57.96% of its free core, against the floorplan
  check's 56% within 2 points, since C0 keeps A0's outline with a 0.3%
  larger netlist and repairs more at placement.
- The scan shift checks each chain's length and inversions, not the
  order of flops within a chain. The floorplan check's chain item follows
  the real connections.
- The C0 top's bump check asks for exactly A0's feed points, so M9 added
  under the same bumps would fail it.
- The own checks take 45 to 57 minutes for each revision, which is most
  of the 194 minutes of the release 1.1 run.
- The first two B1 ECO runs (66 and 67) placed the compare's gates far
  from the port register and missed the 90 ps transition by up to
  366 ps. Run 68 places each new cell between its input drivers and
  output loads and repairs the new nets' slew (run record "B1, the
  functional ECO on B0").
- The plan expected about 30 cells for B1. The copy is 22, but the slew
  repair of the compare's taps added 51 buffers, so B1 touched 74
  instances, inside the budget of 172.
- The router's extraction reads two new B1 nets at 99.9 and 93.9 ps,
  where the sign-off command's reads them under 90 ps. Only the
  command's extraction is judged.
- A first partial sign-off run of B1's function group ran the locked
  bench, because the patched copies in the build folder were older than
  the bench patch, and failed. The sign-off command builds nothing, so
  the copies must be made before a run. ``make signoff`` makes them in
  the B1 build step, ahead of the run.
- B1's overflow run meets a set and a clear in one cycle by timing a
  ring write from the ports. Since release 1.3 it also finds the edge at
  which an ERROR write applies and fails where that differs from SHAPE's
  (run record "B1 bench", section 8). A clear applied one edge early that
  also wins over a set behaves at the ports exactly as a correct design,
  so no test of the ports can catch it.
- ``make b1-bench-b0`` now rebuilds B0's netlists through their own
  stages, or stops with the key to remove where a netlist is missing
  while its key is current.
- The routed checks of B1 reuse B0's sessions and print B0's wording
  (buffers "new in B0", the touched count against A0 and 4%). B1's 1%
  count is its own touched check. Changed fill is reported there and
  not counted.
- B2's first routing held every other net as fixed wire and left the
  top's spare pins with no way in (103 pins, run 82). Nets over a spare
  are now free to move, so the ECO changed the wires of 24 other nets
  in the tile and 166 at the top, where the plan asks that
  only the new nets be routed. Every other wire is held.
- The first trial runs missed the 90 ps transition, first on a 40 um
  copy net of B1's repair (98.65 ps) and on a spare's own scan link of B2
  (93.0 ps), then by 0.03 ps. The port clusters now lie in rows along
  the port register, a change may load one of its flops only within
  2 um, and a spare more than 6 um from the flop it follows takes a
  scan-link repeater (run record "B2, the metal-only trial").
- The spine's spares first came to 1.53% of its standard-cell area
  against 1.5%. The inverter and the XNOR2 are now the smallest of their
  kind, and the spine holds 1.48%. The spine holds 333 spare cells where
  the plan expected about 300, because the strip's reach and the port
  register's group both need more clusters.
- The farthest cell from a spare flop is 24.5 um in the tile and 24.3 um
  in the spine, against 25 um.
- The trial covers one change at the result port register. A change at
  a place of the spine with only strip clusters, a change in the tile,
  and one that needs more than the port group's 48 buffers are untried.
- The routed and flat checks of B2 reuse B0's and B1's sessions and
  print their wording. They count B2's spare buffers and link repeaters
  as hold buffers, which overstates that share. The spares' dont_touch
  is kept in the ECO's database and not in the DEF, so the checks do not
  see it.
- B3's first mapping stopped in detailed routing at three end-of-line
  faults at one spare NAND2 of ``s01``, and its next read up to 106 ps
  on the layout's extraction at a used flop's output and at B1's AND5
  nodes. The compare moved to B1's buffered copies at ``s00`` and every
  used flop took a spare buffer (run record "B3, the metal-only ECO on
  B2").
- B3's first full sign-off run failed its design check at 13 bench runs
  against at most 12, so the NaN tests run with the overflow tests as
  ``+test=flags`` (run 115).
- The release run's B3 sign-off run found no patched sources and no
  reference netlist, which development had made by hand. The fix came
  after the run, so B3's verdict of release 1.4 comes from a rerun in
  the same clone at the fixed commit (runs 126 and 127).
- B3 costs 13 masks (M1 to M7 and V1 to V6). A route held to fewer
  layers was not tried.
- The bench outcome check could report a printed failure as not seen
  under load. It was seen once, in development, and was fixed after the
  release run had started.
- The first CI run after B3 failed B1's bench check, because B1's and
  B3's bench checks ran side by side and each made B1's patched copies
  under the other, and the next failed B3's check the same way on B0's
  patched constraints, and the third ran both checks' mutants side by
  side, which ran the machine out of memory. CI now makes the
  constraints and both sets of copies before its first stage, and runs
  B3's bench check in its last stage.
- Every timing, power and drop figure rests on the memories' typical
  views and is an estimate.
