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
named in the fix are those of the Biggar-DPC specification, and
testbench runs are named by their plusargs. Table 1 gives every fault.

===  ============================================  ========  ====================================  ==============================
No.  Failing case                                  Severity  Fix, with its section                 Test or run
===  ============================================  ========  ====================================  ==============================
1    A beat whose products sum to zero still       high      A zero term, the cleared sum and a    reference model self-test
     moved the running exponent. Block 0 is worth            restored zero take no part in         (second case of Table 3), and
     32.0 (scales 127 and 127), and an all-zero              alignment (3.2, 3.3). The case        ``+test=tables``
     block with scales 254 and 254 follows. The              stands in Table 3 (3.5).
     pair was shifted right by 254, and the row
     gave +0.
2    Shifting the carry-save pair right could      high      Top-bit correction of both words      reference model self-test
     flip the sum's sign. Twenty-nine MXINT2                 after each compression (3.2), within  (third case of Table 3, random
     blocks of T = -1 and one of T = 1 at the                the window bound (3.4). The           rows against the bound),
     next exponent sum to -27, but without a                 testbench also holds each result to   ``+test=tables`` and
     correction the last add's shift gives                   the exact sum within the error bound  ``+test=random``
     2^28 - 27. The reference model copied the               (3.5).
     pair, so it agreed with the wrong result.
3    One two-entry buffer per tile could not take  high      Each entry holds a whole row end of   ``+test=stalls``, short rows
     a lockstep row end. At COLUMNS = 3 three                its tile, the two entries             at the rate of 5.4 and a long
     results met two entries, a deadlock or a                double-buffer, the tile hands its     stall with A offered, and
     loss. At COLUMNS = 2 one row end filled both            row end over with no ready, and       ``+test=workload``
     entries, so row ends came about 31 cycles               admission counts entries (5.2, 5.4).
     apart and MXINT8 at K = 128 ran at about 66
     MACs a cycle.
4    B0 could not stay within 4% of the top's      high      A0 builds clock trees to 80 ps at     B0 count on every routed A0
     instances. About 1,100 to 1,360 spine                   SS, repairs data nets to 84 ps,       run (nets above 90 ps and hold
     repeater segments sized for 120 ps all break            repeats the long spine nets far       endpoints under 10 ps, as a
     90 ps, against about 625 instances allowed.             below 90 ps and counts B0's work      share of instances)
     Clock nets at about 92 ps at SS break 90 ps,            from its first routed run (11.5,
     and B0 cannot change the tree.                          12.2).
5    The 10-cycle latency broke under a stall and  medium    ``a_ready`` is the registered         ``+test=workload``, latency of
     was counted from the last beat. A beat left             admission decision, and the A port    each format
     in an A skid buffer waited 9 + N edges, and             has no skid buffer. Latency counts
     an MXINT8 block counted from its first beat             from a block's first beat and is 6,
     took 12.                                                7 or 9 edges (5.2, 5.3).
6    Two copies of the configuration disagreed     medium    The core domain holds the live        ``+test=resets``, each reset
     after a reset of one domain. A core reset               registers, and the ring stop holds a  alone in mid-traffic, then a
     alone left the ring registers showing a                 write buffer and a mirror refreshed   ring read and an A beat in the
     shape that the sequencer no longer used.                from the core, refusing reads while   first cycle after release
                                                             the mirror is invalid (6.2, 6.3,
                                                             7.2).
7    Block framing was open for format code 3 and  medium    A block's length comes from its       ``+test=tables``, code 3 and
     for rows longer than the B memory. A                    first beat, code 3 is one beat, and   format changes with the ERROR
     65-block MXINT8 row wrapped the B address               a row is cut after 256 beats,         register, and rows past the
     with no flag.                                           flagged and NaN (4.1, 4.2).           memory depth
8    The 56% utilization was not the figure that   medium    Utilization is standard-cell area     floorplan check in CI, which
     sign-off reports, which left the outline                over the core less the memories, and  reports both figures
     open to two readings.                                   sign-off's figure is reported beside
                                                             it (9.1).
9    The M6 run between the top's M7 landings was  medium    The landing pitch is one setting of   tile IR run fed at the landing
     measured at neither level, and 1% and 2% did            both levels, and the tile's IR run    points, and top IR run fed at
     not then prove 3%.                                      is fed only at the landings (10.1,    the bump sites
                                                             10.2).
10   At COLUMNS = 3 the side stacks had no room    low       The arrangement is derived for each   floorplan at COLUMNS 1, 2 and
     for a third B memory.                                   value of COLUMNS and checked against  3 against its outline
                                                             its outline. At 3 the third column's
                                                             memories stand on the south edge,
                                                             and at 1 the partial-sum memory
                                                             moves to the east edge, because the
                                                             stack is taller than the outline
                                                             (9.3).
11   Bits dropped at alignment without a sticky    low       No sticky bit. The result is the      reference model self-test
     bit give a second rounding, one unit in the             rounded value of the kept window      (first case of Table 3), and
     last place off in a stated case.                        sum, and the window and its error     ``+test=tables``
                                                             bound are stated (3.4, 3.5).
12   An A beat and a B word were accepted on one   high      ``a_ready`` and ``b_ready`` are       ``+test=loads``, a B word and
     edge in IDLE. The last B word of a load                 never 1 in the same cycle. A B word   the first beat offered on one
     (word 0 of column 0) and the first beat of              accepted as ``a_valid`` rises is      edge in IDLE
     the pass are accepted together. The beat                written in START, before the first
     reads word 0 at its edge 2, two edges before            beat is accepted (5.1).
     the word is written at its edge 4, so row 0
     uses the old word. Holding the beat after
     acceptance instead would stall a pipeline
     that has no stall, and the pass would hang.
13   Restore reads and save writes met on the      high      The first beat is held where          ``+test=collide``, short rows
     single-port partial-sum memory. In a middle             a = z + 7 (5.2), and a pass leaves    whose restore would meet an
     chunk a row whose first beat is accepted at             DRAIN only after every save is        earlier save, and one-row
     a = z + 7 reads at a + 4, on the edge z + 11            written (5.1).                        passes back to back
     where an earlier row's save writes, so one
     access is lost. With one-row passes back to
     back, the restore of row 0 in the next pass
     came before the save of row 0 and read the
     old partial sum.
14   Back-to-back ring writes to one cluster lost  high      A write that finds the buffer full,   ``+test=ring``, two writes to
     the second. A write to SHAPE and a write to             or the core in reset, is refused,     the stop on consecutive ring
     ERROR sent on consecutive ring cycles                   and the sender sends it again (6.2).  cycles
     reached the stop while its one-entry buffer
     still held the first for the core, and the
     second write was lost.
15   Admission was decided a cycle ahead, before   high      The first beat of a row's last block  ``+test=stalls``, both entries
     the beat's format showed whether it ended               in the last chunk is admitted only    taken, then the next row's
     the row. With the entries of a tile full and            while an entry is free in every       first beat in MXINT2 and in
     ``res_ready`` low, the first beat of a row's            tile, and the entry is reserved       MXINT8
     last block was admitted as if the block had             whatever the block's format (5.2).
     more beats. An MXINT2 block is one beat
     long, so the row end reached a tile with no
     free entry.
16   The running sum could overflow its window     high      A saved word's magnitude is           reference model self-test
     across K chunks. A row saves a sum near the             normalized below 2^45, which leaves   (random rows of up to four
     top of the 48-bit window in one chunk and               a restored sum room for a further     chunks), and ``+test=tables``,
     adds 256 beats of the largest term in the               full row in every chunk (3.4, 3.6).   four chunks of 256 beats of
     next. The restored value and 2^45 of new                                                      -128 x -128
     terms pass 2^46, the top-bit correction no
     longer holds, and the sum wraps.
===  ============================================  ========  ====================================  ==============================

At this revision the reference model's self-test passes (6,031 checks,
none failed), which covers faults 1, 2, 11 and 16 in the model. The
testbench runs of Table 1 are written, and their results on the RTL
stand in the run table. The count for fault 4 and the IR runs for fault
9 are not written yet, and the floorplan has been drawn at ``COLUMNS`` =
2 only.
