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
term. A block that opens with code 3 sets ERROR.CODE3. A later beat
whose code differs from the first beat's, code 3 included, sets
ERROR.CHANGE only. ERROR.CODE3, ERROR.CHANGE and ERROR.CUT (section 4.2)
are set at the edge after the one that accepts the beat.

Within a row, beat b of the row reads B memory word b, and block k reads
scale memory word k.

4.2 Rows
--------

A row holds ``SHAPE.BLOCKS`` blocks (0 means 256). The row ends with the
last beat of its last block. A row holds at most 256 beats, the depth of
the B memories. Beats beyond the 256th are accepted but cut: they read
no memory, add nothing, and the row gives NaN and sets ERROR.CUT. The
row still ends with the last beat of its last block. Cut beats still set
ERROR.CODE3 and ERROR.CHANGE by the rules of section 4.1.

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
DRAIN lasts 11 edges: where the pass's last beat is accepted at edge z,
the sequencer is in IDLE, and ``b_ready`` is 1, from edge z+11, the edge
of the pass's last save write.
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
ring clock edge, with ``ring_out_valid``: a packet sampled on
``ring_in`` at ring edge 0 is driven on ``ring_out`` from ring edge 1,
two register stages in all, whatever its command or stop.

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
still full or the core domain is in reset. The sender must retry. An
acknowledged write is applied within two ring cycles of the ring edge
that samples it. A write sampled three or more ring edges after an
accepted write finds the buffer free.

6.3 Reads
---------

A read returns the ring-domain mirror of the register. The core domain
refreshes the mirror continuously through a second toggle handshake
that carries SHAPE, ERROR and STATUS together, so the three are always
from one core cycle. A read returns a snapshot taken at most five ring
cycles before the ring edge that samples it. From the assertion of a reset
of either domain until the first refresh after it, the mirror is invalid
and every read is refused. A read sampled at the sixth ring edge after
``ring_rst_n`` rises, or at the tenth after ``rst_n`` rises, is
acknowledged. A synchronizer that resolves late can delay either by one
ring edge.

6.4 Registers
-------------

Table 8 gives the registers. Unlisted addresses and unlisted bits read
0 and ignore writes.

=======  ======  ======  ===========  ========================================
Address  Name    Access  Reset        Fields
=======  ======  ======  ===========  ========================================
0        SHAPE   RW      0x00030000   [7:0] BLOCKS (0 = 256), [14:8] ROWS
                                      (0 = 128), [16] FIRST, [17] LAST
1        ERROR   RW1C    0x00000000   [0] CODE3, [1] CHANGE, [2] CUT,
                                      [3] OVERFLOW (B1 to B3, section
                                      14.2), [4] NAN (B3, section 16.2)
2        STATUS  RO      --           [0] pass active (START, PASS or
                                      DRAIN), [1] B load open (IDLE),
                                      [2] a result is held in the
                                      collector or on the results port,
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
reset has ended. ``rst_n`` has no minimum pulse width. A pulse with no
``clk`` edge in it resets the core as a long one does.

A core reset alone clears the sequencer, the pipelines, the collector
and the B-load path. Beats and results in flight are lost. A B word
accepted at the last edge before the assertion of ``rst_n`` is lost,
and one accepted earlier is written. SHAPE returns to its reset value
and ERROR is cleared. Memory contents are kept. A partial-sum save
whose write edge comes 8 or more edges after the assertion of
``rst_n`` is lost, and its row keeps the word saved before. A save
within 7 edges of the assertion may or may not be
written. The ring stop keeps forwarding packets. It has its own copy of the
core reset on ``ring_clk``, asserted with ``rst_n``, so every write and
every read sampled at a ring edge from the assertion of ``rst_n`` to the
fourth ring edge after its rise is refused, whatever the length of the
reset. The stop then stays held until the core side of both handshakes
has left reset, and reads stay refused until the first refresh after
the reset. The ring
side of both handshakes is cleared and the write buffer is emptied. A
write acknowledged before the assertion but not yet applied has the
effect of one applied just before the reset, which clears it, and it is
never applied afterwards. Every write acknowledged after the reset is
applied. A write sampled at the seventh ring edge after ``rst_n`` rises
is acknowledged where the buffer is free, and a read at the tenth (a
synchronizer that resolves late can delay either by one ring edge).

A ring reset alone clears the ring stop: packets in its registers are
lost, the write buffer is emptied and the mirror becomes invalid. The
core side of both handshakes is cleared too, so that the toggles of the
two sides agree. SHAPE and ERROR are kept, and a pass in progress goes
on. ``ring_clk`` may be stopped while ``ring_rst_n`` is held low, and
the core then runs with SHAPE as it stands, which after a core reset is
its reset value.

No port accepts a transfer while the logic behind it is in reset.
``a_ready``, ``b_ready`` and ``res_valid`` are 0 from the assertion of
``rst_n`` until the last stage of the reset distribution, in the tiles,
has released. Each ready is a register output gated by a synchronized
copy of the core reset, so that it falls at the assertion of ``rst_n``.
The ring stop ignores ``ring_in_valid`` while in reset.

8 Test
======

``test_mode`` = 1 bypasses the four reset synchronizers (core, port,
ring and the ring stop's copy of the core reset), so the pins drive the
internal resets directly. Each bypass is a gate of its own, so that
``test_mode`` = 0 cuts the pin from the logic behind it. Scan is full
scan on every flip-flop but the reset synchronizers' flops and the ring
stop's two stretch flops (which have an asynchronous clear) and the
first stage of each data synchronizer. ASAP7's scan flop SDFH has only
an inverted output, so chains invert. In ``shift`` mode ``scan_en`` is 1
and both clocks run at 10 ns.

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

``COLUMNS`` is 3, the value that brings the cluster nearest the
requirements' cell count (run record "Column count from synthesis").
Table 10 gives the memories of a tile.

===================  ==========================  =============  ==========  ========
Macro                Use                         Size (um)      Area (um2)  Per tile
===================  ==========================  =============  ==========  ========
``fakeram_256x64``   B blocks of one column      16.72 x 42.00  702.24      3
``fakeram7_128x64``  partial sums of one column  16.72 x 21.60  361.15      3
``fakeram7_256x32``  B scales                    8.36 x 42.00   351.12      1
===================  ==========================  =============  ==========  ========

The seven memories cover 3,541.3 um2.

The floorplan script sizes the core from the synthesized netlist. It
counts every flop at the area of its scan twin, adds an allowance for
the taps, and rounds the core up to the site (0.054 um) and the row
(0.27 um). The tile's last synthesis (the flow run of commit b1780c8)
gave 26,647 cells and 3,171.8 um2. The scan swap turns each of its
2,534 flops from DFFHQNx1 (1.08 x 0.27 um) into SDFHx1 (1.35 x 0.27 um),
which adds 184.7 um2 and gives 3,356.5 um2. A first core follows:

::

   A = 3,356.5 / 0.56 + 3,541.3  = 9,535.1 um2
   H = sqrt(A / 1.2)             = 89.14 um
   W = 1.2 H                     = 106.97 um

Its 330 rows (89.14 / 0.27) take a tap at each end and one every 25 um, about 2,073
taps of 0.029 um2 (60.4 um2). With the taps the core is:

::

   A = (3,356.5 + 60.4) / 0.56 + 3,541.3  = 9,643.0 um2
   W = sqrt(1.2 A)  = 107.57 um, up to 1,993 sites  = 107.622 um
   H = W / 1.2      = 89.685 um, up to 333 rows     = 89.910 um

With a margin of 1.08 um (four rows) around the core for the pins and
the ends of the grid, the tile's outline is 109.782 x 92.070 um, or
1.19:1. The routed tile of the same run has this outline. Table 11 gives
its utilization at each stage, from the floorplan and scan check and the
stage reports of that run.

=======================  ===========  ===========  ===============
Stage                    Cells (um2)  Utilization  With memories
=======================  ===========  ===========  ===============
Floorplan, scan netlist  3,401.6      55.4%        71.8%
Placement, after repair  3,538        57.7%        73.2%
Routed                   3,569.5      58.2%        73.5%
=======================  ===========  ===========  ===============

The core is 9,676.3 um2 and its free part 6,135 um2. The last column
counts the memories as used area, as the sign-off figure does. The
floorplan and scan check reports 73.2% at placement, and it holds the
placement to 56% within 2 points and the aspect ratio to 1.2:1 within
1%, both of which pass. The tile's RTL can still change before it is
frozen, so the outline, and every figure of the top that follows from
it, is computed again from the frozen netlist at RTL freeze.

9.2 Placement in the tile
-------------------------

Data enter at the spine edge, pass the multipliers and the accumulators,
and return to the same edge. The arrangement is given for a tile of the
lower row, whose spine edge is north. Tiles of the upper row are the
same block mirrored about the x axis.

All 294 signal and clock pins are on the north edge, on M5 at one
track in three (0.144 um). The beat inputs stand over the input registers, with
``clk``, ``rst_n`` and ``scan_en`` at their centre. The load inputs lie
west of them and the results, a narrow group, east of them. The three
groups take the middle 43.0 um of the edge, from 35.39 to 78.40 um.
Each chain's scan pins stand over the flops that the chain runs
through, at 14.5, 33.4, 79.5 and 95.2 um. The middle two chains' pins
are moved just outside the groups.

The input registers and the control slice sit at the middle of the north
edge. Column 0 occupies the west side, column 1 the east side and column
2 the middle. A memory's pins are all on one side edge, on M4 (west in
R0), and each memory is turned so that open core lies in front of its
pins. The script places the memories as follows:

- Columns 0 and 1 each have a side stack against their side edge, the B
  memory above the partial-sum memory. The B memory is level with the
  multipliers and is planned 2.7 um below the north edge of the core.
  The partial-sum memory is level with the accumulators and is planned
  4.0 um below the B memory. The west stack is mirrored (MY), so that
  the pins of both stacks face the middle.
- The third column's B memory (MY, pins east) and partial-sum memory
  (R0, pins west) stand on the south edge and face each other across the
  middle column's logic.
- The scale memory stands just east of them on the south edge, with its
  pins east (MY).

Every pin side has 10.2 um of open core in front of it, and two pin
sides that face each other share that space. The script stops where the south row would leave less than that
before the east stack.

A memory's pins are short M4 stubs on every sixth M4 track (0.288 um),
and the router reaches none of them off the tracks. The script therefore
moves each memory by whole rows, nearest first and within the core,
until its pins stand on the M4 tracks. Row and M4 pitch meet every eight
rows (2.16 um), so no memory moves by more than four rows (run record
"Tile routing and memory pins"). Table 12 gives the places in the routed
tile of the flow run of commit b1780c8, with the lower-left corner
counted from the tile's origin.

======================  ================  ===========  ==============================
Memory                  Corner (um)       Orientation  In front of the pins
======================  ================  ===========  ==============================
B, column 0             1.080, 45.360     MY           open core, 74.16 um to the B
                                                       memory of column 1
Partial sums, column 0  1.080, 21.600     MY           10.17 um of core, then the back
                                                       of the B memory of column 2
B, column 1             91.962, 45.360    R0           open core
Partial sums, column 1  91.962, 21.600    R0           10.97 um of core, shared with
                                                       the scale memory
B, column 2             27.972, 2.160     MY           10.23 um of core, shared with
                                                       the partial sums of column 2
Partial sums, column 2  54.918, 2.160     R0           the same 10.23 um
Scales                  72.630, 2.160     MY           10.97 um of core, shared with
                                                       the partial sums of column 1
======================  ================  ===========  ==============================

The core runs from 1.080 to 108.702 um in x and from 1.080 to 90.990 um
in y. After the moves onto the tracks the B memories of the side stacks
stand 3.63 um below the north edge of the core, the partial-sum memories
2.16 um below them, and the south row 1.08 um above the south edge. The
10.17 um in front of the west partial-sum memory is the 10.2 um rounded
down to the site. A halo of 2 um around each memory keeps cells off its
edges. Results return to the north edge on a narrow path east of the
beat inputs.

9.3 Arrangement by COLUMNS
--------------------------

The floorplan script derives the arrangement from ``COLUMNS`` and checks
it against the outline. At ``COLUMNS`` = 2 the two side stacks stand as
at 3, and the scale memory stands alone at the middle of the south edge
(R0). A side stack needs 70.3 um of core height with both gaps (42.00
and 21.60 um of memories, 2.7 um above and 4.0 um between). Where the
core is lower, the two gaps shrink alike, down to nothing at 63.6 um. At
``COLUMNS`` = 1 the east stack is left out. The core is then lower than
63.6 um, so the partial-sum memory stands against the free east edge at
the south (R0, pins west), and the B memory keeps its place against the
west edge (run record "Tile memory stacks and the outline").

Table 13 gives the tile at each value. The figures at 1 and 2 come from
placements of the RTL after its timing changes (run record "Tile timing
closed in the RTL", Table 3) and are not carried further. Those at 3
come from the flow run of commit b1780c8.

===========================  ===============  ===============  =================
Figure                       COLUMNS 1        COLUMNS 2        COLUMNS 3
===========================  ===============  ===============  =================
Cell area, synthesis (um2)   1,097.7          2,132.4          3,171.8
Memory area (um2)            1,414.5          2,477.9          3,541.3
Tile outline (um)            67.4 x 56.7      91.2 x 76.4      109.782 x 92.070
Partial-sum memories         east edge,       side stacks      side stacks and
                             south                             south edge
===========================  ===============  ===============  =================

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
each tile:

::

   (109.782 + 2) / 1.728 = 64.7, up to 65 steps = 112.320 um

This leaves channels of 2.538 um against the limit of 10 um. The
channels hold no cells.

Each pair of facing tiles has its broadcast register, its B-load
register and the four collector entries of its two tiles in the strip
between them. The A, B and result port registers, the sequencer, the
collector's arbiter and the ring stop stand at the west end of the
strip.

The strip's height is set by the horizontal tracks that the long buses
need at its centre. Table 14 counts the nets that cross the centre of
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
Reset and scan     core reset and ``scan_en``                          2
Clock trunk        one net at double width and spacing, in tracks      3
Total              in tracks                                           329
=================  ==================================================  =====

The strip routes these buses on M4 (pitch 0.048 um, 20.83 tracks a
micrometre) and M6 (pitch 0.064 um, 15.63 tracks a micrometre), 36.46
tracks a micrometre in all. The buses are planned at 40% of these
tracks. The rest is left to the spine's own cells and repeaters, their
pin access, the M6 power straps and spacing along the long nets.

::

   329 / (0.40 x 36.46) = 22.56 um, rounded up to 84 rows = 22.68 um

The bus widths do not depend on ``COLUMNS``. The 40% share is a
planning figure, which the top's routing confirms or changes.

The ports stand on the ends of the strip, on M4 and M6. The west end
holds A in, B load, results out, the clocks and resets, ``ring_id``,
ring in, ``scan_en``, ``test_mode`` and ``scan_in``, 303 pins in all.
The east end holds ring out and ``scan_out``, 87 pins. One track in two
of M4 and M6 over the 22.68 um of the strip's end gives 413 places.

The top's outline follows:

::

   width  = 3 x 112.320 + 109.782  = 446.742 um
   height = 2 x 92.070 + 22.68     = 206.820 um

The last floorplan and placement of the top, on the routed tile of
commit b1780c8, have this outline. The floorplan and scan check was last
run on the top of the earlier routed tile (109.026 x 91.260 um, top
445.986 x 205.200 um, channels 3.294 um), where it passed every item
(run record "Top through the project's flow"). The top routes signals
on M1 to M7. M8 and M9 carry the power mesh (section 10).

10 Power grid and IR drop
=========================

10.1 Grid
---------

The cluster has one supply, VDD and VSS. The tile's grid uses M1 to M6,
and the top adds a mesh on M8 and M9 that is joined to the tiles through
M7. Table 15 gives the layers. A pitch runs from a strap to the next
strap of the same net.

=====  ======  ==========  ====================================  ==========  ==========
Level  Layer   Direction   Use                                   Width (um)  Pitch (um)
=====  ======  ==========  ====================================  ==========  ==========
tile   M1, M2  horizontal  rails at the row boundaries           0.018       0.54
tile   M5      vertical    straps, joined to the rails and to    0.12        5.4
                           the memories' M4 supply pins
tile   M6      horizontal  straps, which are the tile's supply   0.288       5.4
                           pins
top    M7      vertical    straps that land on the tiles' M6     0.544       5.12
                           straps
top    M8      horizontal  mesh                                  2.0         6.0
top    M9      vertical    mesh, fed at the bumps, a pair        3.0         8.0
                           either side of each bump column
=====  ======  ==========  ====================================  ==========  ==========

The M8 and M9 straps were first set by the drop estimate on the placed
top (run record "Top floorplan and supply mesh", section 4), then
widened to the kit's limits and the M7 pitch halved after the sign-off
drop analysis of the routed top (run record "Top sign-off on every
check"). M8 stands at its greatest width (2.0 um), and both meshes at
the least spacing of wide metal (1.0 um). In the strip
the top draws rails and M5 and M6 straps like the tile's. Over each tile
the top's M7 straps stand at fixed places, counted from the tile's west
edge, which the mirror about the x axis leaves alone. VDD lands at
2.56 + 5.12 k um and VSS half a pitch further on. Both levels' grid
scripts read these figures from one setting, and the tile's analysis
therefore assumes the landings that the top draws.

10.2 Drop budget
----------------

The static drop on each rail is limited to 3% of the supply at the
typical corner (0.70 V), counted from the bump sites to every cell and
memory pin. The drops of the two levels add, and Table 16 shares the
limit out between them. The two shares take the whole 3%, so none of it
is left for the chip's supply up to the bumps. The top's analysis takes
every bump site at 0.70 V.

=======  =====  =======  ==============================  ==============================
Level    Share  Drop     Fed at                          Counted up to
=======  =====  =======  ==============================  ==============================
tile     0.9%   6.3 mV   the M7 landing points on its    all cells and memory pins of
                         M6 straps                       the tile
top      2.1%   14.7 mV  the bump sites                  the landing points and the
                                                         cells of the strip
cluster  3%     21.0 mV  the bump sites                  all cells and memory pins
=======  =====  =======  ==============================  ==============================

The tile's analysis is fed only at the landing points, never along whole
straps, so the run along M6 between landings counts inside the tile's
0.9%. On the tile of 109.782 um these are 21 landings of each net on
each of its 17 M6 straps of that net, 357 VDD and 357 VSS points. The top's
analysis is fed only at the bump sites. Bumps are assumed on a 40 um
grid over the cluster, half a pitch in from its corner, VDD and VSS in a
checkerboard. The cluster's 446.742 x 206.820 um hold 11 x 5 sites, 28
for VDD and 27 for VSS.

The shares were first set at 1% for the tile and 2% for the top. They
were moved to 0.9% and 2.1% at RTL freeze, and the sum stays 3%. The
routed tile dropped 0.77% in its sign-off run 23, within 0.9%. The top
needs the larger share because of the way its analysis loads the tiles.
It injects each tile's whole current on the tile's M6 straps at the
tile's centre line, so it counts again the M6 run to the nearest landing
that the tile's own share already holds, with the whole current at the
far end of that run (section 10.4). The top's sign-off run 24 read
2.03% on VSS, over the earlier 2% and under 2.1%, and 1.93% on VDD, at
361 mW.

10.3 Currents
-------------

The requirements take 3 mW for each ``fakeram_256x64`` and
``fakeram7_128x64`` and 2 mW for each ``fakeram7_256x32``, which is
20 mW for the seven memories of a tile. The tile's fourth sign-off run
measured 43.5 mW on the routed tile, 38.0 mW of it in the memories, with
the tile's unit testbench clocked at 1.111 ns (run record "Tile sign-off
runs", section 3). Both figures rest on the memories' typical views and
are estimates. The memories' share is nearly twice the requirements'
figure, and the drop analysis takes the measured power. The spine's
15 mW is the estimate that the top's drop estimate took, where each
cluster figure is eight tiles and 15 mW (run record "Top floorplan and
supply mesh", Table 4). Table 17 gives each level's current at 0.70 V.

============================================  ==========  ============
Item                                          Power (mW)  Current (mA)
============================================  ==========  ============
Memories of one tile, requirements' figures   20          28.6
Memories of one tile, sign-off run            38.0        54.3
Logic of one tile, sign-off run               5.5         7.9
One tile, sign-off run                        43.5        62.1
Spine, estimate                               15          21.4
Cluster, eight tiles and the spine            363         519
Each of the 28 VDD bumps                                  18.5
============================================  ==========  ============

The cluster draws about 3.9 W/mm2 over its 0.0924 mm2, of which the
memories are 3.3 W/mm2. The top's sign-off run 24 measured 361 mW for
the cluster in its workload run at 1.111 ns, with each tile at the
44.4 mW of the tile's sign-off run 23 (38.0 mW of it in the memories).
That is 516 mA at 0.70 V, or 18.4 mA a VDD bump on average. These
figures also rest on the memories' typical views and are estimates.

10.4 Drop estimates
-------------------

Table 18 estimates the tile's drop on one rail for the grid of Table 15,
the platform's wire and via resistances and an even current density.
Each line is the largest drop along one kind of segment between feeds of
the same net. The first estimate took 4.0 uA/um2. The tile's 62.1 mA
over its 10,108 um2 is 6.1 uA/um2, and every line scales with it.

========================================================  ==========  ==========
Segment                                                   4.0 uA/um2  6.1 uA/um2
                                                          (mV)        (mV)
========================================================  ==========  ==========
M1 and M2 rails between M5 straps, 5.4 um                 0.22        0.34
Vias from the rails to M5 (V2, V3 and V4, one cut each)   0.54        0.82
M5 straps between M6 straps, 5.4 um                       0.30        0.46
Vias from M5 to M6 (V5, two cuts)                         0.69        1.05
M6 straps between landings, 5.12 um                       0.09        0.14
Total                                                     1.8 (0.3%)  2.8 (0.4%)
========================================================  ==========  ==========

The tile's sign-off run 23, fed at the landing points, measured
5.38 mV (0.77%) on VDD against the 6.3 mV of the tile's share, about
twice the even estimate. The even estimate spreads the memories'
current over the whole tile, whereas the memories draw 54.3 of the
62.1 mA over 3,541 um2 (15.3 uA/um2, against 1.3 uA/um2 in the logic). The tile keeps 0.9 mV
of its share, so a workload with more activity, or the memories' real
power, could take it over.

The top's drop was estimated on an earlier placed top (404.406 x
187.920 um, 10 x 5 bump sites) with the bump sites as the only sources,
the mesh of Table 15 and each tile drawing a set power (run record "Top
floorplan and supply mesh", Table 4). At 30 mW a tile it gave 1.22%
(VDD) and 1.39% (VSS), and at 40 mW 1.63% and 1.85%. Carried on
linearly to the 43.5 mW of the tile's sign-off run, this gives:

::

   VDD  1.63 + 3.5 x (1.63 - 1.22) / 10  = 1.77%
   VSS  1.85 + 3.5 x (1.85 - 1.39) / 10  = 2.01%

VSS is then at the earlier 2% share of the top. These figures are
estimates on an earlier outline. The sign-off's drop analysis of the
routed top (run 24) measured 1.93% on VDD and 2.03% on VSS with the
mesh of Table 15. That analysis counts again the M6 run that the
tile's own share holds, with the tile's whole current at its far end,
where the tile draws it all along the straps (run record "Top sign-off
on every check"). The top's 2.1% share holds both rails of run 24, VSS
with 0.5 mV to spare (14.2 against 14.7 mV). Run 24 itself was judged
against the earlier 2% and left the VSS drop open. Before the shares
were moved, M7 straps of 1.0 um over the tiles brought VSS to 1.82%
(run 26), but M7 is limited to 0.64 um of width, and a second pair of
M7 straps between the landings left the router shorts at the tiles'
pins (run 27). The mesh of Table 15 was kept.

11 Timing budgets
=================

11.1 Clocks and corners
-----------------------

Both clocks are timed for setup at the slow corner (SS, 0.63 V, 100 C)
and for hold at the slow and the fast corner (FF, 0.77 V, 0 C), with 5%
on-chip variation, early and late, on cells and nets. The memories,
which have a typical view only, carry 10%. Power and IR drop are taken
at the typical corner (TT, 0.70 V, 25 C). Table 19 gives the clock
targets by mode.

=====  ============  ========  =================  ========  ========
Mode   Clock         Period    Setup uncertainty  Hold, A0  Hold, B0
=====  ============  ========  =================  ========  ========
func   ``clk``       1.111 ns  33 ps              5 ps      10 ps
func   ``ring_clk``  10 ns     33 ps              5 ps      10 ps
shift  both          10 ns     33 ps              5 ps      10 ps
=====  ============  ========  =================  ========  ========

``clk`` and ``ring_clk`` are asynchronous in both modes. In ``shift``
mode ``scan_en`` and ``test_mode`` are 1. ``test_mode`` ends at the
spine's four reset synchronizers, and the tile has no such port. The
tile's ``shift`` mode holds only ``scan_en`` at 1, and its ``func`` mode
leaves ``scan_en`` free, so that the layout also repairs the paths
through the scan inputs of the flops.

11.2 Cluster ports
------------------

Every port of the cluster is registered next to its pin. A budget counts
from the mean clock arrival at the registers. An input budget is the
latest arrival at the pin after the clock edge, and an output budget is
the time that the outside takes after the pin, so an output must reach
its pin that long before the next edge. All minimum delays are 0. The
ready of each interface is held to the stricter figure of the two
directions. Table 20 gives the budgets.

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
registers stand in the strip at the middle of the pair. At ``COLUMNS`` =
3 the bus pins lie within 23.5 um of the tile's middle (section 9.2), so
the farthest is 23.5 + 11.3 + 1.1 = 35.9 um from these registers before
detours, with half the strip (11.3 um) and the tile's margin (1.1 um).
The derivation below keeps the 70 um wire of the first plan, about twice
that, for detours.

Table 21 derives the tile's budgets at the slow corner from the kit's
Liberty (RVT cells) and the platform's M4 resistance. Its figures in ps
are estimates.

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

The tile's constraints give every port the same budget of 300 ps, as
Table 22 lists. A budget counts from the mean clock arrival at the
tile's registers. Every input is driven by a BUFx4 and every output
loads 10 fF. The ``shift`` mode keeps the same budgets on its 10 ns
clock.

======================================  =========  =======  =======
Ports                                   Direction  Maximum  Minimum
======================================  =========  =======  =======
``beat_*``, ``chunk_*``                 in         300 ps   0
``load_*``                              in         300 ps   0
``result_*``                            out        300 ps   0
``rst_n``, ``scan_en``, ``scan_in``     in         300 ps   0
``scan_out``                            out        300 ps   0
======================================  =========  =======  =======

The tile takes its 33 ps of setup uncertainty inside its own budget, and
it is not counted in Table 21. A tile path from an input pin to a
register therefore has 1,111 - 300 - 33 ps less the register's setup,
and a path from a register to an output pin has 778 ps. The reserve
covers the spread of the pins and the difference between the tile's
timing view and flat timing. At the fast corner the spine's fastest
input arrives an estimated 80 ps after the clock (register and
repeater), which covers the 10 ps hold uncertainty of B0 and 30 ps of
skew. In its fourth sign-off run the routed tile met setup with 179.4 ps
to spare at SS, port paths included, and its port skew was 5.6 ps (run
record "Tile sign-off runs", Table 2).

11.4 Memories
-------------

The memories need 50 ps of setup and 50 ps of hold on every input at
every corner. Their read data follow the clock by 218 ps at the typical
corner, or 240 ps with the 10% derate. Each memory's clock pin is
clocked 50 ps ahead of the registers that drive its inputs, measured at
the fast corner. Hold at the memory inputs then needs only the hold
uncertainty and takes few hold buffers, while the read path gains 50 ps.
The input paths lose the same 50 ps. Table 23 gives the resulting
budgets at the slow corner.

============  ================  ============================  ====================================
Path          From              To                            Budget
============  ================  ============================  ====================================
Memory input  tile input pin    address, write data and       1,111 - 300 - 33 - 50 - 50 = 678 ps
                                enables, sampled at edge 2
Read          memory read data  partial-product registers     1,111 + 50 - 240 - 33 - 45 = 843 ps
                                (edge 3)
============  ================  ============================  ====================================

On the routed tile the seven clock pins lead the registers by 46.8 to
56.4 ps at FF, and the tile's clock check holds each to 50 +- 10 ps
(section 11.6). These leads rest on the memories' typical views and are
estimates.

11.5 Broadcast hop
------------------

The A broadcast runs from the port register at the west end to the
register of each pair. The farthest pair's register stands at the middle
of the last tile, 3 x 112.320 + 109.782 / 2 = 392 um from the west end.
The first repeater stands beside the port register. A BUFx4 at the slow
corner drives 90 um of M4, or 105 um of M6, to a 90 ps transition, and
the taps along the bus and the 5% net derate leave 80 um, so the top
keeps its repeaters within 80 um of each other. The period leaves the
hop 1,033 ps (1,111 - 33 - 45) before variation.

The top's placement repairs every data net to 84 ps, which put the A
broadcast's repeaters about 50 um apart (BUFx3), with no transition over
90 ps (run record "Top placement and binding paths", section 2). The
other long nets of the strip (the B-load trunk, the result read bus,
ring out and the scan nets) are repeated the same way. On the placed top
of the earlier routed tile the registers of the A broadcast had 165.5 ps
of slack at SS with ideal clocks (run record "Top through the project's
flow", Table 3).

11.6 Tile clock tree
--------------------

Each tile builds its own tree from its ``clk`` pin, and the memories'
clock pins hang on a branch of their own that leads the registers
(section 11.4). The top's tree is balanced against the tile's insertion
delay, so that spine registers on tile ports see the same arrival as the
tile registers behind them. Table 24 gives the trees of the routed tile
and top of commit 8be9ba9, from the routed checks of each level and of
the top flat with its eight tiles (run 22 of the run table). The FF
figures and the leads rest on the memories' typical views and are
estimates.

=========================================  ==============================  ==============================
Figure                                     Tile                            Top
=========================================  ==============================  ==============================
Register insertion delay, SS               190.6 to 195.8 ps, mean 193.2   420.2 to 434.5 ps, mean 424.7
Register insertion delay, FF               107.2 to 113.9 ps, mean 110.4   247.5 to 265.0 ps, mean 253.1
Skew between the level's registers         5.3 ps at SS, 6.7 ps at FF      14.4 ps at SS, 17.6 ps at FF
Skew, top and tile registers flat                                          13.3 ps at SS, 17.9 ps at FF
Top registers against each tile's                                          +2.7 ps at SS, -8.2 ps at FF
registers, worst tile                                                      (limit 30 ps)
Largest clock pin transition, SS           40.3 ps (limit 80 ps)           43.9 ps, flat 47.7 ps
Memory clock lead at FF                    47.6 to 53.8 ps (50 +- 10 ps)
Hold buffers, share of the cell area       300, 0.68% (limit 8%)           707, 2.64% (limit 8%)
=========================================  ==============================  ==============================

Three delay buffers ahead of the tile tree's root delay the whole
register tree until the latest memory leads by 50 ps, so the tile's
insertion delay is higher than the tree alone would give (151 to 159 ps
at SS from the tree builder). The top's trunk reaches the tiles' clock
pins at 243.5 to 248.1 ps at SS, and its own registers hang on a delayed
tree taken at the trunk's middle, 179.4 ps after the pins, which is the
tile's insertion delay less the top's own tree.

12 Revision B0 readiness
========================

12.1 Rules
----------

B0 is an ECO on A0's routed tile and top for the stricter hold and slew
rules of the next stepping. It adds, resizes or moves cells and nothing
else. It is a script on A0's routed database, and any change of RTL or
tests is a patch that make applies to a copy. B0 has its own sign-off
configuration with the same limits, a table of what is frozen and its
own targets. Table 25 compares the two revisions.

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

The ECO is described in section 12.3. Its sign-off configurations
(``signoff/dpc_tile_b0.toml``, ``signoff/dpc_b0.toml``) read limits
files that copy each level's locked A0 limits with the hold uncertainty
and the maximum transition changed, and freeze the ports, pins, pin
order, outline, clock tree and logic of A0's routed layout, and the
top's M8 and M9.

12.2 A0 built for B0
--------------------

A0 is built so that B0 fits in its budget:

- Clock trees are built to at most 80 ps of transition at SS, because
  B0 cannot change their topology. The largest clock pin transitions
  are 40.3 ps in the tile and 47.7 ps flat across the top (Table 24).
- Data nets are repaired to 84 ps, 30% below A0's limit of 120 ps.
- The long nets of the strip are repeated as section 11.5 states, which
  keeps them below 90 ps.
- Placement is planned to keep whitespace beside hold-critical endpoints
  (memory inputs, the tile's input registers, the collector entries and
  the scan inputs of flops), so that a hold buffer can stand next to
  each without moving its neighbours. The flow does not keep it yet.

From the first routed A0 run on, each level's nets above 90 ps at the
slow corner and its hold endpoints under 10 ps at either corner are
counted in both modes, as a share of the level's instances. Where
repairing them would touch more than 2% of a level's instances, A0's
flow is changed rather than B0's budget spent. The routed checks of each
level print the count, and do not judge it. Table 26 gives the budget of
each level and the count on the layouts of commit 8be9ba9.

=====  ================  ==============  ===============  ============================
Level  Instances         B0 budget (4%)  A0 trigger (2%)  Count
=====  ================  ==============  ===============  ============================
tile   29,466, routed    1,178           589              0 nets over 90 ps at SS and
                                                          5 hold endpoints under
                                                          10 ps, 0.02%
top    17,998, routed    719             359              0 nets and 0 endpoints
=====  ================  ==============  ===============  ============================

Instances are the level's standard cells and taps, fill aside.

12.3 The ECO
------------

The ECO reads each level's routed A0 database with the parasitics that
A0's sign-off run extracted from it, and times it with A0's constraints
at 10 ps of hold uncertainty and 90 ps of maximum transition. It then
takes these steps:

1. Fill comes out, and the nets of the level's ports are held, so that
   no new wire enters the band where the level above routes into the
   pins inside the outline.
2. Slew is repaired to 85 ps, 5% under the limit.
3. Hold is repaired to 3 ps over the new uncertainty, keeping 20 ps of
   setup slack on every path it changes. The buffers stand in free
   space beside the endpoints.
4. Only the new and resized cells are legalized. Every other cell keeps
   its place.
5. The nets of every changed cell are routed again, the rows are
   filled, and the database, netlist and GDS are written.

The top's ECO reads the B0 tile's timing views and layout. Table 27
gives the change of each level, from the ECO's report on the layouts of
commit 92f9fbb.

=====  ==============  =========  =============  ======================
Level  Cells added     Resized    Nets routed    Touched, of A0's
                                  again          instances
=====  ==============  =========  =============  ======================
tile   158             44         385            202 of 27,927, 0.72%
top    5               5          18             10 of 17,275, 0.06%
=====  ==============  =========  =============  ======================

The instance counts of Table 27 leave out fill and taps, as the
project's routed checks count them. No cell is moved or removed.

13 Revision C0, the 1.0 GHz grade
=================================

13.1 Rules
----------

C0 is a faster grade of the cluster for chips that run the core clock at
1.0 GHz. It is the frozen RTL synthesized, placed, clocked and routed
again at both levels for a 1.000 ns clock, under B0's hold and slew
rules, with the outlines, pins, bump sites and tile places of A0, so
that it fits the slot that the chip plans for A0 and B0. Table 28
compares the grade with the two revisions.

==================  ==================  ==================  ==================================
Rule                A0                  B0                  C0
==================  ==================  ==================  ==================================
``clk`` period      1.111 ns            1.111 ns            1.000 ns
Hold uncertainty    5 ps                10 ps               10 ps
Maximum transition  120 ps              90 ps               90 ps
Port delays         section 11.2        as A0               as A0, in ns
Memory power        3.0 and 2.0 mW      as A0               3.34 and 2.23 mW
Built from          the RTL             A0's routed layout  the RTL, by A0's stage scripts
Kept from A0                            RTL, floorplan,     RTL, outline, pins (layer, shape,
                                        pins, memory        edge and order), bump sites, tile
                                        places, grid,       places, memory places
                                        clock tree
==================  ==================  ==================  ==================================

The memory powers are the 900 MHz figures of section 6 scaled to
1.0 GHz. Everything else stands as in A0: ``COLUMNS`` = 3, the layers,
SLVT at most 35% of each level's cells, hold buffers at most 8% of its
cell area, the throughput of section 1 in MACs a cycle and the latency
of section 5.3. The chip's external port delays are the figures of
section 11.2 in ns, so a port's own share of the cycle shrinks by 111
ps, and the tile's port budgets stay at 300 ps.

13.2 Build
----------

C0's constraints are A0's, patched in the period of ``clk`` (1000 ps),
the bounds of one core period on the reset pin and the clock-domain
crossings (1000 ps), the hold uncertainty (10 ps) and the maximum
transition (90 ps). The bounds stand for the same proofs as in A0: a
reset assertion is bounded to one period of the clock that it resets,
and the data beside a handshake request is held until the request is
acknowledged through a two-flop synchronizer, so one core period keeps
it ahead. C0's design descriptions give ``clk`` at 1.000 ns, so the
bench's workload, and its activity for power and drop, run at 1.0 GHz.

A0's stage scripts build C0. The grade's settings take A0's and change
these:

- Utilization. C0's netlist holds 3,367.3 um2 of cells with the scan
  twins, 0.3% more than A0's 3,356.5 um2, and the tile's sizing at 56%
  would widen the core by two sites. At 56.14% it gives A0's core of
  107.622 x 89.910 um. The floorplans of both levels fail on any other
  outline.
- Slew. Data nets are repaired to 84 ps, 7% under the 90 ps limit, the
  same target as A0's. The 30% margin of A0 would repair to 63 ps.
- Pin band. The tile's own router takes no M6 in a 0.6 um band along
  the pin edge, and the band is open again in the final database and
  its abstract. The top reaches neighbouring tile pins on M6 tracks of
  their own there.
- Landing pitch. The top's M7 straps land on the tile's M6 straps every
  2.56 um, half of A0's pitch (section 13.3).

13.3 Grid and drop
------------------

The drop budget of section 10.2 stands: 0.9% in the tile and 2.1% at the
top. At 1.0 GHz the dynamic power grows with the clock. From B0's
routed power (tile 44.4 mW, cluster 361.5 mW) the tile's 0.77% becomes
about 0.86% and the top's 2.03% about 2.26%, so the top's drop must come
down by at least 7%.

Most of the top's drop lies in the M6 run from each tile's centre line,
where its analysis injects the tile's current, to the nearest landing
(section 10.4). C0 therefore halves the landing pitch to 2.56 um in both
levels' grid settings, a divisor of A0's 5.12 um, and both levels read
the one setting, so the tile's analysis is fed only where the top lands.
VDD lands at 2.56 + 2.56 k um, on every A0 landing of VDD and halfway
between them, and VSS half a pitch further on, at 3.84 + 2.56 k um,
counted from the tile's west edge. A0's VSS landings (5.12 + 5.12 k um)
are therefore VDD landings in C0. The M7 straps
keep the width of 0.544 um, the widest of the kit's M7 width table that
V6 can match, and M8 and M9 keep A0's mesh. Table 29 gives the drop of
each level at its first routed C0 run against its share.

=====  =====  ========  ==============  ========  =============================
Level  Share  Run       Power           Drop      Fed at
=====  =====  ========  ==============  ========  =============================
tile   0.9%   46        49.5 mW         0.75%     714 VDD and 697 VSS landings
top    2.1%   56        402.8 mW        1.78%     the bump sites of section 10.2
=====  =====  ========  ==============  ========  =============================

13.4 Timing
-----------

The paths that bind are those of A0 (section 11). Table 30 gives the
worst setup slack of each level at SS in the functional mode, by the
router's extraction at the end of the flow and by the sign-off runs 54
and 56, with the plan's estimate from A0's paths. The flat figures are
the project's flat checks of the top with its eight routed tiles. The
plan's loop estimate was that of the worse loop, the block exponent.

=========================  =================  ==============  ==============
Figure                     Estimate from A0   Flow, routed    Sign-off
=========================  =================  ==============  ==============
Tile                       +61 ps             +44.8 ps        +50.4 ps
Top                        +37 ps             +79.8 ps        +88.7 ps
Flat, top with tiles       +18 ps             +44.5 ps        --
Carry-save loop, flat      --                 +131.4 ps       --
Exponent loop, flat        +109 ps            +104.1 ps       --
=========================  =================  ==============  ==============

The tile's worst paths run from the format select registers of a
column's product stage into its partial-product registers, and the flat
cluster's worst path is the same path inside ``u_tile_1``, so the spine
and the tile ports leave the tiles' own paths binding. Hold and
slew are met by the flow under B0's rules, so C0 needs no ECO.

14 Revision B1, the overflow flag
=================================

14.1 Rules
----------

B1 is a functional ECO of B0 that adds bit 3, OVERFLOW, to ERROR. With
it, software learns from one register read that a result overflowed,
where before it had to test every result. The change came after B0's
layout was closed, so it is mapped onto B0's routed top rather than
built again. The tiles are B0's (``dpc_tile_b0``) and are not touched.
B1 is pin- and outline-compatible with A0, B0 and C0 and takes the same
slot in the chip. Its constraints and limits are B0's: a 1.111 ns
``clk``, 10 ps of hold uncertainty, 90 ps of maximum transition and A0's
port budgets. Table 31 compares B1 with B0.

==================  ============================  ==============================================
Rule                B0                            B1
==================  ============================  ==============================================
Levels              ``dpc_tile_b0``, ``dpc_b0``   ``dpc_tile_b0``, ``dpc_b1``
Built from          A0's routed tile and top      B0's routed top
RTL                 the frozen RTL                the frozen RTL with the flag's patch, applied
                                                  to a copy
ERROR bit 3         reads 0, writes ignored       OVERFLOW
``clk`` period      1.111 ns                      1.111 ns
Hold uncertainty    10 ps                         10 ps
Maximum transition  90 ps                         90 ps
Port delays         as A0                         as A0
Instances touched   at most 4% of each level's    at most 1% of the top's, none in a tile
                    instances                     (section 14.5)
Equivalence         to A0's frozen RTL            to the patched RTL
Frozen              RTL, floorplan, pins, memory  ports, pins, pin order, outline, clock tree,
                    placement, grid, clock-tree   placement and the M8 to M9 mesh of B0's
                    topology                      routed top
==================  ============================  ==============================================

The sign-off configuration ``signoff/dpc_b1.toml`` reads
``dpc_b1.limits.toml``, which holds B0's limits of the top. Its table of
what is frozen names B0's routed top. The new flops are excepted from
the clock tree. Removed cells, and any resized cell that has to move,
are excepted from the placement, each listed with its reason and
counted. The grid below M8 shares its layers with signal wires, so the
project's own comparison of the two databases holds it. Every other
register and result, the throughput of section 1 and the latency of
section 5.3 are those of B0.

14.2 Flag
---------

OVERFLOW is taken at the results port. Its set is the AND of
``res_valid``, ``res_ready`` and a compare of ``res_data[30:0]`` with
0x7F800000, so both infinities match and the sign is not read. It enters
ERROR beside the sets of the other bits, at the edge of the transfer,
and the Biggar-DPC interface, section 4, gives its behaviour at the
ports. ``res_valid`` and ``res_data`` are the outputs of the result port
register (edge 12 of section 5.3), and ``res_ready`` is the port's
input.

Nothing is taken from the input side of the port register. That side is
the collector's entry multiplexer, which selects among 8 tiles, 2
entries and 3 columns for each bit, and it holds the top's worst placed
path. A flag computed from the value being loaded would need that
multiplexer's cone, about 1,300 cells, copied into the ECO against the
172 instances that its budget allows (section 14.5), and would load the
worst path as well. At the output side the compare has most of the
period, because the 445 ps output budget of the results port is spent
outside the pin. ``res_ready`` arrives within its 555 ps input budget
and already drives the load of the port register, so the flag adds one
short path of the same kind.

ERROR goes to the ring stop as before. Bit 3 joins ERROR's held refresh
copy in the core domain and the mirror in the ring domain, and a ring
clear of bit 3 takes the existing write path (``write_fields[3]``). The
two handshakes keep their schemes, and the crossing patterns of the
sign-off configuration match the wider buses without change.

14.3 The ECO
------------

The frozen RTL, reference model and testbench stay as they are. The
RTL change, and the matching changes of the model and the bench, are
patches in the ECO's own folder that make applies to copies
(``build/b1/src``), so that A0, B0 and C0 build unchanged from the same
commit. The ECO then takes these steps:

1. The patched RTL is synthesized on the B0 tile's views, as level
   ``dpc_b1``. That netlist is the reference of the ECO and of the
   equivalence proof.
2. The fan-in cones of the registers that the patch adds or changes are
   copied from that netlist into B0's routed database, whose register
   names match. These are ERROR[3], its held refresh copy, the ring
   side's mirror bit and bit 3 of the ring stop's answer register.
3. Gates of B0 that the new logic leaves without a load are removed.
4. The count of copied cells is compared with the expected count of
   about 30 (the compare, the three flops and their set, clear and read
   gates) before anything is routed, so that a cone that reaches into the
   collector is found at once.
5. The new cells are placed between the drivers of their inputs and the
   loads of their outputs. Slew and capacitance of the new nets are
   repaired with every other net and cell held, and the new cells and
   buffers are legalized into free sites of the spine, with every other
   cell locked.
6. Only the changed nets are routed again, and the database, netlist and
   GDS are written.

The ECO script maps the change itself, because no tool computes a
functional patch. The compare reads the 31 output bits of the port
register, whose flops are of the weakest size and stand along about
100 um of the spine, so the slew repair buffers most of its taps. The
buffers count against the touched budget, and the ECO stops above 100
added cells.

The new flops are scan flops, stitched by clock domain. The two on
``clk`` join one of the spine's core chains, and the mirror bit on
``ring_clk`` joins the ring chain (``scan_in[37]``). No scan port is
added, and the chains grow by those flops. In ``shift`` the two clocks
are asynchronous with no hold check between them, and the scan shift
check reads only a chain's length and inversion. The project's chain
check therefore compares the clock of every link, so that a ring flop
on a core chain fails it.

14.4 Verification
-----------------

The locked testbench transfers both infinities and expects ERROR to read
exactly the bits that A0 sets, and it clears ERROR with 0x7, which
leaves bit 3 set. It therefore fails on B1, as it must. B1's bench is
the locked bench with a patch that changes only what bit 3 changes: the
reference model sets OVERFLOW, the ERROR expectations and clears take
in bit 3, and tests of cases 28 to 33 of the Biggar-DPC interface,
section 3, are added. The locked bench still judges A0, B0 and C0. Two
further runs are recorded: the locked bench on B1, which must fail at
exactly the changed ERROR checks, and the overflow tests of the patched
bench on B0's netlist, which must fail.

The equivalence proof takes the netlist of step 1 of section 14.3 as its
reference, and its RTL check compares that netlist with the patched
RTL.

14.5 Targets
------------

Table 32 gives B1's targets. Instances are counted as for B0 in Table
27, fill and taps aside, against B0's routed top. The closure note gives
the measured figures.

======================  ==============================================================
Target                  B1
======================  ==============================================================
Instances touched       at most 172, 1% of the top's 17,275 instances, counted as
                        added, removed, resized and moved; none in a tile
Setup and hold          no negative slack in ``func`` and ``shift`` at every corner of
                        section 11.1, at the top and flat across the top with its tiles
Maximum transition      90 ps
Shares                  as B0: SLVT at most 35% of the top's cells, hold buffers at
                        most 8% of its cell area, static drop at most 2.1%
Function                equal to the patched RTL
Throughput and latency  as B0 (sections 1 and 5.3)
======================  ==============================================================

15 Revision B2, a base with spare cells
=======================================

15.1 Rules
----------

B2 is the base of the next stepping. Its function, ports and registers
are B1's, and its only change is spare cells in the tile and in the
spine. A fix found after B2's base layers are made can then be done in
metal alone, with the same cells in the same places, fill included.
B1 holds no spare cells, so no metal-only change is possible on it. B2
is an ECO on the routed levels that passed sign-off, B0's tile and B1's
top, and puts the spares into free sites, so that their closed timing,
pins, grid, clock trees and placement carry over. The top reads the B2
tile's views in place of B0's. Table 33 compares B2 with B1.

==================  ============================  ==============================================
Rule                B1                            B2
==================  ============================  ==============================================
Levels              ``dpc_tile_b0``, ``dpc_b1``   ``dpc_tile_b2``, ``dpc_b2``
Built from          B0's routed top               B0's routed tile, and B1's routed top with the
                                                  B2 tile's views
RTL                 the frozen RTL with the       as B1, the frozen RTL in the tile and the
                    flag's patch                  patched RTL at the top
Ports, registers    B0's and ERROR[3] OVERFLOW    B1's
``clk`` period      1.111 ns                      1.111 ns
Hold uncertainty    10 ps                         10 ps
Maximum transition  90 ps                         90 ps
Spare cells         none                          clusters in the tile and the spine
                                                  (section 15.2)
Instances touched   at most 1% of the top's,      spare cells only, at most 2% of each level's
                    none in a tile                instances and 1.5% of its cell area
Frozen              ports, pins, pin order,       ports, pins, pin order, outline, clock tree
                    outline, clock tree,          with the spare flops excepted, placement, the
                    placement and the M8 to M9    top's M8 to M9 mesh, and the supply wiring of
                    mesh of B0's routed top       the tile and of the top below M8
==================  ============================  ==============================================

The sign-off configurations ``signoff/dpc_tile_b2.toml`` and
``signoff/dpc_b2.toml`` read ``dpc_tile_b2.limits.toml``, which holds the
B0 tile's limits with its 0.9% drop share, and ``dpc_b2.limits.toml``,
which holds B1's. Each freezes the ports, pins, pin order, outline,
clock tree and placement of its start, and the top also M8, V8 and M9.
Every instance named ``spare_*`` is excepted, because the spare flops
are new sinks of existing clock leaves. The grid below M8 shares its
layers with signal wires, so the project's own comparison holds the
tile's supply wiring on every layer, and the top's below M8, equal to
the start's. Constraints, crossings, chain ports, throughput and
latency are B1's. The chains grow by the spare flops, and the
integration notes give their lengths. A0, B0, C0 and B1 still build
unchanged from the same commit.

15.2 Clusters
-------------

A cluster is a group of spare cells placed side by side, with a TIEHI
and a TIELO of its own. Its mix follows from the changes that a
metal-only fix is expected to need. Table 34 gives each kind of spare,
the change it serves and the tie that holds its inputs.

=====  ========================  ========================================  ==============
Kind   Cell                      Change it serves                          Inputs
=====  ========================  ========================================  ==============
nand2  ``NAND2x1_ASAP7_75t_R``   a gate added in a path                    ``TIELO``
nor2   ``NOR2x1_ASAP7_75t_R``    a gate added in a path                    ``TIEHI``
inv    ``INVx1_ASAP7_75t_R``     an inverter                               ``TIELO``
aoi22  ``AOI22xp5_ASAP7_75t_R``  a select                                  ``TIELO``
oai22  ``OAI22xp5_ASAP7_75t_R``  a select of the other polarity            ``TIEHI``
xnor2  ``XNOR2xp5_ASAP7_75t_R``  a compare bit                             ``TIELO``
buf    ``BUFx4_ASAP7_75t_R``     drive for a long wire or a weak driver    ``TIELO``
flop   ``SDFHx1_ASAP7_75t_R``    a state bit, on an ungated clock leaf     D on ``TIELO``
gflop  ``SDFHx1_ASAP7_75t_R``    a state bit, on a gated clock leaf        D on ``TIELO``
=====  ========================  ========================================  ==============

A metal-only change cannot resize a gate, so drive comes only from the
spare buffers. The inverter and the XNOR2 are the smallest of their
kind in the kit, because the spine's spares come close to its bound of
1.5% of standard-cell area. The flop is the level's own scan flop,
clocked and stitched in the base (section 15.4).

Table 35 gives the mixes. A region's cluster takes two gates for a path
fix, two inverters, a complex gate of each polarity for a select, an
XNOR2 for a compare bit, a buffer and one flop on a leaf of the region's
clock. The control slice's clusters take two flops each on ungated
leaves, for sticky bits that a core reset must clear while the columns
are idle (section 15.6). A small cluster holds one spare of each kind,
the least that puts every kind within reach of the cells around it. The
counts include the two ties.

=======  =====  ====  ===  =====  =====  =====  ===  ==========================  =====
Mix      nand2  nor2  inv  aoi22  oai22  xnor2  buf  Flops                       Cells
=======  =====  ====  ===  =====  =====  =====  ===  ==========================  =====
region   2      1     2    1      1      1      1    1 on a gated ``clk`` leaf   12
control  2      1     2    1      1      1      1    2 on ungated ``clk``        13
                                                     leaves
small    1      1     1    1      1      1      1    1 on a gated ``clk`` leaf   10
strip    1      1     1    1      1      1      1    1 on a ``clk`` leaf         10
ring     1      1     1    1      1      1      1    2 on two ``ring_clk``       11
                                                     leaves
port     3      3     1    1      1      1      8    1 on a ``clk`` leaf         21
=======  =====  ====  ===  =====  =====  =====  ===  ==========================  =====

The spine's port group is sized from B1's routed change, the largest
change that the spine is known to need. The set of OVERFLOW is the AND
of ``res_valid``, ``res_ready`` and a compare of ``res_data[30:0]``,
which B1 builds as a tree of AND5 gates. Mapped onto spare kinds, that
tree becomes two-input gates, about 37 with the set, clear and read
gates of the flag. The change also needs 3 flops and about 51 buffers.
B1's slew repair added those buffers on the taps of the port register's
weak flops, which stand along about 100 um of the spine, and a
metal-only change cannot resize a gate instead. The six port clusters
hold 36 NAND2 and NOR2, 6 XNOR2, 6 flops and 48 buffers, and the 32
taps of the port register take one buffer each before the compare's
tree needs any. The metal-only trial of section 15.8 maps a change of
this size onto them.

Table 36 gives the clusters of each level by region. Each region but
the strip is found by query of the names of the flops it serves, not
by coordinates.

=====  ===============================================  =======  ==========================================
Level  Region                                           Mix      Clusters
=====  ===============================================  =======  ==========================================
tile   control slice, its west and east halves          control  2
tile   exponent, accumulator, resolve, drain and        region   15, one for each region of each column
       memory interface of each of the three columns
tile   multiplier arrays                                small    two rows, one cluster for every 20 um of
                                                                 the arrays' width in each
tile   cells beyond the plan's reach                    small    as many as the reach needs
top    result port register                             port     6
top    register block, its west and east halves         strip    2
top    ring stop                                        ring     1
top    strip, from west to east                         strip    as many as the reach needs
=====  ===============================================  =======  ==========================================

Each level holds at most 2% of its instances and 1.5% of its
standard-cell area in spares, and the plan aims at about 1% of the
tile's instances and about 300 cells in the spine. The integration
notes list every cluster of the build, and the run table gives the
counts and shares.

15.3 Placement
--------------

Spares take free sites only, and no cell of the start moves. A cluster
is planned at the mean place of the flops of its region. In the tile
it is kept 5 um inside the core's edges, where the pins and the
memories' halos are. The small clusters of the multiplier arrays stand
in two rows inside the arrays' rows, at a quarter and three quarters of
the height that the product flops span, because the memories beside and
below the arrays leave no other site within reach of the product cells.

In the spine, the result port register's flops are sorted along the
strip and cut into six groups of equal count. Each group takes a port
cluster laid out in one row along it, at least 8 um long, with the
kinds taken in turn and each kind of one cell in the middle of the row,
so that the clusters crowd where the flops do, every weak flop has
spares within a few um, and the reach counted from the cluster's centre
holds for its single kinds. A change that taps these
flops can then load them through a short stub only. The register block
is split at its middle, and the ring stop's cluster stands beside its
synchronizers. The strip clusters follow from west to east, one
wherever a point of the strip is out of reach of every cluster so far.
A cluster reaches along the strip as far as the reach leaves once it
has reached the farthest cell across the strip from its own height.
With the 25 um reach, a cluster on the centre line of the 22.68 um
strip reaches 13.7 um along it, so strip clusters may stand up to 27 um
apart. The plan's tighter reach below sets them closer.

Every standard cell of a level must lie within 25 um (Manhattan,
between cell centres) of a spare of each kind, both flop kinds counting
as one. The plans place the clusters to a tighter reach, 20 um in the
tile and 21.5 um in the spine, which keeps a margin of 5 and 3.5 um for
legalization and the search for free sites below. Where a tile cell is
still beyond 20 um of every cluster, a small cluster is added at the
farthest such cell, until none is left.

The spares are legalized into free sites with every cell of the start
locked. The legalizer takes the nearest free sites, often under the
start's wires on M1 and M2, which the router would then have to move to
reach the spare's pins. Each spare therefore moves to the free site
nearby under the fewest such wires. It moves at most 3 um from its
legalized site, and no farther from its planned place than 3 um or the
legalizer's own move. The spares are then fixed in place and the rows
filled again.

15.4 Connections
----------------

Every input of a spare gate is on its cluster's tie, as Table 34
gives, and every output is unloaded. A tie drives only the spare
inputs of its cluster. The spare flops are clocked and stitched in
the base, so that a change that uses one needs no new clock or scan
wiring and leaves the clock tree's topology alone:

- The clock pin is on a leaf net whose every sink is a clock pin of a
  scan flop of the level's register tree. A memory's clock net, a
  tile's ``clk`` net at the top, a trunk, a clock gate's input and the
  leaf of a synchronizer are never taken. A memory's clock leads the
  tile's registers by about 50 ps at FF, and a tile's ``clk`` net leads
  the spine's registers by the tile's insertion delay of about 110 ps,
  so a spare there would launch its scan link early and fail hold in
  shift, with no hold buffer allowed.
- A leaf takes at most one spare flop, so it gains one clock pin (about
  0.5 fF). Hold is checked again at FF with 10 ps of uncertainty.
- The scan enable pin is on the scan enable net of the flop that the
  spare follows, from ``scan_en``. In the spine, a spare whose scan
  input comes through a link repeater stands far from that flop, and it
  takes the scan enable net of the nearest start flop instead, so that
  the enable leaf does not carry the long stub. The data input is on
  ``TIELO``.
- The spare is stitched into its chain right after a flop on the same
  leaf. It takes that flop's scan output and drives the scan input
  that the flop drove before. The flop it follows is chosen near the
  cluster and with few functional loads, since its output net also
  takes the new scan link.
- Where the flop it follows stands more than 6 um from the cluster, a
  BUFx4 beside that flop drives the spare's scan input, so that the
  flop's functional net takes only a short stub. Where the next flop of
  the chain stands more than 25 um away, a second BUFx4 drives the link
  from the spare. These scan-link repeaters are named
  ``spare_<cluster>_link_<n>``. They are not spares, and they count with
  them.
- The ring stop's cluster puts its two ``ring_clk`` flops on two
  different ``ring_clk`` leaves, in the ring chain (``scan_in[37]``).

Each spare flop's clock arrival at FF must lie within the level's
register skew of both of its chain neighbours, and both of its links
are timed in both modes. No spare is put on a reset, a clock gate or a
synchronizer.

15.5 Names
----------

Every spare is named ``spare_<cluster>_<kind>_<n>`` (for example
``spare_t05_nand2_1``), and a later change finds it by query of that
name. Table 37 gives the parts of the names.

=====================  ==========================================================
Part                   Values
=====================  ==========================================================
``<cluster>``          ``t00``, ``t01`` and on in the tile, ``s00``, ``s01`` and on
                       in the spine, numbered in the order of Table 36
``<kind>``             a kind of Table 34, ``tiehi`` or ``tielo``, or ``link`` for
                       a scan-link repeater. ``flop`` is a spare flop on an
                       ungated leaf and ``gflop`` one on a gated leaf.
``<n>``                1 and on without a gap, for each cluster and kind. Each
                       cluster has exactly one ``tiehi`` and one ``tielo``.
=====================  ==========================================================

The tie nets are ``spare_<cluster>_tiehi`` and ``spare_<cluster>_tielo``,
and a spare flop's scan output net is its name with ``_scan`` added.
Every spare is fixed in place. The spare gates are also dont_touch, but
the spare flops are left free of it, because a dont_touch flop stops the
clock-tree builder.

15.6 Gated clusters
-------------------

Each column's datapath runs on the column's gated clock, enabled while a
beat or a drain of that column is in flight (section 8). Every tile
cluster but the two control clusters, ``t00`` and ``t01``, has its flop
on a gated leaf (``gflop``). Such a flop clocks only with traffic, and
keeps its power-up value through a core reset while the columns are
idle. A sticky bit, or any state that a reset must clear, therefore
needs one of the four ungated flops of ``t00`` and ``t01`` in the
control slice. The leaf is chosen by distance, so a cluster's flop can
stand behind another column's clock gate than the logic it serves. The
integration notes give the gate of every cluster.

The spine has no clock gate. Its spare flops are on ungated leaves of
``clk``, and the two of the ring stop's cluster on ``ring_clk``.

15.7 Routing
------------

The ECO routes only the nets that it touched: the tie nets, the spare
flops' scan links with their repeaters, and the clock leaves, scan
enable nets and functional nets of the flops followed that gain a spare
flop's pin. Their old wires are removed, and the placed design is
written out. The router moves the wires of any net that it may route,
the clock trunks included, even where they are marked fixed, so every
other net is then held. Its wires become special wires, which the
router keeps and routes around. The touched nets are routed, and their
wiring is spliced back into the placed DEF, so that every other wire
stays as it was.

Nets with wire on M1 or M2 over a spare, or within 0.2 um of one, are
not held but left free. The router keeps their wires and may move them
to make way into the spare's pins, and their wiring, moved or not, is
taken from the routed session too. A held net whose wire the router
reports in a violation is released and routed again with the touched
nets, over up to four rounds. The antenna check and the route's DRC
report must be clean before the splice. The run table gives the number
of nets routed, moved and released at each level.

15.8 Targets
------------

Table 38 gives the plan's targets and B2's limits. Spare counts and
shares are taken of A0's tile (27,927 instances) and B0's top (17,280),
fill and taps aside. Both are smaller than B2's starts, so the limits
are the stricter for it. The closure note and the run table give the
measured figures.

=========================  ==============================  ==============================================
Target                     Plan                            Limit of B2
=========================  ==============================  ==============================================
Spare cells                tile about 1% of its            at most 2% of each level's instances (558 in
                           instances, spine about 300      the tile, 345 in the top), link repeaters
                                                           included
Spare area                 --                              at most 1.5% of the start's standard-cell area
Reach                      20 um in the tile and 21.5 um   every standard cell within 25 um of a spare of
                           in the spine, at the plan's     each kind
                           places
Ungated spare flops        4 in the control slice          at least 3 in the tile
``ring_clk`` spare flops   2                               2, on two leaves
Spare flops on a leaf      one                             at most one, on a register leaf, with the FF
                                                           arrival within the clock's register skew of
                                                           both chain neighbours
Instances touched          spare cells only                nothing of the start removed, resized or
                                                           moved, and at most 2% of the start's
                                                           instances
Setup and hold             --                              no negative slack in ``func`` and ``shift``
                                                           at every corner of section 11.1, at each
                                                           level and flat across the top with its tiles
Maximum transition         --                              90 ps
Shares                     --                              as B1, SLVT at most 35% of each level's cells,
                                                           hold buffers at most 8% of its cell area,
                                                           static drop at most 0.9% in the tile and 2.1%
                                                           at the top
Function                   --                              tile equal to the frozen RTL, top equal to
                                                           B1's patched RTL
Metal-only trial           a change of B1's size near the  the frozen check with ``base_layers`` kept
                           result port register            against B2, timing and transition pass
Throughput and latency     --                              as B1 (sections 1 and 5.3)
=========================  ==============================  ==============================================

The project's routed checks count every buffer that A0 lacks as a hold
buffer, so B2's spare buffers and link repeaters count into the hold
share with B0's hold buffers. The sign-off command needs no entry for
tied spares or their flops.

Before B2 is signed off, a trial on a scratch copy of B2's routed top
(``make b2-trial``) maps a change of B1's size onto the spares near the
result port register, in metal alone. It compares the port register's
31 output bits and its valid with +infinity into a spare flop, with
spare buffers on the taps and the long wires, and routes the change by
the method of section 15.7. Nets that only gain pins keep their wires.
The trial is judged by its own configuration,
``signoff/dpc_b2_trial.toml``, whose frozen table keeps ``base_layers``
against B2's routed top, and by the command's timing and transition
checks. It does not ship in B2's database. A later change of B2 that is
metal-only is judged the same way, by a configuration of its own with
``base_layers`` frozen against B2.

B2's own checks (``make own-checks-b2``) cover what the command does
not. They are the spare check (count and area, names, fixed places,
reach, ties, unloaded outputs, and each spare flop's leaf, gating, chain
place, scan enable and clock arrival), the instances touched against
each start, the chains and the clock of every link, scan shift through
every chain, the four-state reset of both netlists, the routed and flat
timing sessions, and the supply wiring against the starts. Each has bad
inputs in ``tests/cases/b2/`` that must miss.

16 Revision B3, the NaN flag in metal only
==========================================

16.1 Rules
----------

B3 adds bit 4, NAN, to ERROR. A row made NaN by a NaN scale (an E8M0
scale of 0xFF on A or B) sets no other ERROR bit, so before B3 software
could find it only by testing every result. For rows that set CODE3,
CHANGE or CUT the new bit repeats what those bits say. The change came
after B2's base layers were made, so it is done in metal alone on B2's
routed top. Every cell keeps its master, place and orientation, fill
included, and only wires and vias change. The change uses the spine's
spare cells (section 15) and is the first fix that they carry. The tiles
are B2's (``dpc_tile_b2``) with their views and sign-off report, and B3
is pin- and outline-compatible with A0 to B2. Table 39 compares B3 with
B2.

==================  ============================  ==============================================
Rule                B2                            B3
==================  ============================  ==============================================
Levels              ``dpc_tile_b2``, ``dpc_b2``   ``dpc_tile_b2``, ``dpc_b3``
Built from          B0's routed tile, and B1's    B2's routed top with the B2 tile's views
                    routed top with the B2
                    tile's views
RTL                 as B1, the frozen RTL in the  B1's patched RTL with B3's patch applied to a
                    tile and the patched RTL at   copy at the top, the frozen RTL in the tile
                    the top
Ports, registers    B1's                          B1's and ERROR[4] NAN
``clk`` period      1.111 ns                      1.111 ns
Hold uncertainty    10 ps                         10 ps
Maximum transition  90 ps                         90 ps
Cells               spare cells added in free     none added, removed, resized or moved, and
                    sites                         spine spares rewired (section 16.3)
Frozen              ports, pins, pin order,       ports, pins, pin order, outline, clock tree,
                    outline, clock tree with the  placement, ``base_layers``, M8, V8 and M9 of
                    spare flops excepted,         B2's routed top, nothing excepted, and the
                    placement, the top's M8 to    supply wiring below M8
                    M9 mesh, and the supply
                    wiring of the tile and of
                    the top below M8
Start check         --                            the rebuilt B2 top's views against release
                                                  1.5's manifests
Equivalence         tile to the frozen RTL, top   to B3's patched RTL
                    to B1's patched RTL
Limits              B0's of the tile, B1's of     B2's of the top
                    the top
==================  ============================  ==============================================

The sign-off configuration ``signoff/dpc_b3.toml`` reads
``dpc_b3.limits.toml``, which holds B2's limits of the top: a 1.111 ns
``clk``, 10 ps of hold uncertainty, 90 ps of maximum transition, a 2.1%
static drop and A0's port budgets. Its frozen table names B2's routed
top and keeps ``base_layers``, M8, V8 and M9 with no exception, because
no cell is added, removed, resized or moved. The grid below M8 shares its
layers with signal wires, so the project's own comparison holds it equal
to B2's. Constraints, chains and their lengths, every other register and
result, the throughput of section 1 and the latency of section 5.3 are
B2's. A0, B0, C0, B1 and B2 still build from the same commit, and
``make signoff`` covers ten configurations.

B3's metal must fit the base that its mapping was written for, not a B2
rebuilt in the same run, which a changed tool could alter. Before the
ECO starts, the build therefore compares the rebuilt B2 top's GDS and
netlist with their hashes in release 1.5's committed manifest, and
refuses to start on any mismatch (``eco/b3/start.sh``). The GDS holds
the master, place and orientation of every cell, fill included, so a
match shows that the base is the one that was mapped. Every revision is
compared with the same manifests view by view, and every tile also with
release 1.4's (``make handoff-unchanged``). A view that carried a write
date would be compared with that line taken out, but no view carries
one. The stream writes zero time fields into the GDS, the netlist has no
date line, and the parasitics' ``*DATE`` is empty, so every view is
compared whole, and no line is taken out.

16.2 Flag
---------

NAN is taken at the results port, as OVERFLOW is (section 14.2). Its
set is the AND of ``res_valid``, ``res_ready``, a compare of
``res_data[30:23]`` with all ones and an OR of ``res_data[22:0]``. The
sign bit is not read, so a NaN of either sign matches. The cluster gives
NaN only as 0x7FC00000 (section 3.7), and the testbench asserts that no
other NaN pattern leaves the port. Infinities, finite results and
partial-sum saves never set the bit. ``res_valid`` and ``res_data`` are
the outputs of the result port register (edge 12 of section 5.3), and
``res_ready`` is the port's input. Nothing is taken from the register's
input side, the collector's entry multiplexer, for the reasons given in
section 14.2. Table 40 gives the causes of a NaN row and the ERROR bits
that each sets.

========================================  ========  ===============  =================
Cause                                     Section   Set by the beat  Set by the result
========================================  ========  ===============  =================
A scale of 0xFF on a beat                 2.3       --               NAN
B scale of 0xFF for a block               2.3       --               NAN
block that opens with code 3              4.1       CODE3            NAN
later beat of a block with another code   4.1       CHANGE           NAN
beat beyond the 256th of its row          4.2       CUT              NAN
========================================  ========  ===============  =================

The bits set by the beat are set at the edge after the one that accepts
the beat, and NAN only when the row's result is transferred, so a read in
between can show CODE3, CHANGE or CUT without NAN. In a chunk that is not
the last, the row's NaN flag is saved with its partial sum (section 3.6),
and NAN is set by the result of its last. The new compare taps B1's
overflow compare only where a node is exactly a term that it needs, and
section 16.4 names every tapped net.

ERROR[4] is a spare flop of the register block, and a spare flop has
neither a reset pin nor an enable. The synchronous core reset therefore
goes through a spare gate at its data input, which forces the next state
to 0 while the synchronized core reset is asserted, as the reset of bits
0 to 3 does. The register block's spare flops (``s06``, ``s07``) are on
ungated ``clk`` leaves, so the bit clocks at every edge, and a clear
made while the cluster is idle takes effect at once.

The held refresh copy of bit 4 is the register block's other spare flop,
loaded by ``mirror_take`` with bits 0 to 3. The ring-side mirror bit is
one of the two ``ring_clk`` spare flops of the ring stop (``s08``),
loaded by ``mirror_copy`` with the rest of the mirror. A read therefore
returns all five bits from one core cycle. Like bits 0 to 3, neither copy
has a reset. The refresh copy changes only at ``mirror_take``, and a
reset of either domain marks the mirror invalid until the first refresh
after it (section 6.3). Each load is a select at the flop's data input,
built from spare gates.

The ring's clear of bit 4 takes the existing write path. The write
buffer already carries ``write_fields[4]`` (bit 4 of the written data,
which is also a bit of SHAPE.BLOCKS), and the ERROR write decode
(``write_apply`` with register address 1) that clears bits 0 to 3 gates
it as well. A write of 1 to bit 4 of ERROR clears NAN, and a set in the
same cycle wins.

The ring stop's answer to an acknowledged read of address 1 takes bit 4
from the mirror bit. Bit 4 of the read value is already driven by SHAPE
(BLOCKS[4]) and STATUS (COLUMNS[0]) and reads 0 for ERROR in B2. The
mirror bit, ANDed with B1's decode of an acknowledged read of address 1
and with the stop's own address match, is ORed into the next state of
bit 4 of the answer register. Reads of SHAPE and STATUS, refusals and
forwarded packets are unchanged.

The new crossings belong to the existing schemes. The held refresh bit
enters the ring-side mirror bit qualified by the synchronized mirror
request (``mirror_copy``), and the write data enters ERROR[4] qualified
by the synchronized write request (``write_apply``). Neither adds a
synchronizer. The configuration adds the names of the used spare flops
to the patterns of those two crossing entries, each with its reason. No
scan wire changes. A used spare flop keeps its clock, scan enable and
scan link, and only its data input leaves the tie.

16.3 Mapping onto the spares
----------------------------

No tool computes a functional patch, so the change is mapped by hand
from the patched RTL's next-state functions onto spares of B2's top,
taken by name. The script (``eco/b3/mapping.tcl``) gives every pin of
every spare that it takes, and the ECO prints the list and writes it
beside the layout. Every input of a used spare leaves its tie. A spare
NAND2 or NOR2 with both inputs joined serves as an inverter, and an
OAI22 with its inputs joined in pairs as a NAND2. Drive comes only from
spare buffers. Table 41 gives the mapping.

========  ==================  ===========================================================
Cluster   Spares              Function
========  ==================  ===========================================================
``s00``   nand2 1, nor2 1,    fraction zero from B1's three compare copies, then "bit 23
          nand2 2, nand2 3,   one and fraction non-zero" (low active), and a buffer that
          buf 4               carries it 20 um west
``s07``   nand2 1, nor2 1     transfer (B1's copies of ``res_ready`` and of "exponent bits
                              30:24 all ones with the output valid"), and the set of NAN
``s11``   buf 1               a copy of the port reset from beside B1's ERROR gate, since
                              ``res_valid`` is the output valid ANDed with it
``s06``   flop 1, buf 1,      ERROR[4] and its next state: no core reset, and held and
          inv 1, nand2 1,     not cleared or set
          aoi22 1, nor2 1
``s07``   flop 1, buf 1,      held refresh copy, loaded by ``mirror_take``
          aoi22 1
``s08``   flop 1, inv 1,      ring-side mirror bit, loaded by ``mirror_copy``, whose
          aoi22 1             complement is made here
``s08``   nor2 1, nand2 1,    bit 4 of a read of ERROR, and a buffer that carries it
          buf 1               17 um east
``s07``   inv 1, oai22 1      bit 4 of the answer register's next state, ORed with B2's
========  ==================  ===========================================================

The change takes 25 spares of five clusters and reconnects one pin of
B2: the D pin of ``u_ring_stop.ring_out_data[4]``, which moves from B2's
next-state net to the OR of Table 41. Every other connection of B2 is
kept. The used spare flops keep their clock, scan enable and scan link,
so no chain changes. The compare needs far fewer gates than planned,
because B1's compare already holds, on buffered copies that run past
``s00``, three nodes that are exactly terms of the NaN compare: the
fraction bits 7:0 zero, bits 15:8 zero, and bits 22:16 zero with bit 23
one. With bit 23 one the last is exactly "bits 22:16 zero", so NAN's
set is the transfer, bit 23 and the NAND of the three copies. The
compare takes 4 NAND2, 1 NOR2 and a buffer of ``s00`` to ``s05``,
against 18 NAND2, 18 NOR2 and 48 buffers there, and leaves the AOI22 and
OAI22 of those clusters in reserve.

The new paths keep to the budgets of the paths that B1 added. The set
of ERROR[4] starts at ``res_ready``, which arrives within its 555 ps
input budget, and at the port register's outputs, and passes four spare
gates and one buffer to the flop at ``s06``. The clear starts at the
ring stop's write registers, held since the request toggled. The
refresh copy and the mirror bit take one select each, and the read
joins the answer register in the ring domain at 10 ns. Table 42 of
section 16.4 bounds every tapped net. The sign-off run gave these
slacks on B3's new paths (``func`` mode, on the sign-off extraction of
the layout that release 1.5 ships):

===================================  ==========================  ==========  ========
Path end                             Worst start                 Setup, SS   Hold, FF
===================================  ==========================  ==========  ========
ERROR[4], ``spare_s06_flop_1``       ``res_ready``               +62.8 ps    +72.6 ps
refresh copy, ``spare_s07_flop_1``   core reset synchronizer     +301.9 ps   +52.6 ps
mirror bit, ``spare_s08_flop_1``     refresh copy (crossing)     +871.3 ps   +48.9 ps
answer bit 4,                        ``packet[38]``              +9.11 ns    +74.3 ps
``ring_out_data[4]``
===================================  ==========================  ==========  ========

The changed nets are routed with every other wire of B2 held in place.
One net of B2, the tie of ``s07``, keeps no load and loses its wire. The
ECO's list of changes is the reference of the touched check
(section 16.5). Integration notes, section 13, give the spares used and
left by cluster.

16.4 Tapped nets
----------------

A tap adds a branch and a gate pin to a net of B2, whose driver cannot
be resized. The nets were read from B2's routed top before the mapping
was fixed, with their transition at SS on the layout's own extraction
and the wire load that each could still take before its transition
reaches 90 ps. A first mapping tapped B1's compare nodes at their AND5
outputs and the flops' outputs directly, and read up to 106 ps there,
so the compare moved to the buffered copies and every used flop's output
takes a spare buffer beside it. Table 42 gives each tapped net in B2,
its bound, and the same net in B3. The sign-off transitions of B3 are in
the run record of the ECO.

=========================  ====================================  ======  =====  ========  =====  =====
Net                        Content                               B2 fF   B2 ps  Bound fF  B3 fF  B3 ps
=========================  ====================================  ======  =====  ========  =====  =====
``net7922``                fraction bits 7:0 zero, copy          0.36    56.9   28.25     1.00   60.7
``net7923``                fraction bits 15:8 zero, copy         0.40    65.7   17.00     0.90   70.7
``net7925``                bits 22:16 zero, bit 23 one, copy     0.34    66.3   27.75     0.85   71.4
``net7924``                exponent 30:24 ones, output valid     0.33    61.5   11.50     0.84   71.7
``net3241``                ``res_data[23]``, copy                1.91    47.5   40.00     2.42   50.2
``net7887``                ``res_ready``, copy                   0.28    51.2   28.00     0.94   56.1
``net7920``                port reset, copy                      0.34    46.8   28.25     0.71   48.9
``net5972``                core reset, copy                      4.27    48.4   21.50     4.94   51.7
``_10055_``                ERROR write applied                   1.58    73.0   3.50      2.22   92.5
``_10074_``                ``write_fields[4]``                   0.95    30.1   4.75      1.46   64.1
``_09999_``                ``mirror_take``                       2.90    56.8   7.00      3.32   80.8
``_10000_``                ``mirror_take`` inverted              2.10    55.8   8.75      2.49   63.4
``_09948_``                ``mirror_copy``                       3.32    56.7   11.00     4.16   64.3
``_09844_``                packet addressed to this stop         2.40    43.7   8.25      2.91   59.5
``_09858_``                not a read of ERROR                   0.42    23.0   5.25      0.95   53.7
``_09881_``                answer bit 4 as B2 computes it        0.41    49.4   5.25      0.42   57.7
``spare_s06_flop_1_scan``  ERROR[4] inverted, scan link          0.42    39.7   4.50      0.79   50.2
``spare_s07_flop_1_scan``  refresh copy inverted, scan link      0.42    38.0   4.50      0.79   45.2
``spare_s08_flop_1_scan``  mirror bit inverted, scan link        0.42    53.6   4.50      1.42   81.7
=========================  ====================================  ======  =====  ========  =====  =====

The load columns hold the pins' capacitance, and the wire's shows in
the transition. The bound is the wire load, in steps of 0.25 fF, that
could be added to the B2 net before its worst transition passes 90 ps.
No net of the port register's flops is tapped. ``make b3-tapped`` writes
the table from both routed levels, on the extraction that the router's
tool writes with each level. One net passes 90 ps in this table: the
ERROR write select ``_10055_``, an AND3x1 with no buffered copy in this
B2, reads 92.5 ps, since the tap adds more than its 3.5 fF bound. The
sign-off command extracts the layout afresh, and on its extraction the
same script reads 89.4 ps on that net, the worst transition of B3's
electrical check, which passes with 0.6 ps to the limit. On the
command's extraction the tapped nets of B3 read up to 5.5 ps less than
in the table, and ``net7887`` 2.4 ps more.

16.5 Verification
-----------------

B3's bench is B1's patched bench with a patch of its own in the ECO's
folder, applied to a copy. It changes only what NAN changes. The
reference model sets NAN for every NaN result that it expects on the
port, and the ERROR expectations and clears take in bit 4. The patch
adds these runs:

- A NaN row from each cause of Table 40, in a last chunk and across a
  saved chunk. NAN is expected alone after a NaN scale, and with CODE3,
  CHANGE or CUT where the row sets them.
- A NaN result transferred at the edge where a ring clear of NAN is
  applied, which leaves NAN set, and a NaN result held with
  ``res_ready`` at 0 across a clear.
- Each reset alone in mid-traffic, with NAN set and a NaN row in flight,
  and a ring read of ERROR in the first ring cycle after the reset ends,
  repeated until it is acknowledged (Biggar-DPC interface, section 3,
  cases 34 to 41).
- An assertion on every transfer that a result with exponent 0xFF and a
  non-zero fraction is exactly 0x7FC00000.

Two further runs are recorded, and each must fail. B3's bench on B2's
netlist fails at the NAN checks, because bit 4 reads 0 there. B1's bench
on B3's RTL fails exactly at the ERROR reads that follow a NaN result,
because bit 4 then reads 1 and B1's clears (0xF) leave it set.

B3's bench passes all twelve runs on B3's RTL, and B1's bench on B3's
RTL and B3's bench on B2's routed netlists and on its RTL fail exactly
at their expected checks (``make b3-bench``, ``b3-bench-b1``,
``b3-bench-b2``, ``b3-bench-b2-rtl``, each held to its expectation file
in ``tests/cases/b3/bench/``, with bad expectation files that must
fail).

The equivalence proof takes the patched RTL synthesized as its
reference (``equiv``), and its RTL check (``rtl``) compares that netlist
with the patched RTL. The project's own comparison of B3's GDS with
B2's, layer by layer, lists the layers whose shapes differ, which are
the masks that the change costs, and fails where a base layer differs.
It and the start comparison of section 16.1 each have the bad case of a
B2 copy with one cell moved, which must fail.

The comparison found every cell below the top and every instance of a
base cell equal to B2's, and shapes changed on 13 layers, M1 to M7 and
V1 to V6.

16.6 Targets
------------

Table 43 gives B3's targets, from B2's limits of the top and the plan.

====================  ======================================================================
Target                B3
====================  ======================================================================
Setup                 no negative slack in ``func`` and ``shift`` at SS with 33 ps of
                      uncertainty, at the top and flat across the top with its tiles
Hold                  no negative slack in ``func`` and ``shift`` at SS and FF with 10 ps of
                      uncertainty, at the top and flat across the top with its tiles
Maximum transition    90 ps at SS, with every tapped net of Table 42 given beside its B2
                      figure
Clock transition      at most 80 ps at SS, on B2's unchanged trees
Hold buffers          at most 8% of the top's cell area
SLVT                  at most 35% of the top's cells
Static drop           at most 2.1% per rail at the top
Layout change         metal only: every cell of B2's routed top in its place, no base layer
                      different from B2's, and M8, V8 and M9 unchanged
Start                 the rebuilt B2 top's views equal to release 1.5's committed manifests
Function              the routed netlist equal to B3's patched RTL synthesized (``equiv``),
                      and that reference equal to the patched RTL (``rtl``)
Throughput            192, 384 and 768 MACs a cycle in MXINT8, MXINT4 and MXINT2
Latency               at most 10 edges (section 5.3)
Earlier revisions     A0, B0, C0, B1 and B2 equal byte for byte to release 1.5's manifests,
                      and their tiles to release 1.4's
====================  ======================================================================

The closure note, section 9, gives the measured figures.