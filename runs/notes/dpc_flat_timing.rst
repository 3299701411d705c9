..
   ======================================================================
   dpc_flat_timing.rst    flat timing of the top with the routed tiles
   ======================================================================

#############################
Flat timing across the tiles
#############################

1 Check
=======

The sign-off times the top with the tiles as their timing views, so it
sees neither the tiles' registers beside the spine's nor a view that
has drifted from its layout. ``make check-top-flat`` therefore links the
routed top's netlist with the routed tile's netlist, reads the top's
parasitics and the tile's at each of the eight copies, and times each
mode at SS and FF. It fails on any of these:

- a cell with connected pins and no timing model (fill and taps have
  none and are left out);
- a driver with a load and no parasitics, or with parasitics in part;
- negative setup or hold slack in the mode at SS or FF;
- spine registers at tile ports whose mean clock arrival lies more than
  30 ps from the registers of any tile (the clock skew of the tile port
  budgets in the specification, section 11.3);
- a clock pin over 80 ps at SS.

It takes 20 s a mode on four threads for the 18,000 cells of the top
and 8 x 86,000 of the tiles. ``make check-top-flat-case`` runs it on the
functional constraints with ``clk`` cut to 700 ps, where it must fail.

2 Results
=========

Table 1 gives the last run, on the routed top of run 5 of the record
"Top clock tree and the tiles' latency".

=========================  ==========  ==========  =============================================
Item                       func        shift       Worst path (func)
=========================  ==========  ==========  =============================================
Setup SS                   +138.5 ps   -275.6 ps   inside a tile, product stage
Hold SS                    +39.7 ps    -59.1 ps    ``res_ready`` into the result register
Setup FF                   +322.9 ps   -154.1 ps   ``res_ready`` into the result register
Hold FF                    +13.2 ps    -38.6 ps    inside a tile, drain to a scan input
Clock at tile ports, SS    -1.5 ps     -1.5 ps     spine registers against ``u_tile_5``
Clock at tile ports, FF    -8.6 ps     -8.6 ps     spine registers against ``u_tile_1``
Clock pin transition       48.5 ps     48.5 ps     a collector entry
=========================  ==========  ==========  =============================================

The functional mode passes. In the shift mode the misses all start at
``rst_n``::

   miss  shift SS setup   WNS -275.6 ps, TNS -543.3 ps, spine, rst_n to a_ready
   miss  shift SS hold    WNS -59.1 ps, TNS -302.5 ps, spine, rst_n to
                          u_core_reset_sync.first_stage$_DFF_PN0_/RESETN

The shift constraints time ``rst_n`` as a clocked input, 5 ns after the
edge, where the functional ones bound it as an asynchronous pin. With
``test_mode`` at 1 the bypass gate takes ``rst_n`` straight to the gate
of ``a_ready``, so that port-to-port path has nothing of the period
left, and the reset synchronizers' clear gets a removal check against
an input with a minimum delay of 0. Neither can be met in the layout.
The sign-off's own timing finds the same misses (run record "Top
sign-off runs"), and they stay listed until the shift constraints bound
the resets as the functional ones do.

The clock case failed as it must::

   miss  func SS setup    WNS -272.5 ps, TNS -1450947.2 ps, tile, ...
   case clock_cut: fails on func SS setup as it must

3 Faults found on the way
=========================

The first make run linked the memories inside the tiles as empty boxes,
because the list of the memories' Liberty was taken before the tile's
settings had been read, and was empty. The memories' paths were then
not timed at all, and the only sign was 796 drivers with parasitics in
part. The list is now expanded when the rule runs, and the check fails
on any connected cell without a timing model.

The first count of drivers without parasitics took 592 outputs that
drive nothing (a full adder's unused carry, a memory's unused read bit)
for gaps. Those are now left out, and only drivers with a load count.

4 Flat against the views
========================

The hold slack inside the tiles at FF reads 13.2 ps flat, beside 11.1 ps
in the tile's own run and the 10 ps margin of its repair. The flat
reference of the port budgets is the mean arrival over all registers,
tiles included, which lies within 2 ps of the spine's own at SS, so the
port paths read alike in both. In run 2 of the clock record, with the
spine registers 33 ps after the tiles', the hold of ``a_valid`` into its
port register read -7.1 ps flat at SS while the top's own timing passed.
