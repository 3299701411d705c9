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
A or B scale is 0xFF makes its column's row NaN.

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

=====================================================  ==============  ==========
Row (blocks in order)                                  Kept sum        FP32
=====================================================  ==============  ==========
MXINT8 block (one beat of T = 2^17 at Et = 24, three  2^41 + 2^17     0x54000000
zero beats), MXINT2 T = 1 at Et = 17, MXINT2 T = 1
at Et = 0
MXINT8 block of 32 products 1.0 x 1.0 (scales 127,     32.0            0x42000000
127), then an all-zero block with scales 254, 254
Twenty-nine MXINT2 blocks of T = -1 at Et = 0, then   -27.0           0xC1D80000
one MXINT2 block of T = 1 at Et = 1
=====================================================  ==============  ==========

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
44:0        MAG        |M| normalized so that bit 44 is the leading one
==========  =========  ==================================================

Let p be the position of the leading one of |M| (0 to 45). MAG is |M|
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
3. Otherwise the significand is the 24 bits of |M| from the leading one
   down, rounded to nearest even on the remaining bits of |M|. A carry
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
partial-sum memories and goes into the result tag. The shape is taken
from the SHAPE register when the pass starts. A write to SHAPE during a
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
3      partial products, compressed to carry-save                   tile
4      adder tree and carry-propagate add (the term)                tile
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
REGISTER. Every other packet, and every acknowledge or refusal, is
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

Table 8 gives the registers. Unlisted addresses read 0 and ignore
writes.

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
a clear of the same bit in one cycle leave it set.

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

A core reset alone clears the sequencer, the pipelines, the collector
and the B-load path. Words, beats and results in flight are lost. SHAPE
returns to its reset value and ERROR is cleared. Memory contents are
kept. The ring stop keeps forwarding packets, refuses every write while
the core is in reset, and refuses reads until the first refresh after
the core reset.

A ring reset alone clears the ring stop: packets in its registers are
lost, the write buffer is emptied and the mirror becomes invalid. The
core side of both handshakes is cleared too, so that the toggles of the
two sides agree. SHAPE and ERROR are kept, and a pass in progress goes
on.

No port accepts a transfer while the logic behind it is in reset.
``a_ready`` and ``b_ready`` are 0 from the assertion of ``rst_n`` until
the last stage of the reset distribution, in the tiles, has released.
The ring stop ignores ``ring_in_valid`` while in reset.

8 Test
======

``test_mode`` = 1 bypasses both reset synchronizers, so the pins drive
the internal resets directly. Scan is full scan on every flip-flop but
the reset synchronizers' flops (which have an asynchronous clear) and
the first stage of each data synchronizer. ASAP7's scan flop SDFH has
only an inverted output, so chains invert. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns.

Each tile has four chains. The spine has five chains in the core domain
and one in the ring domain. The top-level chain ports are given in
Table 9.

=================  ===================================================
Ports              Chain
=================  ===================================================
scan_in/out[4t+k]  chain k of tile t (t 0 to 7, k 0 to 3)
scan_in/out[36:32] spine, core domain
scan_in/out[37]    spine, ring domain
=================  ===================================================

Each column's datapath is clocked through an integrated clock gate
whose enable is high while a beat or a drain of that column is in
flight, and whose test enable is ``scan_en``.
