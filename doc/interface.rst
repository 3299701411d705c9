..
   ======================================================================
   interface.rst    Biggar-DPC ports, registers and ordering
   ======================================================================

#######################
Biggar-DPC interface
#######################

1 Cluster ports
===============

Every data interface of ``dpc`` is valid/ready. A transfer happens at a
rising edge of ``clk`` where valid and ready are both 1. ``a_valid`` and
``b_valid`` may fall, and their data change, before the transfer. Once
``res_valid`` is 1, it, ``res_data`` and ``res_tag`` hold until the
transfer, except at a core reset. Every port is registered next to its
pin. Every ready is a register output, gated by the synchronized core
reset so that it falls at the assertion of ``rst_n``.

Table 1 lists the ports of ``dpc``.

======================  =====  =====  ===================================================
Port                    Dir    Width  Function
======================  =====  =====  ===================================================
``clk``                 in     1      core clock, 1.111 ns
``rst_n``               in     1      core reset, active low, asynchronous assertion
``ring_clk``            in     1      ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``          in     1      ring reset, active low, asynchronous assertion
``a_valid``             in     1      A beat offered
``a_data``              in     64     A elements, element i at bits [n*i+n-1 : n*i]
``a_scale``             in     8      E8M0 scale of the beat's block
``a_format``            in     2      format code of the beat
``a_ready``             out    1      A beat accepted where ``a_valid`` is 1
``b_valid``             in     1      B word offered
``b_data``              in     64     B elements, or four scale bytes in [31:0]
``b_addr``              in     13     {tile[2:0], target[1:0], word[7:0]}
``b_ready``             out    1      B word accepted where ``b_valid`` is 1
``res_valid``           out    1      result offered
``res_data``            out    32     FP32 result
``res_tag``             out    12     {tile[2:0], column[1:0], row[6:0]}
``res_ready``           in     1      result accepted where ``res_valid`` is 1
``ring_in_valid``       in     1      ring packet in
``ring_in_data``        in     48     ring packet in
``ring_id``             in     9      this cluster's stop number, a strap
``ring_out_valid``      out    1      ring packet out
``ring_out_data``       out    48     ring packet out
``scan_en``             in     1      scan shift enable, clock-gate test enable
``test_mode``           in     1      reset synchronizer bypass
``scan_in``             in     38     chain inputs
``scan_out``            out    38     chain outputs
======================  =====  =====  ===================================================

2 Tile ports
============

The spine drives the beat inputs from the broadcast register of the
tile's pair (edge 1 of the pipeline) and the load inputs from the pair's
B-load register, and captures every tile output in a collector entry
(edge 11). Table 2 lists the ports of ``dpc_tile``.

======================  =====  ==========  ================================================
Port                    Dir    Width       Function
======================  =====  ==========  ================================================
``clk``                 in     1           core clock
``rst_n``               in     1           synchronous reset, active low
``beat_valid``          in     1           a beat at edge 1
``beat_data``           in     64          A elements
``beat_scale``          in     8           A scale
``beat_format``         in     2           format code
``beat_word``           in     8           B memory word (beat index within the row)
``beat_block``          in     8           scale memory word (block index within the row)
``beat_row``            in     7           row number within the pass
``beat_first``          in     1           first beat of a row
``beat_last``           in     1           last beat of a row
``beat_cut``            in     1           beat beyond the 256th of its row
``beat_error``          in     1           format code 3 or a format change in the block
``chunk_first``         in     1           1: cleared start, 0: restore the partial sum
``chunk_last``          in     1           1: FP32 result, 0: save the partial sum
``load_valid``          in     1           B load to this tile
``load_target``         in     2           0 to COLUMNS-1: a column's B memory, 3: scales
``load_word``           in     8           memory word
``load_data``           in     64          B elements, or scale bytes in [31:0]
``result_valid``        out    1           a row end of a last chunk, one cycle, edge 10
``result_row``          out    7           row number of the row end
``result_data``         out    32*COLUMNS  FP32 result of column c in [32c+31:32c]
``scan_en``             in     1           scan shift enable
``scan_in``             in     4           chain inputs
``scan_out``            out    4           chain outputs
======================  =====  ==========  ================================================

3 Ordering and collisions
=========================

Requests can meet on a memory, a register, the result port or the ring
stop. Table 3 gives the outcome of every such case, with the section of
the specification that holds the rule. Where the order is free, a
checker must accept any order. Here a is the accepting edge of a row's
first beat and z that of a row's last beat. Cases 28 to 33 hold for
B1, B2 and B3, whose ERROR register has bit 3, OVERFLOW, and cases 34 to
41 only for B3, whose ERROR register also has bit 4, NAN (section 4).

===  ==============================  ====================================================  =============
No.  Case                            Outcome                                               Section
===  ==============================  ====================================================  =============
1    B word offered during a pass    Not accepted. ``b_ready`` is 0 until the sequencer    5.1, 5.5
     (START, PASS or DRAIN)          is back in IDLE, so no memory is written while a
                                     pass reads it.
2    B word and the first A beat     The B word is accepted, because ``b_ready`` is 1 and  5.1
     offered in the same cycle in    ``a_ready`` is 0 in IDLE. ``a_valid`` at that edge
     IDLE                            moves the sequencer to START, and the beat is
                                     accepted in PASS, after the word has been written.
                                     ``a_ready`` and ``b_ready`` are never 1 in the same
                                     cycle.
3    A beat offered while accepted   Held. ``a_ready`` is 0 in START until every accepted  5.1, 5.3, 5.5
     B words are still being         word has been written at its edge 4, so the first
     written                         beat reads the memories at its edge 2 after the last
                                     write.
4    A beat offered before the last  The pass starts on the memories as they are, and the  5.1
     B word of a load                remaining B words wait for the next IDLE. The order
                                     of loads and beats is the user's.
5    Two B words to the same word    Written in the order of acceptance, each at its edge  5.5
     of one memory                   4. The later word stays.
6    B word to a target that is not  Accepted, and nothing is written.                     5.5
     present
7    Ring write to SHAPE during a    Applied to SHAPE within two ring cycles of the ring   4.3, 6.2
     pass                            edge that samples the write. The pass in progress
                                     keeps the shape that it took at its start, and the
                                     next pass takes the new one.
8    Ring write applied to SHAPE at  The pass takes the value that SHAPE held before that  4.3
     the edge where a pass starts    edge.
9    ERROR bit set by the hardware   The bit stays set.                                    6.4
     in the cycle that a ring write
     clears it
10   Ring write to STATUS or to an   Acknowledged, with no effect, where the write buffer  6.2, 6.4
     unlisted address                is free, and refused as in case 11 where it is full.
11   Second ring write to the        The second is refused (COMMAND 3) and must be sent    6.2
     cluster while the first is      again. The first is applied, and no write is lost.
     still in the write buffer
12   Ring write while the core is    Refused from the assertion of ``rst_n`` to the        6.2, 7.2
     in reset, or just after it      fourth ring edge after its rise, whatever the length
                                     of the reset, then until the core side of the
                                     handshakes has left reset. A write sampled at the
                                     seventh ring edge after the rise is acknowledged
                                     where the buffer is free, and every acknowledged
                                     write is applied.
13   Ring read while a refresh is    Returns the mirror as it stands at that ring edge.    6.3
     under way                       SHAPE, ERROR and STATUS are always from one core
                                     cycle, and whether the read sees the new refresh is
                                     free.
14   Ring read after an              Returns the old value until the write has been        6.2, 6.3
     acknowledged write to the same  applied and a refresh has carried it to the mirror.
     register                        Which value a read returns in between is free.
15   Ring read from a reset of       Refused.                                              6.3, 7.2
     either domain until the first
     refresh after it
16   Packet to another stop,         Forwarded unchanged on the next ring edge, also       6.1, 7.2
     acknowledge or refusal          while the core is in reset.
17   Results of one column           Leave in row order.                                   5.4
18   Results of different columns    The order is free. The tag identifies each result.    5.4
     or tiles
19   Rows shorter than               One row every 8 x ``COLUMNS`` cycles. The first beat  5.2, 5.4
     8 x ``COLUMNS`` beats in the    of each row's last block is held until an entry is
     last chunk, ``res_ready`` held  free in every tile.
     at 1
20   Row end while the entries of a  Cannot occur. The first beat of a row's last block    5.2
     tile are full (``res_ready``    in the last chunk is held until an entry is free in
     0)                              every tile, and that entry is reserved whatever the
                                     block's format. A block whose first beat is accepted
                                     is never split.
21   Restore read of a row and save  Never on the same edge. A row's first beat is held    5.2, 5.3
     write of an earlier row on one  for a cycle where a = z + 7, because its read at
     partial-sum memory              a + 4 would fall on the write at z + 11.
22   One-row passes back to back in  The next pass starts only after DRAIN has written     5.1
     chunks that are not the first   all saves of the pass before, so its restore reads
                                     the saved word.
23   Core reset alone, in            ``a_ready`` and ``b_ready`` are 0 from the assertion  7.2
     mid-traffic                     of ``rst_n`` until the reset has left the tiles, and
                                     ``res_valid`` is 0. Beats and results in flight are
                                     lost. A B word accepted at the last edge before
                                     the assertion of ``rst_n`` is lost, and earlier
                                     ones are written. SHAPE takes its reset value, ERROR
                                     is cleared and memory contents are kept. The ring
                                     stop forwards packets, refuses writes and reads
                                     from the assertion of ``rst_n`` as in case 12, and
                                     refuses reads until the first refresh after the
                                     reset.
24   Ring write acknowledged but     No effect, as for a write applied just before the     7.2
     not yet applied when ``rst_n``  reset, which clears it. The core reset clears both
     is asserted                     sides of both handshakes, so that the toggles agree
                                     and the write is never applied after the reset. A
                                     write sampled after the assertion is refused (case
                                     12).
25   First cycle after a core reset  The sequencer is in IDLE. A B word is accepted at     5.1, 7.2
                                     the first edge with ``b_ready`` at 1. An A beat
                                     moves the sequencer to START and is accepted no
                                     earlier than the edge after START ends.
26   Ring reset alone, in            The ring stop ignores ``ring_in_valid``, and the      7.2
     mid-traffic                     packets in its registers are lost. The write buffer
                                     is emptied, so a write acknowledged but not yet
                                     applied may be applied or lost, and the mirror
                                     becomes invalid. SHAPE and ERROR are kept, a pass in
                                     progress goes on, and the core ports are not
                                     affected.
27   First ring cycle after a ring   A read to this stop is refused until the first        6.2, 6.3, 7.2
     reset                           refresh. A write is accepted, because the buffer is
                                     empty, unless the core is in reset. Other packets
                                     are forwarded.
28   Infinite result transferred at  OVERFLOW stays set. The set wins over the clear, as   6.4, 14.2
     the edge where a ring write     for every ERROR bit (case 9).
     that clears OVERFLOW is
     applied
29   Infinite result held on the     OVERFLOW is set at the edge where ``res_ready`` is 1  14.2
     results port with               and the result is transferred, and not before. A
     ``res_ready`` at 0              clear applied while the result waits leaves the bit
                                     at 0 until that edge.
30   Core reset alone while          OVERFLOW is cleared with the rest of ERROR. An        7.2, 14.2
     OVERFLOW is set                 infinite result waiting on the port is lost without
                                     setting it, because ``res_valid`` falls at the
                                     assertion of ``rst_n``.
31   Ring reset alone while          OVERFLOW is kept with the rest of ERROR, and a pass   7.2, 14.2
     OVERFLOW is set                 in progress can still set it.
32   Read of ERROR in the first      Refused until the first refresh after the reset, as   6.3, 7.2, 14.2
     ring cycle after a core reset   in case 15. The first acknowledged read returns
                                     OVERFLOW at 0, unless an infinite result has been
                                     transferred since the reset ended.
33   Read of ERROR in the first      Refused until the first refresh after the reset, as   6.3, 7.2, 14.2
     ring cycle after a ring reset   in case 27. The first acknowledged read returns
                                     OVERFLOW as the core domain kept it: 1 where it was
                                     set before the reset and not cleared since, or set
                                     by a transfer after it.
34   NaN result transferred at the   NAN stays set. The set wins over the clear, as for    6.4, 16.2
     edge where a ring write that    every ERROR bit (case 9).
     clears NAN is applied
35   NaN result held on the results  NAN is set at the edge where ``res_ready`` is 1 and   16.2
     port with ``res_ready`` at 0    the result is transferred, and not before. A clear
                                     applied while the result waits leaves the bit at 0
                                     until that edge.
36   Core reset alone while NAN is   NAN is cleared with the rest of ERROR. A NaN result   7.2, 16.2
     set, or while a NaN row is in   waiting on the port, in the collector or in a tile
     flight                          is lost without setting it, because ``res_valid``
                                     falls at the assertion of ``rst_n``. A NaN flag
                                     already saved in a partial-sum memory is kept, and
                                     sets NAN when a later pass restores it and its
                                     result is transferred.
37   Ring reset alone while NAN is   NAN is kept with the rest of ERROR, and a pass in     7.2, 16.2
     set                             progress can still set it.
38   Read of ERROR in the first      Refused until the first refresh after the reset, as   6.3, 7.2, 16.2
     ring cycle after a core reset   in case 15. The first acknowledged read returns NAN
                                     at 0, unless a NaN result has been transferred since
                                     the reset ended.
39   Read of ERROR in the first      Refused until the first refresh after the reset, as   6.3, 7.2, 16.2
     ring cycle after a ring reset   in case 27. The first acknowledged read returns NAN
                                     as the core domain kept it: 1 where it was set
                                     before the reset and not cleared since, or set by a
                                     transfer after it.
40   Read of ERROR after a row that  CODE3, CHANGE or CUT can read 1 while NAN reads 0.    4.1, 4.2, 16.2
     sets CODE3, CHANGE or CUT,      Those bits are set from the faulty beat, and NAN
     before the row's result is      only by the transfer of the row's NaN result. In a
     transferred                     chunk that is not the last, the row saves its NaN
                                     flag, and NAN is set by the result of its last
                                     chunk.
41   Ring read while a NaN result    Returns the mirror as it stands at that ring edge.    6.3, 16.2
     is transferred                  NAN reads 1 once a refresh that began after the
                                     transfer has reached the ring stop, and whether a
                                     read before that returns 0 or 1 is free. Bits 0 to 4
                                     are always from one core cycle, as in case 13.
===  ==============================  ====================================================  =============

In a chunk that is neither the first nor the last, the rule of case 21
slows short rows offered back to back. Rows of 1 beat then take one row
every 2 cycles, rows of 2 beats 4 rows every 9 cycles, rows of 3 beats 3
rows every 10 cycles and rows of 6 beats 2 rows every 13 cycles. Rows
that all have one other length run at one beat a cycle.

4 Registers
===========

The registers are read and written over the ring, and the
specification, section 6.4, gives their addresses. ERROR (address 1)
holds the cluster's error flags. Each bit is set by the hardware and
cleared by a ring write with a 1 in that bit, and a 0 leaves a bit as
it is. Table 4 gives the bits of ERROR. B2's ports and registers are
B1's, and B3's are B1's with bit 4 of ERROR added, so every row that
holds for B1 holds for B2 and B3 as well.

=====  ========  ======  =====  =========  ==============================================
Bits   Name      Access  Reset  Revisions  Set when
=====  ========  ======  =====  =========  ==============================================
0      CODE3     RW1C    0      all        a block opens with format code 3
                                           (specification, section 4.1)
1      CHANGE    RW1C    0      all        a later beat of a block carries another format
                                           code than the block's first beat (section 4.1)
2      CUT       RW1C    0      all        a row runs past its 256th beat (section 4.2)
3      OVERFLOW  RW1C    0      B1         a result of +infinity or -infinity
                                           (0x7F800000 or 0xFF800000) is transferred on
                                           the results port
4      NAN       RW1C    0      B3         a NaN result (exponent 0xFF and fraction
                                           non-zero, either sign) is transferred on the
                                           results port
31:5   --        RO      0      all        never
=====  ========  ======  =====  =========  ==============================================

OVERFLOW is set at the rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both 1 and ``res_data`` holds either infinity, and it
reads 1 from that edge on. A result that waits on the port with
``res_ready`` at 0 does not set it. NaN (0x7FC00000) and finite results
never set it, and neither does a partial-sum save, which never reaches
the port. The drain gives an infinity only where a row's rounded sum is
beyond the FP32 range (specification, section 3.7). In A0, B0 and C0
bit 3 reads 0, and a write of it has no effect.

OVERFLOW follows the rules of the other ERROR bits (specification,
sections 6.4 and 7.2). A set and a clear in one cycle leave it set. A
core reset clears it, and a ring reset alone keeps it. The ring reads it
through the mirror, so a change of the bit, a set or a clear, shows in a
ring read only once a refresh that began after the change has reached
the ring stop. A read that the stop samples more than five ring cycles
after the change returns the new value (specification, section 6.3).
Whether a read before that returns the old or the new value is free.

NAN is set at the rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both 1 and ``res_data`` holds a NaN: an exponent field
``res_data[30:23]`` of 0xFF and a fraction ``res_data[22:0]`` that is not
zero, with either sign. A result that waits on the port with
``res_ready`` at 0 does not set it. The cluster gives NaN only as
0x7FC00000 (specification, section 3.7), and a testbench must treat any
other NaN pattern on the port as an error. Infinities and finite results
never set NAN, and neither does a partial-sum save, which never reaches
the port, even where it carries a NaN flag.

A row gives NaN where one of its beats carries an A or B scale of 0xFF
(specification, section 2.3), and where it sets CODE3, CHANGE or CUT
(sections 4.1 and 4.2). A NaN scale sets no other ERROR bit, so NAN is
the only flag that it raises. A row that sets CODE3, CHANGE or CUT sets
NAN as well when its result is transferred, which comes later than the
beat that set the other bit (case 40). In a chunk that is not the last,
the NaN flag is saved with the row's partial sum, and NAN is set when
the result of the row's last chunk is transferred.

NAN follows the rules of the other ERROR bits, as OVERFLOW does. A set
and a clear in one cycle leave it set. A core reset clears it, and a
ring reset alone keeps it. The ring reads it through the mirror in the
same refresh as bits 0 to 3, so one read returns all five bits from one
core cycle, and a set or a clear of NAN shows in a read only once a
refresh that began after it has reached the ring stop. In B3 bits 31:5
read 0. In every earlier revision bit 4 reads 0 as well, so bits 31:4
read 0 there, and a write of bit 4 has no effect.
