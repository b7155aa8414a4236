.. ===========================================================================
.. s07_spare_cells.rst : spare cells on the frozen level, closed again
.. ===========================================================================

===============================================
Runs S7 and E4: Spare Cells on the Frozen Level
===============================================

1. Purpose
==========

Release 1.3 lifts the layout freeze of the eight-slot frozen level once, to
place the spare cells of the specification's section 12.2, and closes the
level again with them (run S7). The kit-update ECO is then made again, by
the same script, on the new frozen database (run E4). The RTL and the
synthesis netlist did not change (SHA-256 b8d008c5... as in releases 1.1
and 1.2). Both levels were built in the working build folder with ``make
final eco`` and signed off with ``--record``, not from a clean checkout.

2. Placement and the clock tree
===============================

``flow/spares.tcl`` places 48 clusters of 14 RVT cells after global
placement, on a grid of 18.8 x 21.6 um (14 x 6 points, less those in macros,
their halos and the channels), each on one stretch of row 0.14 to 3.35 um
from its grid point, fixed, before the scan chains are stitched. The
clusters are 28 in the band below the macros, 16 beside the keys and state
column and 4 beside the port map.

The first closure reached 60.2% utilization, over the 60% ceiling. The 96
spare flip-flops stood alone on the ungated clock, and the tree builder gave
them about 90 lightly loaded buffers, which widened the clock spread at FF
by 13 ps and added about 1,400 hold buffers:

.. table:: Effect of the spare flip-flops on the clock tree

   ================================  ===========  ============  ============
   Quantity                          Release 1.2  Spares, tree  Spares,
                                                  builder       joined
   ================================  ===========  ============  ============
   Clock tree buffers                833          934           921
   Hold buffers                      9,378        10,786        9,734
   Utilization, routed               59.6%        60.2%         59.7%
   ================================  ===========  ============  ============

In the fix, a spare flip-flop within 30 um of a register on the ungated
clock leaves the clock while the tree is built and then joins that
register's leaf buffer (82 of the 96). The other 14 stay with the tree
builder. Joining all 96 to the nearest leaf put 18 spares on one leaf over
123 um of wire, and the clock check failed with 81.7 ps of skew at SS.

3. Results
==========

.. code-block:: text

   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of frozen: pass

.. table:: Frozen level before and after the spare cells

   ================================  ================  ================
   Quantity                          Release 1.2 (S6)  Release 1.3 (S7)
   ================================  ================  ================
   Setup slack, SS/TT/FF             +55.0, +221.4,    +54.5, +245.0,
                                     +302.3 ps         +314.8 ps
   Hold slack, SS/TT/FF              +26.5, +18.3,     +29.5, +16.1,
                                     +6.1 ps           +4.3 ps
   Power, workload at TT             85.9 mW           86.3 mW
   IR drop                           0.68%             0.68%
   Standard cells, routed            64,802            65,175
   Utilization, routed               59.6%             59.7%
   Scan chain length                 594 or 595        598 or 599
   ================================  ================  ================

The worst hold slack at FF, +4.3 ps, is into an SRAM address pin, whose
timing view is typical only, so it is an estimate. The spare report gives
48 clusters, every cell of each, all RVT, no banned class, every logic input
and flip-flop data input tied, and the rows within 19.5 um of a cluster
outside the channels (85.2 um with them). Every own check passed, the spare
report included.

The ECO of run E4 found no banned instance and no failing path at the new
capacitance (setup at SS +37.6 ps, hold at FF +5.4 ps before repair), so it
changed no cell, as in releases 1.1 and 1.2, and its frozen check and change
goal stay open as tool rows.

4. Not done
===========

Neither run was repeated from a clean checkout, and ``signoff run
--release`` was not run on either level.
