..
   ======================================================================
   integration.rst    notes for the chip team on Biggar-DPC
   ======================================================================

############################
Biggar-DPC integration notes
############################

1 Design
========

Biggar-DPC is the MX block dot-product cluster of a training
accelerator, delivered as one hard block, ``dpc``, in ASAP7 for a 900
MHz core clock. The chip carries 512 clusters on a daisy-chained
register ring. Each cluster holds eight hardened tiles (``dpc_tile``) in
two rows of four and a spine between the rows.

Each tile has three columns (``COLUMNS`` = 3), so the cluster holds 24
output columns and 56 memories, seven a tile. It performs 192, 384 or
768 multiply-accumulates a cycle in MXINT8, MXINT4 and MXINT2, and a row
end gives 24 results. The block's outline is 446.742 x 206.820 um,
derived from the present routed tile of 109.782 x 92.070 um with
channels of 2.538 um between the tiles (specification, section 9.4).
The outline is computed again from the frozen netlist at RTL freeze.

Every data port is valid/ready and registered next to its pin. The A,
B-load and result ports, the clocks, the resets, ``ring_id``, the ring
input and the scan inputs stand on the west end of the spine. The ring
output and the scan outputs stand on the east end, so that clusters
chain from west to east. The block routes signals on M1 to M7 and
carries its power mesh on M8 and M9. The chip routes nothing across it.

2 Views and status
==================

The tile is routed to GDS, and its views are written. The top is placed
on the routed tile's views, and its clock tree and routing are in
progress. The block is not signed off. Table 1 gives the state of each
step.

==============================  ==========================  =========================================
Step                            Tile                        Top
==============================  ==========================  =========================================
Synthesis, scan, placement      done                        done
Clock tree, routing, fill, GDS  done                        in progress
Views                           written by ``make tile``    not yet written
Sign-off                        four runs, the last failed  not run
                                only structure and record
==============================  ==========================  =========================================

The tile's sign-off runs read a design description made for them, so
their verdict does not yet stand for the tree. The structure check
failed on the tile's unread ``test_mode`` port, which has since been
removed.

Table 2 lists the views of the block. The flow is to write them into
``build/`` once the top is routed, and only the constraints are
committed. The memories have a typical timing view only, and all timing
figures that rest on them are estimates and carry a 10% derate.

=======  ==============================  ============================================  ===============
View     File                            Content                                       Status
=======  ==============================  ============================================  ===============
GDS      ``dpc.gds``                     merged layout of the top and its tiles. The   not yet written
                                         memories ship no layout and stay empty
                                         cells, so chip DRC and LVS take them as
                                         black boxes.
LEF      ``dpc.lef``                     outline, pins, supply pins on M9 and          not yet written
                                         obstructions over M1 to M8
Liberty  ``dpc_ss.lib``,                 timing at SS (0.63 V, 100 C), TT (0.70 V, 25  not yet written
         ``dpc_tt.lib``, ``dpc_ff.lib``  C) and FF (0.77 V, 0 C), each written in a
                                         session of its own, from constraints without
                                         driving cells
Netlist  ``dpc.v``                       routed netlist with the tile as a module of   not yet written
                                         its own, scan chains stitched
SPEF     ``dpc.spef``,                   one extraction for every corner, since the    not yet written
         ``dpc_tile.spef``               kit has one set of RC rules. The tile's file
                                         applies to each of its eight copies.
SDC      ``constraints/dpc.func.sdc``,   functional mode and scan shift mode           committed
         ``constraints/dpc.shift.sdc``
=======  ==============================  ============================================  ===============

The tile's own views are written the same way today: its GDS, its
routed netlist, an abstract with its supply pins on the M6 straps,
Liberty at SS, TT and FF, one SPEF, and the constraints of each corner.
The top reads the abstract and the Liberty.

3 Clocks and resets
===================

Table 3 gives the clock and reset ports. Both clocks come from the chip,
and the block divides neither of them.

==============  ==============================  ====================================================
Port            Function                        Inside the block
==============  ==============================  ====================================================
``clk``         core clock, 1.111 ns (900 MHz)  enters at the west end and runs along the spine on a
                                                balanced trunk with a tap at each tile pair. The
                                                Liberty gives its insertion delay.
``ring_clk``    ring clock, 10 ns,              clocks the ring stop only
                asynchronous to ``clk``
``rst_n``       core reset, active low          asynchronous at the pin, released through a
                                                synchronizer, then distributed to the tiles through
                                                register stages
``ring_rst_n``  ring reset, active low          asynchronous at the pin, released through a
                                                synchronizer
==============  ==============================  ====================================================

Each tile builds its own clock tree behind its ``clk`` pin, with an
insertion delay of 205 ps at SS and 114 ps at FF on the routed tile
(specification, section 11.6). The top's tree is balanced against it,
and the block's insertion delay is known only once that tree is built.

The chip may reset either domain alone. Table 4 gives what each reset
does, as section 7.2 of the specification states it. Section 3 of the
interface gives the first cycle after each reset.

====================  ======================================================================
Reset                 Effect
====================  ======================================================================
``rst_n`` alone       Clears the sequencer, the pipelines, the result collector and the
                      B-load path, and beats, words and results in flight are lost. SHAPE
                      returns to its reset value, ERROR is cleared and memory contents are
                      kept. ``a_ready`` and ``b_ready`` stay 0 until the reset has left the
                      tiles. The ring stop keeps forwarding packets, refuses writes during
                      the reset and refuses reads until the first refresh after it.
``ring_rst_n`` alone  Clears the ring stop. Packets in its registers are lost, its write
                      buffer is emptied and its mirror becomes invalid. SHAPE and ERROR are
                      kept, a pass in progress goes on, and ``ring_in_valid`` is ignored
                      during the reset.
====================  ======================================================================

No port accepts a transfer while the logic behind it is in reset. With
``test_mode`` at 1 the spine's three reset synchronizers (core, port and
ring) are bypassed, and the pins drive the internal resets directly.
``test_mode`` goes no further than those synchronizers, and the tiles
have no such port.

4 Register ring
===============

The block is one stop of the chip's register ring, on ``ring_clk``.
Every packet that enters on ``ring_in_valid`` and ``ring_in_data`` is
registered and leaves on ``ring_out_valid`` and ``ring_out_data`` at the
next ring edge, which adds one ring cycle for each stop. A read or write
whose STOP field equals ``ring_id`` is answered in place with an
acknowledge or a refusal, and every other packet passes unchanged. A
refused write must be sent again. Section 6 of the specification gives
the packet and the registers (SHAPE, ERROR and STATUS).

``ring_id`` is a strap of 9 bits that the chip ties to the cluster's
stop number (0 to 511). It must not change while the ring runs. It is
timed as a static input, bounded to one ring period with no hold check.

5 Scan
======

All flip-flops are on chains except the reset synchronizers' flops and
the first stage of each data synchronizer. Table 5 gives the chain
ports, 38 inputs and 38 outputs, with the lengths of the present
layouts.

========================================  ============================  ============  ====================
Ports                                     Chain                         Shift clock   Length (flops)
========================================  ============================  ============  ====================
``scan_in[4t+k]``, ``scan_out[4t+k]``     chain k of tile t (t 0 to 7,  ``clk``       633, 634, 633 and
                                          k 0 to 3)                                   634 for k 0 to 3
``scan_in[36:32]``, ``scan_out[36:32]``   spine, core domain            ``clk``       588, 588, 589, 588
                                                                                      and 589
``scan_in[37]``, ``scan_out[37]``         spine, ring domain            ``ring_clk``  150
========================================  ============================  ============  ====================

The tile's lengths are those of the flow run of commit b1780c8, and the
spine's those of the top's placement (run record "Top through the
project's flow"). The frozen netlist sets the final lengths.

In ``shift`` mode ``scan_en`` is 1, ``test_mode`` is 1 and both clocks
run at 10 ns. ``scan_en`` also opens every clock gate. The kit's scan
flop has only an inverted output, so each stage inverts, and a chain of
odd length inverts from its input to its output.

6 Power
=======

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the
straps of its M9 mesh, which M8 and M7 join to the tiles' M6 grids. The
block assumes bumps on a 40 um grid over it, half a pitch in from its
corner, ``VDD`` and ``VSS`` in a checkerboard. Its outline holds 11 x 5
sites, 28 for ``VDD`` and 27 for ``VSS``, and its drop analysis is fed
only at those sites. The static drop is held to 2% of the supply from
the bumps to the tile pins and the spine's cells and to 1% inside the
tiles. The chip's own drop above the bumps is not part of these 3%.

The present estimate of the block's power is 363 mW, or 519 mA at
0.70 V and about 18.5 mA a ``VDD`` bump (specification, section 10.3).
It takes each tile at the 43.5 mW of the tile's sign-off run, 38.0 mW
of it in the memories, and the spine at 15 mW. The memories' figures
rest on their typical views, so these are estimates, as is the routed
tile's drop of 0.87% against its 1%. An estimate of the top's drop at this power is 1.8% on ``VDD``
and 2.0% on ``VSS`` against the 2% share, so the block's own drop
analysis, on the routed top, may still change the mesh.

7 Port budgets
==============

Table 6 gives the port budgets of section 11.2 of the specification,
counted from the mean clock arrival at the block's registers. An input
budget is the latest arrival at the pin after the clock edge, and an
output budget is the time that the chip takes after the pin. All minimum
delays are 0, and each port is driven and loaded as a BUFx4 with 10 fF.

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
every clocked port, ``shift`` mode                  in, out    its clock     5 ns
==================================================  =========  ============  =======

``ring_id`` is bounded to one ring period, and ``rst_n`` and
``ring_rst_n`` to one period of the clock that each resets.
``test_mode`` is held by the mode, at 0 in the functional mode and at 1
in the ``shift`` mode.

8 Revision B0
=============

A0 is the first release. B0 is an ECO on A0's routed tile and top for 10
ps of hold uncertainty and 90 ps of maximum transition. It keeps the
RTL, floorplan, pins, memory placement, power grid and clock-tree
topology of A0 and touches at most 4% of each level's instances, so the
GDS changes but the LEF and the bump plan of A0 stay valid for B0. The
Liberty, netlist and SPEF views are delivered again with B0.

The routed tile leaves B0 little to do: 1 net above 90 ps and 4 hold
endpoints under 10 ps, 0.02% of its 29,189 instances (specification,
section 12.2). The top is not routed, so its count is still open. The
ECO scripts of B0 and its sign-off configuration are to be written.
