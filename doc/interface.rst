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
rising edge of ``clk`` where valid and ready are both 1. Every port is
registered next to its pin, and every ready is a register output.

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

The spine drives every tile input from the broadcast register of the
tile's pair (edge 1 of the pipeline), and captures every tile output in
a collector entry (edge 11). Table 2 lists the ports of ``dpc_tile``.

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
``result_valid``        out    1           a row end, one cycle
``result_row``          out    7           row number of the row end
``result_data``         out    32*COLUMNS  FP32 result of column c in [32c+31:32c]
``scan_en``             in     1           scan shift enable
``test_mode``           in     1           test mode
``scan_in``             in     4           chain inputs
``scan_out``            out    4           chain outputs
======================  =====  ==========  ================================================
