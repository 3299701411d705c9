..
   ======================================================================
   specification.rst    Biggar-DPC block specification
   ======================================================================

##########################
Biggar-DPC specification
##########################

1 Design
========

Biggar-DPC is the MX block dot-product cluster of a training
accelerator, built in ASAP7 for a 900 MHz core clock. Eight identical
hardened tiles (``dpc_tile``) stand in two rows of four, and the spine
runs between the rows. The cluster computes C[m][n] as the sum over k of
A[m][k] x B[k][n], with A and B in MXINT8, MXINT4 or MXINT2 blocks of 32
elements and C in FP32.

B is stationary. Each tile column holds one output column n, so the
cluster holds 8 x ``COLUMNS`` output columns. A is streamed row by row,
one 64-bit beat per cycle, and every beat is broadcast to every tile.
Each column multiplies the beat by its own B word, sums the products,
scales the sum by the two E8M0 block scales and adds the term into a
carry-save running sum. At a row end the sum is rounded to FP32 and sent
out, or saved unrounded for the next K chunk.

``COLUMNS`` is a constant of the package ``dpc_pkg`` (1, 2 or 3). The
tile is instantiated without parameter overrides, so every level reads
the same value.

Table 1 gives the figures that follow from ``COLUMNS``.

=================================  =========  =========  =========
Figure                             COLUMNS 1  COLUMNS 2  COLUMNS 3
=================================  =========  =========  =========
Output columns in the cluster      8          16         24
MACs per cycle, MXINT8             64         128        192
MACs per cycle, MXINT4             128        256        384
MACs per cycle, MXINT2             256        512        768
Memories per tile                  3          5          7
Results per row end (cluster)      8          16         24
=================================  =========  =========  =========

2 Number formats
================

2.1 Elements
------------

An n-bit MXINT element is a two's complement integer with n-2 fraction
bits, following the MXINT8 layout of "Design and Evaluation of a
Precision-Scalable Block Floating-Point Multiplier", section 2.2. Element
i of a 64-bit beat occupies bits [n*i+n-1 : n*i].

The format code of a beat is given in Table 2.

======  ========  =============  ============  ===============  ================
Code    Format    Element bits   Fraction F    Elements a beat  Beats a block
======  ========  =============  ============  ===============  ================
0       MXINT8    8              6             8                4
1       MXINT4    4              2             16               2
2       MXINT2    2              0             32               1
3       reserved  --             --            --               1 (error)
======  ========  =============  ============  ===============  ================

2.2 Scales
----------

A scale is E8M0: an unsigned 8-bit exponent with bias 127. The value
0xFF is NaN. The A scale is taken from every beat (``a_scale``), and the
B scale of a block is byte c of the scale memory word for column c.

2.3 Term
--------

Each beat gives one term per column. The term integer T is the exact sum
of the beat's element products, A element i times B element i, over all
elements of the beat. Its magnitude is at most 2^17 (eight MXINT8
products of -128 x -128), so T fits in 19 bits signed.

The term exponent is the weight of T's least significant bit:

   Et = sA + sB - 254 - 2F

where sA and sB are the A and B scales and F is the fraction width of
Table 2 (2F is 12, 4 and 0). Et lies between -266 and 254. A beat whose
A or B scale is 0xFF makes its column's row NaN, and its term is still
added as in section 3.2. A beat whose format differs from its block's
first beat is computed in its own format.

3 Accumulation
==============

3.1 Running sum
---------------

Each column keeps a running sum as a carry-save pair (S, C) of 48-bit
two's complement words with one exponent E, the weight of bit 0 of both
words. The value is (S + C) x 2^E. Beside the pair the column keeps an
empty flag and a NaN flag.

A term enters the window at bit 20: its window word is T x 2^20 with the
exponent Et - 20. The window therefore keeps 20 bits below the least
significant bit of the term with the largest exponent seen in the row.

3.2 One add
-----------

For each beat with a nonzero T, in beat order:

1. If the sum is empty, E becomes Et - 20, S becomes T x 2^20, C
   becomes 0, and the sum is no longer empty. Steps 2 to 4 apply only
   where the sum was not empty.
2. Otherwise let D = (Et - 20) - E.
   If D > 0, both S and C are shifted right arithmetically by D bits
   (a shift of 47 or more leaves each word all sign bits), and E
   becomes Et - 20.
   If D < 0, the term word is shifted right arithmetically by -D bits.
3. The three words S, C and the aligned term word are compressed by one
   row of full adders into a new sum word S' and a carry word C' (the
   carry shifted left by one; bit 47 of the shifted carry is dropped).
4. Top-bit correction: where S'[47:46] and C'[47:46] are both 10, or
   both 01, bit 47 of each word is inverted.

A beat with T = 0 leaves S, C, E and the empty flag as they are. Bits
shifted below bit 0 are dropped, with no sticky bit.

The correction keeps S + C equal to the true window value as a plain
integer (not only modulo 2^48) while that value's magnitude is below
2^46, so the arithmetic shift of each word shifts the sum.

3.3 Row start
-------------

At the first beat of a row the sum starts in one of two ways:

- First K chunk (``SHAPE.FIRST`` = 1): the sum is empty, with S = C = 0
  and the NaN flag clear.
- Later chunks: the row's saved word is restored from the column's
  partial-sum memory (section 3.6). S = the signed significand, C = 0,
  E = the saved exponent, NaN = the saved NaN flag. A restored
  significand of zero leaves the sum empty.

3.4 Window width
----------------

The magnitude of the window value is bounded as follows, in units of
2^E:

- a restored significand is below 2^45 (section 3.6);
- each term adds at most 2^17 x 2^20 = 2^37, and a row holds at most 256
  beats, so the terms add at most 2^45.

The value therefore stays below 2^46, which is the correction's bound in
section 3.2. Words of 46 magnitude bits, one sign bit and one guard bit
give the 48-bit width.

3.5 Error bound
---------------

Every truncation rounds toward minus infinity at the weight 2^E of the
moment, and E never decreases within a chunk. An add that shifts the
term loses less than 2^E, and one that shifts the pair loses less than
2 x 2^E. A save (section 3.6) loses less than 2^(E+1), toward zero.

Let N be the number of nonzero terms of a row over all its chunks, K the
number of chunks, and Tm the largest term exponent Et of the row. E is
at most Tm - 20 in the first chunk and rises by at most one at each
save, so the kept sum differs from the exact sum by less than

   (2N + 2K) x 2^(Tm - 21 + K)

The final FP32 rounding adds at most half a unit in the last place of
the result. Table 3 gives worked cases that the testbench checks
exactly.

====  ==================================================  ===========  ==========
Case  Row (blocks in order)                               Kept sum     FP32
====  ==================================================  ===========  ==========
1     MXINT8 block (one beat of T = 2^17 at Et = 24,      2^41 + 2^17  0x54000000
      three zero beats), MXINT2 T = 1 at Et = 17, MXINT2
      T = 1 at Et = 0
2     MXINT8 block of 32 products 1.0 x 1.0 (scales 127,  32.0         0x42000000
      127), then an all-zero block with scales 254, 254
3     Twenty-nine MXINT2 blocks of T = -1 at Et = 0,      -27.0        0xC1D80000
      then one MXINT2 block of T = 1 at Et = 1
====  ==================================================  ===========  ==========

In the first case the exact sum would round to 0x54000001. The window
keeps 2^17 but drops the final 1, so the kept sum is a tie and rounds to
even. In the third case the 29th add leaves the top two bits of both
words at 01, the correction inverts them, and the last term raises E by
one and shifts the pair. Without the correction the result would be
2^28 - 27 (0x4D7FFFFE).

3.6 Partial-sum word
--------------------

At a row end of a chunk that is not the last (``SHAPE.LAST`` = 0), the
pair is resolved to one 48-bit integer M (its magnitude is below 2^46)
and saved as the 64-bit word of Table 4 at address ``row`` of the
column's partial-sum memory.

==========  =========  ==================================================
Bits        Field      Content
==========  =========  ==================================================
63          NAN        the row's NaN flag
62          SIGN       1 where M < 0
61:52       EXP        10-bit two's complement weight of MAG bit 0
51:45       --         zero
44:0        MAG        ``|M|`` normalized so that bit 44 is the leading one
==========  =========  ==================================================

Let p be the position of the leading one of ``|M|`` (0 to 45). MAG is ``|M|``
shifted left by 44 - p, or right by 1 where p = 45 (the dropped bit is
lost), and EXP = E + p - 44. A zero M is saved as MAG = 0, SIGN = 0,
EXP = 0. A NaN row saves NAN = 1 and the other fields as computed.

Because MAG is below 2^45, a restored sum leaves room for a further full
row of 256 beats inside the window of section 3.4, in every chunk. EXP
stays between -330 and 511 for every input.

3.7 Drain and rounding
----------------------

At a row end of the last chunk (``SHAPE.LAST`` = 1) M is rounded to FP32
once, to nearest even:

1. NaN flag set: the result is 0x7FC00000.
2. M = 0: the result is +0 (0x00000000).
3. Otherwise the significand is the 24 bits of ``|M|`` from the leading one
   down, rounded to nearest even on the remaining bits of ``|M|``. A carry
   out of the rounding raises the exponent by one.
4. The unbiased exponent is p + E, plus one after a carry. Overflow and
   flush are judged after the carry. Where that exponent plus 127 is 255
   or more the result is infinity of M's sign (0x7F800000 or
   0xFF800000). Where it is 0 or less the result is zero of M's sign
   (0x00000000 or 0x80000000).

Results are never subnormal.

4 Rows, blocks and passes
=========================

4.1 Blocks
----------

A block's length in beats is set by the format code of its first beat
(Table 2). A block that opens with code 3 is one beat long. A later beat
of a block whose code differs from the first beat's is accepted, its
term is undefined, and the row gives NaN. A beat with code 3 adds no
term. Both cases set a bit of the
ERROR register.

Within a row, beat b of the row reads B memory word b, and block k reads
scale memory word k.

4.2 Rows
--------

A row holds ``SHAPE.BLOCKS`` blocks (0 means 256). The row ends with the
last beat of its last block. A row holds at most 256 beats, the depth of
the B memories. Beats beyond the 256th are accepted but cut: they read
no memory, add nothing, and the row gives NaN and sets ERROR.CUT. The
row still ends with the last beat of its last block.

4.3 Passes
----------

A pass is one K chunk over ``SHAPE.ROWS`` rows (0 means 128). Rows are
numbered from 0 within the pass, and the row number addresses the
partial-sum memories and goes into the result tag. The pass takes the
value that SHAPE holds before the edge that leaves IDLE. A write to SHAPE during a
pass takes effect at the next pass.

SHAPE.FIRST selects a cleared start (first chunk), else a restore.
SHAPE.LAST selects FP32 results (last chunk), else a save.

5 Operation
===========

5.1 Pass sequence
-----------------

The sequencer runs the states of Table 5.

=========  ===========  ===========  =======================================
State      ``b_ready``  ``a_ready``  Leaves when
=========  ===========  ===========  =======================================
RESET      0            0            the core reset has left every stage
IDLE       1            0            ``a_valid`` is 1 at an edge
START      0            0            every accepted B word has been written
PASS       0            admission    the last beat of the last row is
                                     accepted
DRAIN      0            0            every beat of the pass has left the
                                     tile pipelines, and every save is
                                     written
=========  ===========  ===========  =======================================

``a_ready`` and ``b_ready`` are never 1 in the same cycle. A B word that
is accepted in the cycle that ``a_valid`` rises is written before the
pass starts. The user must withhold A until its last B word is accepted.
A beat offered while B words are still to come starts the pass on the
memories as they are, and those B words wait for the next IDLE.

5.2 Admission
-------------

``a_ready`` is a register: the decision for an edge is made in the cycle
before it, from the state after the previous edge and from the format of
a beat accepted at that edge. Inside a block, ``a_ready`` stays 1 for
every beat after the first, so a block's beats are never split by the
cluster. The first beat of a block is held until:

- it opens the last block of a row in the last chunk: an entry of the
  result collector is free in every tile, and is reserved for the row
  end whatever the block's format;
- it opens a row in a chunk that is not the first: its restore read at
  edge a+4 does not fall on the save write of an earlier row end at edge
  z+11 (the beat is held where a = z+7).

Here a is the accepting edge of a row's first beat and z that of a row's
last beat.

5.3 Pipeline
------------

Table 6 gives the pipeline, counted from the edge that accepts a beat at
the A port.

=====  ===========================================================  ======
Edge   Stage                                                        Place
=====  ===========================================================  ======
0      A port register                                              spine
1      broadcast register, one for each pair of facing tiles        spine
2      column input registers (A copy, B and scale memory reads)    tile
3      partial products, first three levels of the tree (8 rows)    tile
4      last two levels of the tree, carry-propagate add (the term)  tile
5      term exponent, zero detect, alignment amount                 tile
6      accumulator pair                                             tile
7      resolve (carry-propagate add of the pair)                    tile
8      magnitude and leading-one position                           tile
9      normalize                                                    tile
10     round and pack (result and partial-sum word)                 tile
11     collector entry, partial-sum write                           both
12     result port register                                         spine
=====  ===========================================================  ======

The memory addresses for a beat are presented so that the memory
samples them at edge 2. A row's restore read is sampled at edge a+4,
and its save is written at edge z+11.

Latency, from the accepting edge of a block's first beat to the edge
that loads its last beat into the accumulators, is 6 edges for MXINT2,
7 for MXINT4 and 9 for MXINT8 when the block's beats are offered back
to back. With an empty collector and ``res_ready`` high, the first
result of a row is presented on the port after edge z+12.

5.4 Results
-----------

At a row end every tile hands its COLUMNS results and the row number to
one collector entry in one transfer, with no ready. Each tile has two
entries. A round-robin arbiter picks a tile with a full entry and sends
its results in column order, one a cycle. ``res_tag`` is {tile[2:0],
column[1:0], row[6:0]}.

Results leave in row order within a column. The order between columns
and tiles is free. The port takes one result a cycle, so with
``res_ready`` high a row end costs 8 x COLUMNS cycles of the port, and
rows shorter than 8 x COLUMNS beats are throttled to one row every
8 x COLUMNS cycles.

In a middle chunk, where every row both restores and saves, the rule of
section 5.2 also spaces short rows. With a steady stream, rows of one
beat are admitted one every 2 cycles, rows of two beats 4 every 9
cycles, rows of three beats 3 every 10 cycles and rows of six beats 2
every 13 cycles, before the collector limit of a last chunk applies.

5.5 B loads
-----------

``b_addr`` is {tile[2:0], target[1:0], word[7:0]}. Target c below
COLUMNS writes word ``word`` of column c's B memory with ``b_data``.
Target 3 writes the scale memory with ``b_data[31:0]``. Other targets
are accepted and write nothing. A word accepted at edge 0 is written at
edge 4. B loads are accepted only in IDLE.

6 Register ring
===============

6.1 Packets
-----------

A ring packet is 48 bits, as in Table 7. ``ring_in_valid`` marks a
packet. The stop registers every packet and forwards it on the next
ring clock edge, with ``ring_out_valid``.

==========  ==========  ==============================================
Bits        Field       Content
==========  ==========  ==============================================
47:46       COMMAND     0 read, 1 write, 2 acknowledge, 3 refused
45:37       STOP        the addressed stop
36:32       REGISTER    register address
31:0        DATA        write data, or read data in an acknowledge
==========  ==========  ==============================================

A read or write whose STOP equals ``ring_id`` is answered in place: the
stop forwards an acknowledge or a refusal with the same STOP and
REGISTER. A refusal carries the DATA of the request. Every other packet, and every acknowledge or refusal, is
forwarded unchanged.

6.2 Writes
----------

A write is stored in a one-entry buffer and sent to the core domain by a
toggle handshake (request and acknowledge, each through a two-flop
synchronizer, data held stable while the request is open). The
acknowledge packet carries the written data.

A write is refused, and the buffer left as it is, where the buffer is
still full or the core domain is in reset. The sender must retry. A
write is applied in the core domain a few ring cycles after it is
acknowledged on the ring.

6.3 Reads
---------

A read returns the ring-domain mirror of the register. The core domain
refreshes the mirror continuously through a second toggle handshake
that carries SHAPE, ERROR and STATUS together, so the three are always
from one core cycle. From a reset of either domain until the first
refresh after it, the mirror is invalid and every read is refused.

6.4 Registers
-------------

Table 8 gives the registers. Unlisted addresses and unlisted bits read
0 and ignore writes.

=======  ======  ======  ===========  ========================================
Address  Name    Access  Reset        Fields
=======  ======  ======  ===========  ========================================
0        SHAPE   RW      0x00030000   [7:0] BLOCKS (0 = 256), [14:8] ROWS
                                      (0 = 128), [16] FIRST, [17] LAST
1        ERROR   RW1C    0x00000000   [0] CODE3, [1] CHANGE, [2] CUT
2        STATUS  RO      --           [0] pass active (START, PASS or
                                      DRAIN), [1] B load open (IDLE),
                                      [2] a result is waiting,
                                      [5:4] COLUMNS
=======  ======  ======  ===========  ========================================

ERROR bits are set by the hardware and cleared by writing 1. A set and
a clear of the same bit in one cycle leave it set. A write to STATUS is
acknowledged and has no effect. A read that follows a write can return
the old value until the write has been applied and the mirror
refreshed.

7 Clocks and resets
===================

7.1 Clocks
----------

``clk`` (1.111 ns) clocks the whole cluster but the ring stop.
``ring_clk`` (10 ns, asynchronous to ``clk``) clocks the ring stop only.
The two domains meet only in the two toggle handshakes of section 6 and
in the reset indicators of section 7.2.

7.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each has a synchronizer with asynchronous assertion and
synchronous release. Inside the cluster both resets are synchronous.
Each synchronized reset ends at the second rising edge of its clock
after the pin rises, and the core reset then takes three more edges to
reach the tiles' logic. The ring stop ignores ``ring_in_valid`` until its
reset has ended.

A core reset alone clears the sequencer, the pipelines, the collector
and the B-load path. Words, beats and results in flight are lost. SHAPE
returns to its reset value and ERROR is cleared. Memory contents are
kept. The ring stop keeps forwarding packets, refuses every write while
the core is in reset, and refuses reads until the first refresh after
the core reset. The ring side of both handshakes is cleared too and the
write buffer is emptied, so a write that was acknowledged on the ring
but not yet applied is lost and is never applied twice. Writes are
refused from about two ring cycles after the assertion of ``rst_n``
until a few ring cycles after it rises, and a write acknowledged within
the first two ring cycles of the core reset is lost.

A ring reset alone clears the ring stop: packets in its registers are
lost, the write buffer is emptied and the mirror becomes invalid. The
core side of both handshakes is cleared too, so that the toggles of the
two sides agree. SHAPE and ERROR are kept, and a pass in progress goes
on.

No port accepts a transfer while the logic behind it is in reset.
``a_ready``, ``b_ready`` and ``res_valid`` are 0 from the assertion of
``rst_n`` until the last stage of the reset distribution, in the tiles,
has released. Each ready is a register output gated by a synchronized
copy of the core reset, so that it falls at the assertion of ``rst_n``.
The ring stop ignores ``ring_in_valid`` while in reset.

8 Test
======

``test_mode`` = 1 bypasses the three reset synchronizers (core, port
and ring), so the pins drive the internal resets directly. Each bypass
is a gate of its own, so that ``test_mode`` = 0 cuts the pin from the
logic behind it. Scan is full scan on every flip-flop but
the reset synchronizers' flops (which have an asynchronous clear) and
the first stage of each data synchronizer. ASAP7's scan flop SDFH has
only an inverted output, so chains invert. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns.

Each tile has four chains. The spine has five chains in the core domain
and one in the ring domain. The top-level chain ports are given in
Table 9.

===================  =================================================
Ports                Chain
===================  =================================================
scan_in/out[4t+k]    chain k of tile t (t 0 to 7, k 0 to 3)
scan_in/out[36:32]   spine, core domain
scan_in/out[37]      spine, ring domain
===================  =================================================

Each column's datapath is clocked through an integrated clock gate
whose enable is high while a beat or a drain of that column is in
flight, and whose test enable is ``scan_en``.

9 Floorplan
===========

9.1 Tile outline
----------------

The tile's core is a rectangle of 1.2:1 whose long edge faces the spine,
sized for 56% utilization. Utilization is counted as standard-cell area
(taps included, fill excluded) over the core area less the memories'
footprints, as the placer counts density. The sign-off figure
utilisation_pct, which also counts the memories as used area, is higher
and is reported beside it.

Table 10 gives the memories of a tile.

===================  ==========================  =============  ==========  ========
Macro                Use                         Size (um)      Area (um2)  Per tile
===================  ==========================  =============  ==========  ========
``fakeram_256x64``   B blocks of one column      16.72 x 42.00  702.24      COLUMNS
``fakeram7_128x64``  partial sums of one column  16.72 x 21.60  361.15      COLUMNS
``fakeram7_256x32``  B scales                    8.36 x 42.00   351.12      1
===================  ==========================  =============  ==========  ========

At ``COLUMNS`` = 2 the memories cover 2,477.9 um2. The architecture plan
(section 8) estimates the cells at about 3,000 um2. The frozen netlist's
area, with scan flops and taps, replaces this estimate at RTL freeze.
The core area A, its height H and its width W = 1.2 H follow:

::

   A = 3,000 / 0.56 + 2,477.9  = 7,835.0 um2
   H = sqrt(A / 1.2)           = 80.80 um
   W = 1.2 H                   = 96.96 um

The width is rounded up to the site (0.054 um) and the height to the row
(0.27 um), which gives a core of 96.984 x 81.000 um (300 rows) at 55.8%
utilization. With a margin of 1.08 um (four rows) around the core for
the pins and the ends of the grid, the tile's outline is 99.144 x 83.160
um, or 1.19:1.

The first synthesis of the tile's RTL at ``COLUMNS`` = 2 came to about
1,580 um2 with scan flops and taps, for a core of 79.920 x 66.690 um (run
record "Tile placement and binding paths", section 1). The outline, and
every figure of the top below that follows from it, is computed again
from the frozen netlist.

9.2 Placement in the tile
-------------------------

Data enter at the spine edge, pass the multipliers and the accumulators,
and return to the same edge. The arrangement is given for a tile of the
lower row, whose spine edge is north. Tiles of the upper row are the
same block mirrored about the x axis.

All pins are on the north edge, on M5 at one track in three (0.144 um),
with M3 where needed. At ``COLUMNS`` = 2 the 263 signal pins take about
38 um at the middle of the edge. The beat inputs stand over the input
registers, with ``clk``, ``rst_n`` and ``scan_en`` at their centre. The load inputs lie west of them and the results, a narrow
group, east of them. Each chain's scan pins stand over the flops that
the chain runs through.

The input registers and the control slice sit at the middle of the north
edge. Column 0 occupies the west half and column 1 the east half. A
memory's pins are all on one side edge, on M4 (west in R0), and each
memory is turned to face the logic that it serves. Table 11 gives the
place of each memory at ``COLUMNS`` = 2.

======================  ==============================================  ======================
Memory                  Place                                           Orientation
======================  ==============================================  ======================
B, column 0             against the west edge, 2.7 um below the north   MY, pins east
                        edge of the core, level with the multipliers
B, column 1             against the east edge, 2.7 um below the north   R0, pins west
                        edge of the core
Partial sums, column c  below the B memory of column c, 4.0 um from     as the B memory above
                        it, level with the accumulators
Scales                  at the middle of the south edge, beside the     R0
                        exponent logic of both columns
======================  ==============================================  ======================

A side stack needs 70.3 um of height with both gaps (42.00 and 21.60 um
of memories, 2.7 um above and 4.0 um between). Where the core is lower,
the two gaps shrink alike, down to nothing at 63.6 um. A halo of 2 um
around each memory keeps cells off its edges. Results return to the
north edge on a narrow path east of the beat inputs.

9.3 Arrangement by COLUMNS
--------------------------

The floorplan script derives the arrangement from ``COLUMNS`` and checks
it against the outline. At ``COLUMNS`` = 3 the third column takes the
middle of the tile. Its B memory stands on the south edge west of the
scale memory (MY) and its partial-sum memory east of it (R0), each 6 um
from the scale memory, so that their pins face the middle.

At ``COLUMNS`` = 1 the east stack is left out. The core is then 58.59 um
high, less than the 63.6 um of a side stack without gaps. The
partial-sum memory therefore stands against the free east edge at the
south (R0, pins west), and the B memory keeps its place against the west
edge.

Table 12 gives the outlines. The cell areas scale the estimate of
section 9.1 by the column count (1,500 um2 a column). All figures but
the memory area are therefore estimates, and each outline is computed
again from the synthesized netlist before ``COLUMNS`` is set.

===========================  ================  ================  =================
Figure                       COLUMNS 1         COLUMNS 2         COLUMNS 3
===========================  ================  ================  =================
Cell area, estimate (um2)    1,500             3,000             4,500
Memory area (um2)            1,414.5           2,477.9           3,541.3
Core (um)                    70.092 x 58.59    96.984 x 81.00    117.882 x 98.28
Utilization                  55.7%             55.8%             55.9%
Tile outline (um)            72.252 x 60.75    99.144 x 83.16    120.042 x 100.44
Tile pitch in the top (um)   74.304            101.952           122.688
Top outline (um)             295.2 x 144.2     405.0 x 189.0     488.1 x 223.6
Farthest pair register (um)  259               355               428
===========================  ================  ================  =================

The last line is the length of the A broadcast from the port register at
the west end to the register of the farthest pair (section 11.5).

9.4 Top
-------

The top places the tiles in two rows of four, with the spine strip
between the rows. The upper row is mirrored about the x axis, so that
the pins of all tiles face the strip. Each tile's origin stands on a
grid of 1.728 um in x, the least common multiple of the site (0.054 um),
the M5 track (0.048 um) and the M7 track (0.064 um). Pins, grid landings
and rows then fall on the top's grids in all eight copies. In y the
origins stand on the row grid. The tile pitch is the smallest step of
that grid that leaves a channel of at least 2 um, the halo kept around
each tile. This is 59 steps, or 101.952 um, and leaves channels of 2.808
um against the limit of 10 um. The channels hold no cells.

Each pair of facing tiles has its broadcast register, its B-load
register and the four collector entries of its two tiles in the strip
between them. The A, B and result port registers, the sequencer, the
collector's arbiter and the ring stop stand at the west end of the
strip.

The strip's height is set by the horizontal tracks that the long buses
need at its centre. Table 13 counts the nets that cross the centre of
the strip.

=================  ==================================================  =====
Bus                Content                                             Nets
=================  ==================================================  =====
A broadcast        the beat and chunk fields of the tile inputs, to    104
                   the pair registers
B load             data 64, word 8, target 2, tile 3, valid 1          78
Result read bus    data 32, tag 12 and valid 1 from the collector      45
                   entries
Collector control  full flags of the four eastern tiles, grant of      10
                   tile, column and advance
Ring out           valid 1, data 48                                    49
Scan               16 chain inputs of the eastern tiles, 16 chain      38
                   outputs of the western tiles, 6 spine chains
Reset and test     core reset and ``scan_en``                          2
Clock trunk        one net at double width and spacing, in tracks      3
Total              in tracks                                           329
=================  ==================================================  =====

The strip routes these buses on M4 (pitch 0.048 um, 20.83 tracks a
micrometre) and M6 (pitch 0.064 um, 15.63 tracks a micrometre), 36.46
tracks a micrometre in all. The buses are planned at 40% of these
tracks. The rest is left to the spine's own cells and repeaters, their
pin access, the M6 power straps and spacing along the long nets.

::

   330 / (0.40 x 36.46) = 22.63 um, rounded up to 84 rows = 22.68 um

The bus widths do not depend on ``COLUMNS``, and the strip is 22.68 um
high at all three column counts.

The ports stand on the ends of the strip, on M4 and M6. The west end
holds A in, B load, results out, the clocks and resets, ``ring_id``,
ring in, ``scan_en``, ``test_mode`` and ``scan_in``, 303 pins in all.
The east end holds ring out and ``scan_out``, 87 pins. One track in two
of M4 and M6 over the 22.68 um of the strip's end gives 413 places.

The top's outline follows:

::

   width  = 3 x 101.952 + 99.144  = 405.0 um
   height = 2 x 83.16 + 22.68     = 189.0 um

The top routes signals on M1 to M7. M8 and M9 carry the power mesh
(section 10).

10 Power grid and IR drop
=========================

10.1 Grid
---------

The cluster has one supply, VDD and VSS. The tile's grid uses M1 to M6,
and the top adds a mesh on M8 and M9 that is joined to the tiles through
M7. Table 14 gives the layers. A pitch runs from a strap to the next
strap of the same net, and the top's IR run sets the M8 and M9 straps.

=====  ======  ==========  ====================================  ==========  ==========
Level  Layer   Direction   Use                                   Width (um)  Pitch (um)
=====  ======  ==========  ====================================  ==========  ==========
tile   M1, M2  horizontal  rails at the row boundaries           0.018       0.54
tile   M5      vertical    straps, joined to the rails and to    0.12        5.4
                           the memories' M4 supply pins
tile   M6      horizontal  straps, which are the tile's supply   0.288       5.4
                           pins
top    M7      vertical    straps that land on the tiles' M6     0.544       10.24
                           straps
top    M8      horizontal  mesh                                  IR run      IR run
top    M9      vertical    mesh, fed at the bumps                IR run      IR run
=====  ======  ==========  ====================================  ==========  ==========

In the strip and the channels the top draws rails and M5 and M6 straps
like the tile's. Over each tile the top's M7 straps stand at fixed
places, counted from the tile's west edge, which the mirror about the x
axis leaves alone. VDD lands at 2.56 + 10.24 k um and VSS half a pitch
further on. Both levels' grid scripts read these figures from one
setting, and the tile's analysis therefore assumes the landings that the
top draws.

10.2 Drop budget
----------------

The static drop on each rail is limited to 3% of the supply at the
typical corner (0.70 V). The drops of the two levels add, and Table 15
shares the limit out between them.

=====  =====  =======  ==============================  ==============================
Level  Share  Drop     Fed at                          Counted up to
=====  =====  =======  ==============================  ==============================
tile   1%     7.0 mV   the M7 landing points on its    all cells and memory pins of
                       M6 straps                       the tile
top    2%     14.0 mV  the bump sites                  the landing points and the
                                                       cells of the strip
=====  =====  =======  ==============================  ==============================

The tile's analysis is fed only at the landing points, never along whole
straps, so the run along M6 between landings counts inside the tile's
1%. The top's analysis is fed only at the bump sites. Bumps are assumed
on a 40 um grid over the cluster, VDD and VSS in a checkerboard. The
cluster's 405.0 x 189.0 um hold 10 x 5 sites, 25 for each rail.

10.3 Currents
-------------

Each ``fakeram_256x64`` and ``fakeram7_128x64`` draws 3 mW, and each
``fakeram7_256x32`` 2 mW. The logic's power is a first estimate, from
the cell counts of the requirements (24,000 a tile and 12,000 in the
spine) at about 0.33 uW a cell at 900 MHz, clock included. The workload
run's power replaces it. Table 16 gives each level's current at 0.70 V.

==================================  ==========  ============
Item                                Power (mW)  Current (mA)
==================================  ==========  ============
Memories of one tile, COLUMNS = 2   14          20.0
Logic of one tile, estimate         8           11.4
One tile                            22          31.4
Spine logic, estimate               4           5.7
Cluster                             180         257
Each of the 25 VDD bumps                        10.3
==================================  ==========  ============

The cluster draws about 2.4 W/mm2, of which the memories are 1.5 W/mm2.

10.4 First drop estimate
------------------------

Table 17 estimates the tile's drop on one rail for the grid of Table 14,
the platform's wire and via resistances and an even 4.0 uA/um2. Each
line is the largest drop along one kind of segment between feeds of the
same net.

========================================================  ==========
Segment                                                   Drop (mV)
========================================================  ==========
M1 and M2 rails between M5 straps, 5.4 um                 0.22
Vias from the rails to M5 (V2, V3 and V4, one cut each)   0.54
M5 straps between M6 straps, 5.4 um                       0.30
Vias from M5 to M6 (V5, two cuts)                         0.69
M6 straps between landings, 10.24 um                      0.37
Total                                                     2.1 (0.3%)
========================================================  ==========

The memories draw about 1.5 times the average density over their
footprints, which still leaves the tile well within 7.0 mV.

The top's share depends on how the mesh spreads each bump's 10.3 mA. Fed
at one point a bump, the drop out to the middle between two bumps of one
rail (about 28 um) is near

::

   V = I Rs ln(28 / 0.8) / (2 pi)

where Rs is the sheet resistance of M8 and M9 (about 0.4 ohm a square)
divided by the share of each layer that one net covers. At a share of
16% (straps of 1.6 um every 10 um) this gives about 15 mV, over the 14.0
mV of the top, and at 32% about 7 mV. The mesh is therefore planned with
each net covering about a third of M8 and of M9, and the top's IR run
settles the straps.

11 Timing budgets
=================

11.1 Clocks and corners
-----------------------

Both clocks are timed for setup at the slow corner (SS, 0.63 V, 100 C)
and for hold at the slow and the fast corner (FF, 0.77 V, 0 C), with 5%
on-chip variation, early and late, on cells and nets. The memories,
which have a typical view only, carry 10%. Power and IR drop are taken
at the typical corner (TT, 0.70 V, 25 C). Table 18 gives the clock
targets by mode.

=====  ============  ========  =================  ========  ========
Mode   Clock         Period    Setup uncertainty  Hold, A0  Hold, B0
=====  ============  ========  =================  ========  ========
func   ``clk``       1.111 ns  33 ps              5 ps      10 ps
func   ``ring_clk``  10 ns     33 ps              5 ps      10 ps
shift  both          10 ns     33 ps              5 ps      10 ps
=====  ============  ========  =================  ========  ========

``clk`` and ``ring_clk`` are asynchronous in both modes. In ``shift``
mode ``scan_en`` and ``test_mode`` are 1.

11.2 Cluster ports
------------------

Every port of the cluster is registered next to its pin. A budget counts
from the mean clock arrival at the registers. An input budget is the
latest arrival at the pin after the clock edge, and an output budget is
the time that the outside takes after the pin, so an output must reach
its pin that long before the next edge. All minimum delays are 0. The
ready of each interface is held to the stricter figure of the two
directions. Table 19 gives the budgets.

==================================================  =========  ============  =======
Ports                                               Direction  Clock         Budget
==================================================  =========  ============  =======
``a_valid``, ``a_data``, ``a_scale``, ``a_format``  in         ``clk``       500 ps
``a_ready``                                         out        ``clk``       445 ps
``b_valid``, ``b_data``, ``b_addr``                 in         ``clk``       555 ps
``b_ready``                                         out        ``clk``       445 ps
``res_valid``, ``res_data``, ``res_tag``            out        ``clk``       445 ps
``res_ready``                                       in         ``clk``       555 ps
``ring_in_*``, ``ring_out_*``                       in, out    ``ring_clk``  5 ns
all clocked ports, ``shift`` mode                   in, out    its clock     5 ns
==================================================  =========  ============  =======

``ring_id`` is a strap. It is bounded to one ring period and has no hold
check. ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins, and
each is bounded to one period of the clock that it resets.

11.3 Tile ports
---------------

The spine drives the beat inputs of a tile from the broadcast register
of the tile's pair and the load inputs from the pair's B-load register,
and it captures the tile outputs in a collector entry of the pair. These
registers stand in the strip at the middle of the pair. The farthest pin
of a tile's spine edge is about 70 um from them along the wires. This is
half the tile's width (49.6 um), half the strip (11.3 um), the tile's
margin (1.1 um) and an allowance for detours. At ``COLUMNS`` = 2 the
pins take only the middle 38 um of the edge, and most of these wires are
about half as long.

Tile inputs arrive at most 300 ps after the clock, and tile outputs must
reach their pins 300 ps before the next edge. Table 20 derives both
figures at the slow corner from the kit's Liberty (RVT cells) and the
platform's M4 resistance. The figures in ps are estimates until the
first routed run.

==============================================================  ======  ======
Item                                                            Input   Output
==============================================================  ======  ======
Pair register, clock to output (scan flop into 7 fF)            115
Repeater at the middle of the wire (BUFx4)                      70      70
Wire, 70 um of M4 in two halves                                 5       5
Setup of the collector entry (scan flop)                                45
On-chip variation, 5%                                           10      4
Clock skew between the spine register and the tile's registers  30      30
Sum                                                             230     154
Budget                                                          300     300
Reserve                                                         70      146
==============================================================  ======  ======

The tile takes its 33 ps of setup uncertainty inside its own budget, and
it is not counted here. A tile path from an input pin to a register
therefore has 1,111 - 300 - 33 ps less the register's setup, and a path
from a register to an output pin has 778 ps. The reserve covers the
spread of the pins and the difference between the tile's timing view and
flat timing. All tile ports have a minimum delay of 0. At the fast
corner the spine's fastest input arrives about 80 ps after the clock
(register and repeater), which covers the 10 ps hold uncertainty of B0
and 30 ps of skew.

11.4 Memories
-------------

The memories need 50 ps of setup and 50 ps of hold on every input at
every corner. Their read data follow the clock by 218 ps at the typical
corner, or 240 ps with the 10% derate. Each memory's clock pin is
clocked 50 ps ahead of the registers that drive its inputs, measured at
the fast corner. Hold at the memory inputs then needs only the hold
uncertainty and takes few hold buffers, while the read path gains 50 ps.
The input paths lose the same 50 ps. Table 21 gives the resulting
budgets at the slow corner.

============  ================  ============================  ====================================
Path          From              To                            Budget
============  ================  ============================  ====================================
Memory input  tile input pin    address, write data and       1,111 - 300 - 33 - 50 - 50 = 678 ps
                                enables, sampled at edge 2
Read          memory read data  partial-product registers     1,111 + 50 - 240 - 33 - 45 = 843 ps
                                (edge 3)
============  ================  ============================  ====================================

11.5 Broadcast hop
------------------

The A broadcast runs from the port register at the west end to the
register of each pair, 355 um to the farthest pair at ``COLUMNS`` = 2
(Table 12). The first repeater stands beside the port register, and the
wire is repeated every 100 um on M6 or every 75 um on M4 (BUFx8). At the
slow corner the far register then sees the beat an estimated 360 ps (M6)
to 425 ps (M4) after the clock, with transitions under 50 ps at each
stage, against the 1,033 ps (1,111 - 33 - 45) that the period leaves
before variation. The other long nets of the strip (the B-load trunk,
the result read bus, ring out and the scan nets) are repeated at the
same spacing.

12 Revision B0 readiness
========================

12.1 Rules
----------

B0 is an ECO on A0's routed tile and top for the stricter hold and slew
rules of the next stepping. It adds, resizes or moves cells and nothing
else. It is a script on A0's routed database, and any change of RTL or
tests is a patch that make applies to a copy. B0 has its own sign-off
configuration with the same limits, a table of what is frozen and its
own targets. Table 22 compares the two revisions.

==================  ========================  ========================================
Rule                A0                        B0
==================  ========================  ========================================
Hold uncertainty    5 ps                      10 ps
Maximum transition  120 ps                    90 ps
Setup               met                       met
Hold buffers        at most 8% of each        at most 8% of each level's cell area
                    level's cell area
Instances touched                             at most 4% of each level's instances
Equivalence         to the RTL                to A0's frozen RTL
Frozen                                        RTL, floorplan, pins, memory placement,
                                              grid and clock-tree topology
==================  ========================  ========================================

12.2 A0 built for B0
--------------------

A0 is built so that B0 fits in its budget:

- Clock trees are built to at most 80 ps of transition at SS, because
  B0 cannot change their topology.
- Data nets are repaired to 84 ps, 30% below A0's limit of 120 ps.
- The long nets of the strip are repeated as section 11.5 states, which
  keeps them far below 90 ps.
- Placement keeps whitespace beside hold-critical endpoints (memory
  inputs, the tile's input registers, the collector entries and the scan
  inputs of flops), so that a hold buffer can stand next to each without
  moving its neighbours.

Table 23 gives the budget of each level. The instance counts are the
requirements' estimates, and the frozen netlists' counts replace them.

=====  ========================  ===========================  ===========================
Level  Instances                 B0 budget, 4%                A0 trigger, 2%
=====  ========================  ===========================  ===========================
tile   24,000                    960                          480
top    12,000 and its repeaters  480 and 4% of the repeaters  240 and 2% of the repeaters
=====  ========================  ===========================  ===========================

From the first routed A0 run on, each level's nets above 90 ps at the
slow corner and its hold endpoints under 10 ps at either corner are
counted, as a share of the level's instances, and recorded in the run
table. Where repairing them would touch more than 2% of a level's
instances, A0's flow is changed rather than B0's budget spent.
