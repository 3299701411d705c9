..
   ======================================================================
   design_review.rst    faults found in the plan and their fixes
   ======================================================================

########################
Biggar-DPC design review
########################

1 Review
========

The architecture plan of Biggar-DPC was checked before any design work
by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each fault below was shown by
a failing case, and the specification was fixed before the RTL was
written. Work that later changes the architecture is checked the same
way and adds its rows here.

A fault is high where its case gives a wrong result, a loss, a deadlock
or a missed target, medium where a rule or figure is open to a wrong
build or check, and low where its effect is small and local. Sections
named in the fix are those of the Biggar-DPC specification. Runs of the
cluster's testbench are named by their plusargs, and the unit benches
are those of the tile's product path, its accumulator, the tile as a
whole, the sequencer and the ring stop. Table 1 gives every fault and
what covers it.

===  ============================================  ========  ======================================  ========================================
No.  Failing case                                  Severity  Fix, with its section                   Test or run
===  ============================================  ========  ======================================  ========================================
1    A beat whose products sum to zero still       high      A zero term, the cleared sum and a      Reference model self-test (second case
     moved the running exponent. Block 0 is worth            restored zero take no part in           of Table 3, and a zero block after a
     32.0 (scales 127 and 127), and an all-zero              alignment (3.2, 3.3). The case stands   nonzero one in each format and across a
     block with scales 254 and 254 follows. The              in Table 3 (3.5).                       chunk). Accumulator unit bench (32.0,
     pair was shifted right by 254, and the row                                                      then a zero block of large scales).
     gave +0.                                                                                        ``+test=tables``, the same cases on the
                                                                                                     cluster.
2    Shifting the carry-save pair right could      high      Top-bit correction of both words after  Reference model self-test (third case of
     flip the sum's sign. Twenty-nine MXINT2                 each compression (3.2), within the      Table 3, and random rows against the
     blocks of T = -1 and one of T = 1 at the                window bound (3.4). The testbench also  bound). Accumulator unit bench
     next exponent sum to -27, but without a                 holds each result to the exact sum      (sixty-five terms of -1, then +1 one
     correction the last add's shift gives 2^28 -            within the error bound (3.5).           place higher, and long rows of one
     27. The reference model copied the pair, so                                                     sign). ``+test=tables`` (long same-sign
     it agreed with the wrong result.                                                                and alternating rows with exponent
                                                                                                     steps) and ``+test=random``, each result
                                                                                                     held to the bound.
3    One two-entry buffer per tile could not take  high      Each entry holds a whole row end of     ``+test=stalls`` (short rows at the rate
     a lockstep row end. At COLUMNS = 3 three                its tile, the two entries               of 5.4, and a long stall with A offered)
     results met two entries, a deadlock or a                double-buffer, the tile hands its row   and ``+test=workload`` (throughput of
     loss. At COLUMNS = 2 one row end filled both            end over with no ready, and admission   each format). Sequencer unit bench
     entries, so row ends came about 31 cycles               counts entries (5.2, 5.4).              (drained rows of one beat back to back).
     apart and MXINT8 at K = 128 ran at about 66
     MACs a cycle.
4    B0 could not stay within 4% of the top's      high      A0 builds clock trees to 80 ps at SS,   The routed checks of both levels
     instances. About 1,100 to 1,360 spine                   repairs data nets to 84 ps, repeats     (``make check-routed-tile``,
     repeater segments sized for 120 ps all break            the long spine nets below 90 ps and     ``check-routed-top``) print the count
     90 ps, against about 625 instances allowed.             counts B0's work from its first routed  in both modes: tile 0 nets over 90 ps
     Clock nets at about 92 ps at SS break 90 ps,            run (11.5, 12.2).                       and 5 hold endpoints under 10 ps
     and B0 cannot change the tree.                                                                  (0.02%), top 0 and 0, on run 22. They
                                                                                                     do not judge the 2% trigger.
5    The 10-cycle latency broke under a stall and  medium    ``a_ready`` is the registered           ``+test=workload``, latency of each
     was counted from the last beat. A beat left             admission decision, and the A port has  format.
     in an A skid buffer waited 9 + N edges, and             no skid buffer. Latency counts from a
     an MXINT8 block counted from its first beat             block's first beat and is 6, 7 or 9
     took 12.                                                edges (5.2, 5.3).
6    Two copies of the configuration disagreed     medium    The core domain holds the live          ``+test=resets``, each reset alone in
     after a reset of one domain. A core reset               registers, and the ring stop holds a    mid-traffic, then a ring access, a B
     alone left the ring registers showing a                 write buffer and a mirror refreshed     word and an A beat in the first cycle
     shape that the sequencer no longer used.                from the core, refusing reads while     after release. Ring stop unit bench
                                                             the mirror is invalid (6.2, 6.3, 7.2).  (each reset alone, and resets at every
                                                                                                     phase around a write). Sequencer unit
                                                                                                     bench (a reset in mid-pass, then a beat
                                                                                                     at once).
7    Block framing was open for format code 3 and  medium    A block's length comes from its first   ``+test=tables``, code 3 and format
     for rows longer than the B memory. A                    beat, code 3 is one beat, and a row is  changes with the ERROR register, and
     65-block MXINT8 row wrapped the B address               cut after 256 beats, flagged and NaN    rows past the memory depth. Sequencer
     with no flag.                                           (4.1, 4.2).                             unit bench (rows cut at 256 beats,
                                                                                                     faulty formats). Tile unit bench (a row
                                                                                                     cut after 256 beats).
8    The 56% utilization was not the figure that   medium    Utilization is standard-cell area over  Floorplan and scan check in CI, which
     sign-off reports, which left the outline                the core less the memories, and         reports both figures (57.7% and 73.2% on
     open to two readings.                                   sign-off's figure is reported beside    the tile's placement).
                                                             it (9.1).
9    The M6 run between the top's M7 landings was  medium    The landing pitch is one setting of     Tile: sign-off run 23, fed at the 357
     measured at neither level, and 1% and 2% did            both levels, and the tile's IR run is   VDD and 357 VSS landing points (0.77%,
     not then prove 3%.                                      fed only at the landings (10.1, 10.2).  an estimate). Top: sign-off run 28, fed
                                                             The shares moved to 0.9% and 2.1% at    at the bump sites (1.93% VDD, 2.03% VSS
                                                             RTL freeze, because the top's analysis  against 2.1%; run record "A0 closure and
                                                             counts the tile's M6 run again (10.2).  B0 ECO rounds").
10   At COLUMNS = 3 the side stacks had no room    low       The arrangement is derived for each     Floorplan script at COLUMNS 1, 2 and 3
     for a third B memory.                                   value of COLUMNS and checked against    (run records "Tile memory stacks and the
                                                             its outline. At 3 the third column's    outline" and "Tile timing closed in the
                                                             memories and the scale memory stand on  RTL"). Floorplan and scan check at 3,
                                                             the south edge, each pin side with      which holds every memory's pins to open
                                                             10.2 um of open core, and at 1 the      core.
                                                             partial-sum memory moves to the east
                                                             edge, because the stack is taller than
                                                             the outline (9.2, 9.3).
11   Bits dropped at alignment without a sticky    low       No sticky bit. The result is the        Reference model self-test (first case of
     bit give a second rounding, one unit in the             rounded value of the kept window sum,   Table 3). Accumulator unit bench (kept
     last place off in a stated case.                        and the window and its error bound are  sum 2^41 + 2^17). ``+test=tables``.
                                                             stated (3.4, 3.5).
12   An A beat and a B word were accepted on one   high      ``a_ready`` and ``b_ready`` are never   ``+test=loads``, a B word and the first
     edge in IDLE. The last B word of a load                 1 in the same cycle. A B word accepted  beat offered on one edge in IDLE. Tile
     (word 0 of column 0) and the first beat of              as ``a_valid`` rises is written in      unit bench ``+test=load_hazard``, in
     the pass are accepted together. The beat                START, before the first beat is         which the tile's own assertion stops a
     reads word 0 at its edge 2, two edges before            accepted (5.1).                         beat on the heels of a B word.
     the word is written at its edge 4, so row 0
     uses the old word. Holding the beat after
     acceptance instead would stall a pipeline
     that has no stall, and the pass would hang.
13   Restore reads and save writes met on the      high      The first beat is held where a = z + 7  ``+test=collide``, short rows whose
     single-port partial-sum memory. In a middle             (5.2), and a pass leaves DRAIN only     restore would meet an earlier save, and
     chunk a row whose first beat is accepted at             after every save is written (5.1).      one-row passes back to back. Sequencer
     a = z + 7 reads at a + 4, on the edge z + 11                                                    unit bench (restored and saved rows of
     where an earlier row's save writes, so one                                                      one beat). Tile unit bench
     access is lost. With one-row passes back to                                                     ``+test=psum_hazard``, in which the
     back, the restore of row 0 in the next pass                                                     tile's own assertion stops the
     came before the save of row 0 and read the                                                      collision.
     old partial sum.
14   Back-to-back ring writes to one cluster lost  high      A write that finds the buffer full, or  ``+test=ring``, two writes to the stop
     the second. A write to SHAPE and a write to             the core in reset, is refused, and the  on consecutive ring cycles. Ring stop
     ERROR sent on consecutive ring cycles                   sender sends it again (6.2).            unit bench (a second write while the
     reached the stop while its one-entry buffer                                                     first is open is refused).
     still held the first for the core, and the
     second write was lost.
15   Admission was decided a cycle ahead, before   high      The first beat of a row's last block    ``+test=stalls``, both entries taken,
     the beat's format showed whether it ended               in the last chunk is admitted only      then the next row's first beat in MXINT2
     the row. With the entries of a tile full and            while an entry is free in every tile,   and in MXINT8. Sequencer unit bench
     ``res_ready`` low, the first beat of a row's            and the entry is reserved whatever the  (drained rows of one beat back to back,
     last block was admitted as if the block had             block's format (5.2).                   where the credits bind).
     more beats. An MXINT2 block is one beat
     long, so the row end reached a tile with no
     free entry.
16   The running sum could overflow its window     high      A saved word's magnitude is normalized  Reference model self-test (window
     across K chunks. A row saves a sum near the             below 2^45, which leaves a restored     overflow across four chunks, and random
     top of the 48-bit window in one chunk and               sum room for a further full row in      rows of up to four chunks).
     adds 256 beats of the largest term in the               every chunk (3.4, 3.6).                 ``+test=tables``, four chunks of 256
     next. The restored value and 2^45 of new                                                        beats of -128 x -128.
     terms pass 2^46, the top-bit correction no
     longer holds, and the sum wraps.
17   The ring stop learnt of a core reset only     high      The top adds a copy of ``rst_n`` on     Ring stop unit bench: core resets of 1
     through ``core_held`` and its synchronizer,             ``ring_clk`` with asynchronous          to 20 clk cycles and a 0.3 ns pulse with
     three ring edges late. SHAPE holds                      assertion. The stop stretches it by     no clk edge, at every phase of the ring
     0x00010203, ``rst_n`` pulses for one clk                two ring edges and holds on it and on   clock in 0.2 ns steps, each followed at
     cycle just after a ring edge, and a SHAPE               ``ring_held``, so it refuses from the   once by a write and a read, and 80-cycle
     write sampled 0.9 ring cycles after the rise            assertion of ``rst_n`` to the fourth    resets with a write or a read at each of
     was acknowledged, then dropped when                     ring edge after its rise, for a pulse   the first four ring edges after the
     ``ring_held`` rose. SHAPE kept 0x00030000,              of any width, and every acknowledged    fall. Its bad case, the copy cut, fails.
     and the next pass waited for 256 blocks of              write is applied (6.3, 7.2).            ``+test=pulses`` (ERROR read and SHAPE
     beats. Reads in those edges returned the                                                        written at once after a one-cycle
     mirror taken before the reset.                                                                  reset).
===  ============================================  ========  ======================================  ========================================


2 Revision C0
=============

The plan's section on revision C0, the 1.0 GHz grade, was checked the
same way before C0's first script, against the requirements, the plan
and C0's limits. The setup estimates, the memory powers and the port
budgets were worked again and held. Table 2 gives the faults, with the
sections of the specification that fix them and the runs that cover
them.

===  ============================================  ========  ======================================  ========================================
No.  Failing case                                  Severity  Fix, with its section                   Test or run
===  ============================================  ========  ======================================  ========================================
C1   C0's power and drop would have come from 900  high      C0's design descriptions give clk at    The C0 sign-off runs' bench and workload
     MHz activity. With the bench at 1.111 ns the            1.000 ns, and the bench takes its       at 1.000 ns: tile 49.5 mW and 0.75% in
     top would read about 2.03% and pass 2.1%,               period from +period_ns, so the          run 59, cluster 402.8 mW and 1.78% in
     where its drop at 1.0 GHz is about 2.26% and            workload and its activity run at 1.0    run 60.
     fails.                                                  GHz (13.2).
C2   The plan allowed M7 straps up to 0.64 um.     high      M7 widths come from the kit's width     The C0 top's DRC in sign-off run 60.
     That width breaks M7's even-multiple rule,              table only, at most 0.544 um. C0 keeps  The strap widths stand in the run record
     V6 has no cut class above 0.544 um, and a               0.544 um and halves the landing pitch   "C0, the 1.0 GHz grade, first runs",
     0.64 um strap cannot land on the tiles' M6.             instead (13.3).                         section 3.
C3   The drop budget took C0 to draw no more       high      The budget starts from B0's routed      Drop of each level at its first routed
     power a cycle than A0. The tile had 5%                  power times 1.111 plus the growth that  C0 run against its share (0.75% and
     headroom, and 3% growth raises the top's                C0's runs measure. The landing pitch    1.78%, runs 54 and 56). The floorplan
     needed cut from 7% to about 10%. A top                  changes in both levels' grid settings   check holds the top's M7 straps over
     landing pitch that is not a divisor of A0's             together, to 2.56 um, a divisor of      every tile to the tile's landings, with
     would feed the tile's analysis where no                 A0's, with A0's offset (13.3).          a bad case that removes a strap.
     landing exists.
C4   A C0 change of the RTL would have edited the  high      C0 uses the frozen RTL. An RTL change   A0 and B0 SIGNOFF PASS in the same make
     frozen RTL, so A0 would rebuild from other              for C0 would be a patch in C0's own     signoff run as C0 (runs 57, 58, 61 and 62).
     RTL and B0's frozen and equivalence checks              folder applied to a copy, with its own
     would fail.                                             proof, the locked bench and latency of
                                                             at most 10 edges, after this review
                                                             (13.2). None was needed.
===  ============================================  ========  ======================================  ========================================


3 Revision B1
=============

The plan's section on revision B1, the overflow flag, was checked before
B1's first script, against the requirements, the plan, B1's limits and
the interface description, RTL and run records of B0. The limits,
outline, throughput, the write path's bit 3, the crossing patterns and
the flag's behaviour under each reset were found consistent. Table 3
gives the faults, with the sections of the specification that fix them
and the checks and runs that cover them.

====  ============================================  ========  ======================================  ========================================
No.   Failing case                                  Severity  Fix, with its section                   Test or run
====  ============================================  ========  ======================================  ========================================
B1-1  A flag computed from the value loaded into    high      OVERFLOW is set from the port           The touched check of B1's own checks
      the result port register would have the                 register's outputs, the output valid    (74 of 17,280 instances, 0.43%), and
      collector's entry multiplexer in its fan-in             and res_ready at the transfer edge.     the slack of the collector's read path
      cone, about 1,300 cells against the 172 that            The ECO copies 22 cells and stops       and of the result ports before and after
      1% allows, and would load the top's worst               above 30 (14.2, 14.3).                  the ECO (run record "B1, the functional
      placed path.                                                                                    ECO on B0", Table 2).
B1-2  The locked bench transfers both infinities,   high      B1's bench patch changes only what      The locked bench run on B1's RTL, failing
      expects ERROR to read 0x3 and clears it with            B1's register description changes and   exactly at the changed ERROR checks, and
      0x7, so it fails on B1, and a patch that                adds the overflow tests. The locked     the patched bench's overflow tests run
      only adds tests fails too.                              bench still judges A0, B0 and C0        on B0 and failing (run record "B1
                                                              (14.4).                                 bench").
B1-3  Stitching the ring-side mirror bit into the   medium    New flops are stitched by clock         The floorplan check's chain-clocks item
      nearest chain would put a ring_clk flop on a            domain, each after a twin of its own    on B1, with the bad case of a ring flop
      core chain, where a hold miss of about 0.5              clock, and the chain check compares     joined to a core chain, and scan shift
      ns of skew goes unseen in shift.                        each link's clock (14.3).               through every B1 chain (38 chains).
B1-4  Frozen placement fails on a start cell that   low       Removed cells and resized cells that    The B1 sign-off run's frozen check with
      moves, and resized cells may move.                      move stand under the configuration's    the exceptions, against the ECO's log of
                                                              exceptions with their reasons (14.3).   changes: 3 flops added to the clock
                                                                                                      tree, 1 gate removed, none resized or
                                                                                                      moved.
====  ============================================  ========  ======================================  ========================================


4 Revision B2
=============

The plan's section on revision B2, a base with spare cells, was checked
the same way, against the requirements, the plan, B2's limits and the
specification, integration notes, run records, configurations and
scripts of the earlier revisions. The free area of both levels, the
instance and area budgets, the leaf load against hold, the fanout of the
ties, the chain ports and clock domains, fill against the frozen
placement, the clock-tree and base-layer items of the frozen check, the
sign-off command's handling of spares and the count of nine
configurations were found consistent. Table 4 gives the faults, with the
sections of the specification that fix them and the checks and runs
that cover them.

====  ============================================  ========  ======================================  ========================================
No.   Failing case                                  Severity  Fix, with its section                   Test or run
====  ============================================  ========  ======================================  ========================================
B2-1  About 170 spine spares spread evenly along    high      The spine is sized from B1's routed     The metal-only trial (``make
      446 um put about 5 clusters within reach of             change, with six port clusters laid     b2-trial``), a change of B1's size
      the result port register, whose 31 flops                along the port register's flops and     judged by its own configuration with
      stand at x = 150 to 230 um. B1's routed                 dense groups at the register block and  ``base_layers`` frozen against B2 and
      change mapped onto spare kinds needs about              the ring stop, all found by query,      by the timing and transition checks.
      37 two-input gates, 3 flops and about 51                within 2% of the instances and 1.5% of  The spare check's count and reach
      buffers, because a metal-only change cannot             the area. A metal-only trial of a       items on both levels. Runs 86 to 88
      resize a gate, and it would not fit.                    change of that size runs on a scratch   and 91; run 91 passed on the final B2.
                                                              copy of B2 (15.2, 15.3, 15.8).
B2-2  The nearest leaf net can be a memory's clock  high      A spare flop takes only a leaf whose    Sign-off hold in ``func`` and ``shift``
      net, which leads the tile's registers by                every sink is a register clock pin of   at both levels. The spare check's
      about 50 ps at FF, or a tile's ``clk`` net              the level's tree. Its FF arrival lies   leaves and skew items, with the bad
      at the top, which leads the spine's by about            within the level's register skew of     case of a spare flop on a memory's
      110 ps. The spare's new scan link then                  both chain neighbours, and both new     clock net
      launches early, about -15 ps of hold in the             links are timed in both modes (15.4).   (``tests/cases/b2/spares/``).
      tile and -75 ps at the top in shift, and no
      hold buffer is allowed.
B2-3  Four of the six tile regions named run on     medium    A spare flop's name says whether its    The spare check's ungated count (at
      ``gated_clk``, enabled only while traffic is            leaf is gated (``gflop``) or not        least 3 in the tile) and gating item.
      in flight. A spare flop there keeps its                 (``flop``). The control slice holds     The four-state reset run of B2's
      power-up value through a core reset, so a               four ungated spare flops, and the       netlists.
      sticky bit built on it misses a clear made              specification lists the gated clusters
      while idle and reads X in the four-state                (15.2, 15.5, 15.6).
      reset run.
B2-4  With no cluster inside the multiplier         medium    Two rows of small clusters stand        The spare check's reach item on the
      arrays, a product cell at (36.3, 66.4) um is            inside the arrays' rows, at a quarter   placed B2 tile, with the bad case of
      21 um from either edge of the arrays' rows.             and three quarters of their height      the cluster removed on which most cells
      The only sites within 25 um lie under the               (15.3).                                 rely, at both levels.
      pin group, because the B memory and its
      halo hold the rows below.
B2-5  Two ``ring_clk`` spares on one leaf break     low       The ring stop's two spare flops stand   The spare check's one-per-leaf item,
      the plan's rule of one spare per leaf.                  on two different ``ring_clk`` leaves    with the bad case of both ring spares
                                                              (15.4).                                 on one leaf, and its ring item (two
                                                                                                      ``ring_clk`` spares on two leaves).
====  ============================================  ========  ======================================  ========================================


5 Revision B3
=============

The plan's section on revision B3, the NaN flag in metal only, was
checked the same way, against the requirements, the plan, and the
landed design's spare cluster table, places of the result port
register, B2 figures, spine register and ring stop RTL, crossing entries
and the frozen and equivalence rules of the sign-off command. The gate
count outside the compare, the compare path's setup, the resets, the
mirror snapshot, the crossing entries, the frozen and equivalence checks
and the count of ten configurations were found consistent. Table 5 gives
the faults, with the sections of the specification that fix them and the
checks and runs that cover them.

====  ============================================  ========  ======================================  ========================================
No.   Failing case                                  Severity  Fix, with its section                   Test or run
====  ============================================  ========  ======================================  ========================================
B3-1  B3's frozen check and layer comparison would  medium    B3's build compares the rebuilt B2      The start comparison of B3's build
      be made against B2 as rebuilt in the same               top's GDS and netlist with release      against release 1.3's manifests, with
      run. A rebuild that differs from the                    1.3's committed manifest and refuses    the bad case of a B2 copy with one cell
      released B2, for example by one cell that a             to start on a mismatch. A dated line    moved, which must be refused. The
      tool change moves, passes against itself,               would be taken out before hashing. The  release run's comparison of A0, B0, C0,
      while B3's metal no longer fits the base                specification states that no view       B1 and B2 with the same manifests.
      already made. A view that carries a write               carries one (16.1).
      date would differ on every build and make a
      byte-for-byte comparison meaningless.
B3-2  A flop of the port register at x = 188 um is  medium    Every tapped net is listed before       The tapped-net table of the
      14 um from both s01 and s02. Its tap adds a             mapping with its B2 transition and      specification (16.4). The sign-off
      14 um branch and a gate pin, about 3 fF, to             load, the branch added and a bound on   transition of B3 at SS, with each tapped
      a net that already carries B1's compare and             the added load. B1's exponent-all-ones  net beside its B2 figure in the run
      whose flop cannot be resized. B2's worst                and transfer nodes are tapped where     record "B3, the metal-only ECO on B2".
      transition is 88.1 ps against 90 ps, and a              they exist, and a net near the limit
      spare buffer at the far end of the branch               is tapped once, through a buffer at
      does not unload the tapped net.                         its flop's cluster (16.2, 16.4).
B3-3  The plan's figure of about 31 two-input       low       The compare is budgeted by kind. It     The ECO's printed list of spares by
      gates undercounted the compare. From NAND2              taps B1's nodes where they exist        cluster and kind, checked against the
      and NOR2 alone, the 23-input OR of the                  (about 16 NOR2 and 8 NAND2), keeps      cluster table. The spares used and left,
      fraction takes 15 NOR2 and 7 NAND2, and the             AOI22 and OAI22 with paired inputs as   by cluster, in the Biggar-DPC
      11-input AND 3 NOR2 and 7 NAND2. That is 18             the reserve of NOR2 and NAND2, and      integration notes, section 13.
      NOR2, every NOR2 of s00 to s05, while about             puts each first-level gate in the
      10 fraction flops stand nearest s01, which              cluster nearest its flops (16.3).
      holds three.
B3-4  The plan gave changed and cut rows as the     low       The reason is the NaN scale. NAN        The bench's NaN runs from each cause
      reason for the bit, but CHANGE and CUT                  repeats CODE3, CHANGE and CUT for the   (16.5), expecting NAN alone after a NaN
      already flag those rows. Only a row made NaN            rows that set them, when the row's      scale, and NAN with CODE3, CHANGE or CUT
      by a NaN scale (0xFF on A or B) set no ERROR            result is taken (16.1, 16.2).           where the row sets them.
      bit.
====  ============================================  ========  ======================================  ========================================


6 Coverage
==========

The reference model's self-test passes (6,031 checks, none failed), which
covers faults 1, 2, 11 and 16 in the model. The tile's unit benches pass
at ``COLUMNS`` 1, 2 and 3 (run record "Tile timing closed in the RTL",
section 6), and the last run of all unit benches, the sequencer's and
the ring stop's included, passed every bench. The cluster's testbench
holds every run named in Table 1, and each passed in the release runs
of the cluster (check ``bench`` of runs 35, 37 and 60), so the faults
that only the testbench covers are shown closed at the cluster too.

The count of fault 4 is printed by the routed checks of both levels and
is not judged (specification, section 12.2). The IR runs of fault 9 are
the drop checks of the tile's and the top's sign-off runs.
