..
   ======================================================================
   closure.rst    closure note of revisions A0 and B0
   ======================================================================

##############################
Closure note, A0 and B0
##############################

1 Verdicts
==========

Both revisions of the cluster are signed off at both levels. Table 1
gives the verdict of each sign-off configuration in the release run,
``make signoff`` from a fresh clone of commit dccdfef with an empty
build folder, followed by ``signoff run --release`` on each
configuration.

==============  ==============  ==============  ==============
Revision        Level           Verdict         Runs
==============  ==============  ==============  ==============
A0              ``dpc_tile``    SIGNOFF PASS    34, 38
A0              ``dpc``         SIGNOFF PASS    35, 39
B0              ``dpc_tile``    SIGNOFF PASS    36, 40
B0              ``dpc``         SIGNOFF PASS    37, 41
==============  ==============  ==============  ==============

B0 is an ECO on A0's routed tile and top for 10 ps of hold uncertainty
and 90 ps of maximum transition (specification, section 12). Its RTL,
floorplan, pins, memory placement, supply grid and clock tree are A0's.
The sign-off command's frozen check held the ports, pins, pin order,
outline, clock tree and logic of each level, and the top's M8 and M9,
and the project's grid comparison found every supply shape of both
levels unchanged.

2 Accumulator loop
==================

The accumulator closes two register loops in each column: the
carry-save sum and carry, and the block exponent. Table 2 gives their
worst setup slack at SS in the functional mode, by the project's routed
check of the tile and its flat timing of the top with its tiles.

==========  ===============  ===============  ===============
Loop        A0, tile         B0, tile         B0, flat top
==========  ===============  ===============  ===============
carry-save  +255.4 ps        +255.4 ps        +240.9 ps
exponent    +235.6 ps        +235.6 ps        +220.4 ps
==========  ===============  ===============  ===============

The worst carry-save path runs from ``carry_high[47]`` to ``sum[2]`` of
column 1.

3 Hold and slew
===============

Table 3 gives hold and slew of each level before the ECO, on A0's
layout judged by B0's rules, and after it, on B0's layout. Before, the
figures are the router's timer on A0's sign-off parasitics with the B0
constraints. After, they are the sign-off command's. Hold slack counts
the 10 ps uncertainty, so a failing endpoint is one under 0 ps.

==========  =================================  ===============  ===============
Level       Figure                             Before the ECO   After the ECO
==========  =================================  ===============  ===============
dpc_tile    worst hold slack at FF             +3.6 ps          +9.95 ps
dpc_tile    worst hold slack at SS             +21.4 ps         +35.8 ps
dpc_tile    hold endpoints under 0 ps          0                0
dpc_tile    worst transition                   87.6 ps          84.0 ps
dpc_tile    pins over 90 ps                    0                0
dpc         worst hold slack at FF             +6.3 ps          +10.4 ps
dpc         worst hold slack at SS             +25.4 ps         +37.1 ps
dpc         hold endpoints under 0 ps          0                0
dpc         worst transition                   90.5 ps          84.2 ps
dpc         pins over 90 ps                    1                0
==========  =================================  ===============  ===============

The tile's ECO resized one cell for slew. No endpoint missed hold, but
the hold repair padded 240 endpoints whose slack it took as too narrow
for coupling and variation, with 158 buffers and 43 resized cells. The
top's ECO repaired 3 nets for slew (3 cells resized, 2 buffers added)
and 7 endpoints for hold (3 buffers, 2 resized). Every port's net was
left as A0 routed it, so that no new wire enters the band where the top
routes into the tile's pins.

4 ECO budget
============

Table 4 gives B0's budget figures against their limits, by the
project's routed checks of B0 against A0's instances, fill and taps
aside.

==================================  ==============  ==============  ==============
Figure                              Limit           ``dpc_tile``    ``dpc``
==================================  ==============  ==============  ==============
Instances touched                   at most 4%      202 of 27,927,  10 of 17,275,
                                                    0.72%           0.06%
Hold buffers, share of cell area    at most 8%      1.03%           2.66%
SLVT cells, share of cells          at most 35%     0.79%           1.40%
Setup at SS                         not negative    +171.8 ps       +148.2 ps
==================================  ==============  ==============  ==============

The touched instances are 158 added and 44 resized in the tile, and 5
added and 5 resized at the top. No cell was moved or removed.

5 Equivalence
=============

The sign-off command proved each B0 netlist equal to its synthesized
netlist (``equiv``) and matched it with the frozen RTL (``rtl``), at
both levels, with the scan enable held at 0.

6 What failed or went unchecked
===============================

- In the release run, the own checks of B0 stopped at the scan shift,
  which found no chain file in B0's folders. It now reads A0's chain
  files, which the ECO keeps (commit 7fdcd7d), and the B0 scan shift and
  four-state reset were run again in the same clone.
- The first ECO round put hold buffers on eight input ports' nets of
  the tile, and the top's routing then failed against the B0 tile's
  abstract (51 markers). The ports' nets are now held (run record
  "A0 closure and B0 ECO rounds").
- The router's own extraction reads five pins of the B0 top over 90 ps
  (worst 97.0 ps), where the sign-off command's reads none. Only the
  command's extraction is judged.
- The project's checks have no bad case for the count of removed
  instances, for leaving buffers on clock nets out of the hold share,
  or for the flat timing of B0 apart from A0's.
- Every timing, power and drop figure rests on the memories' typical
  views and is an estimate.
