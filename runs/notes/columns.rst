..
   ======================================================================
   columns.rst    choice of COLUMNS from the first cell counts
   ======================================================================

###########################
Column count from synthesis
###########################

1 Runs
======

The tile and the spine were synthesized at the SS corner at COLUMNS 1, 2
and 3, from the first complete RTL (commits dadd9e3 and bbb2a0a), with
every register kept. The tile was mapped to RVT, LVT and SLVT cells with
a 1,111 ps clock and the memories' typical views. The spine was mapped
to RVT cells with the eight tiles as black boxes. Buffers and scan are
not yet in these counts.

Table 1 gives the counts and the cluster total (eight tiles and the
spine).

=========  ===========  ===========  =================  ===============
COLUMNS    Tile cells   Spine cells  Cluster cells      Memories
=========  ===========  ===========  =================  ===============
1          5,748        6,028        52,012             24
2          11,198       7,775        97,359             40
3          16,609       9,596        142,468            56
=========  ===========  ===========  =================  ===============

2 Decision
==========

The requirement sets COLUMNS to the value that brings the cluster
nearest 204,000 cells. COLUMNS = 3 gives 142,468, the nearest of the
three, so COLUMNS is set to 3. No logic is added to reach the estimate.

The tile is smaller than its estimate of 24,000 cells because the
product stage compresses all 64 partial-product rows of a column in one
tree, and the loop, exponent stage and drain are narrow. The spine is
smaller than its 12,000 because the collector holds only two entries a
tile and the ring stop is one buffer and a mirror.

At COLUMNS = 3 the throughput is 192, 384 and 768 multiply-accumulates a
cycle in MXINT8, MXINT4 and MXINT2, above the specification's 128, 256
and 512. A row end gives 24 results, so rows shorter than 24 beats are
throttled to one every 24 cycles. The tile holds seven memories and the
cluster 56.

3 Not checked
=============

The counts are synthesis counts without placement buffers, clock tree
or scan. The tile outline at COLUMNS = 3 was checked at the floorplan
only (98.6 x 82.8 um die from the first synthesized area).
