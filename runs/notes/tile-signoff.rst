..
   ======================================================================
   tile-signoff.rst    sign-off runs of the routed tile
   ======================================================================

#######################
Tile sign-off runs
#######################

1 Runs
======

The routed tile was held to its sign-off configuration four times, each
on a copy of the netlist, DEF, GDS and feed points of one flow run, so
that later flow runs could not change the inputs under it. The tile's
own design description was not yet in the tree. Each run therefore read
a description made for it, which names the tile's RTL, the memories, the
tile's unit testbench and the functional constraints. The later runs
also read copies of the RTL and the testbench taken with the netlist,
because the RTL was still being changed. The fourth run differs from the
third only in the tree step's slew setting and in scripts that keep to
OpenROAD's commands, on the same netlist. Each run took 19 to 21 minutes
on four cores, most of it in DRC and mutants.

Table 1 gives the verdict of each check that failed in some run.

================  =============  =============  =============  =============
Check             Run 1          Run 2          Run 3          Run 4
================  =============  =============  =============  =============
parasitics        FAIL (8 nets)  PASS           PASS           PASS
power, ir         ERROR          FAIL, ERROR    PASS           PASS
electrical        FAIL (19)      FAIL (3)       PASS           PASS
rtl               FAIL           PASS           PASS           PASS
structure         FAIL           FAIL           FAIL           FAIL
bench             FAIL           FAIL           PASS           PASS
design, mutants   FAIL, ERROR    PASS           PASS           PASS
record            ERROR          ERROR          ERROR          ERROR
================  =============  =============  =============  =============

2 Faults and fixes
==================

**Parasitics, power and drop.** The extracted parasitics missed eight
nets, all at the scan-out buffers, and the power run stopped::

   fail SS: 8 of 25059 loaded nets have no or partial parasitics
   (unrouted or open?): scan_out[0], scan_out[2], scan_out[3], _00018_ ...
   error run: the parasitics do not fit the layout (instance
   scan_out\[0\]_buffer:Y not found)

The scan stitch named each buffer after its port, brackets included, and
the parasitics file escapes such a name differently from the netlist.
The buffers are now named ``scan_out_N_buffer``.

**Port buffers.** The electrical check wants a buffer at every port that
switches, and 19 inputs met logic directly, most of them the memories'
address pins::

   fail port_buffers: 19 ports meet logic with no buffer or pad between:
   beat_block[0], beat_block[1], beat_block[2], beat_block[3] ...

The tree stage now puts a buffer beside each such port. In the second
run three of them were gone again (``beat_block[2]``, ``beat_block[3]``,
``beat_word[0]``), because setup repair removes buffers that it judges
useless. They are now kept untouched, and the tree, route and finish
stages stop on any port without a buffer of its own.

**Register check.** The first run compared a netlist with RTL that had
changed since its synthesis; 459 registers differed. With the RTL copied
beside the netlist, the check passes.

**Workload period.** The tile's unit testbench runs its clock at 2 ns,
and the power check needs the signed-off 1.111 ns. For the third and
fourth runs alone, the copy of the testbench toggled the clock every
0.5555 ns, so that power and drop could be measured. The testbench in the tree is
unchanged, and power and ir stay open until the tile's workload runs at
1.111 ns.

3 Results
=========

The fourth run passed every check but structure and record. Table 2
gives its main figures, for the netlist of 26,471 cells at COLUMNS = 3.
Power and drop rest on the memories' typical views and the figures of
the specification, so they are estimates.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Setup slack, func, SS / TT / FF     179.4 / 408.2 / 505.1 ps
Hold slack, func, SS / TT / FF      28.7 / 16.5 / 6.7 ps
Clock latency, SS / TT / FF         208.2 / 152.5 / 121.5 ps
Clock skew, port skew               10.1 ps, 5.6 ps
Clock pin transition, TT            32.8 ps (limit 60 ps)
Routing violations, DRC markers     0, 0 (11,899 in rules that stock blocks
                                    break too)
Static drop                         6.09 mV, 0.87% (limit 1%)
Power                               43.5 mW, 38.0 mW of it in the memories
Cell area, utilisation_pct          3,517 um2, 73.7% (memories counted)
Mutants caught, control mutants     90%, 75%
==================================  ===========================================

Hold at FF reads 6.7 ps here against 10.7 ps in the flow's own
extraction, so about 4 ps of the flow's 10 ps margin goes to the
difference between the two extractions.

The drop is fed only at the 187 VDD and 170 VSS points where the top's
M7 straps land on the tile's M6 straps. It leaves 0.9 mV of the tile's
share, so a workload with more activity, or the memories' real power,
could take it over.

4 Open
======

**structure.** ``test_mode`` is a tile port that the tile does not read,
because the tile has no reset synchronizer to bypass. It fails the
structure check until the configuration lists it, for example::

   [[allow]]
   what   = "unread_input"
   names  = ["test_mode"]
   reason = "the tile has no reset synchronizer; the port keeps the tile's interface whole"

**record.** ``runs/signoff.csv`` has no row for the tile. A run with
``--record`` on the tile's own design description writes it.

**Inputs of the runs.** The design description, the copied RTL and the
testbench with the faster clock were made for these runs and are not in
the tree. The verdict stands for the tree only once the tile's own
design description and a workload at 1.111 ns are in it.
