.. ===========================================================================
.. w08_four_slot_repairs.rst : the four-slot level laid out with the repairs
.. ===========================================================================

=====================================================
Run W8: the Four-Slot Level Laid Out with the Repairs
=====================================================

The four-slot level is now built from a copy of the RTL and testbench with
the repairs' patch applied (``make w4-source``), since the released RTL stays
A0's. The copy was synthesized and laid out by ``make LEVEL=sctp_demux_w4
final`` with the level's released settings, in the working build folder at
commit 1482945. The run went to the final layout and was not signed off. Its
figures decided that the level routes over the project's 60% ceiling like
the other repaired levels, and the release run W9 then laid it out again
with the patch after its review.

.. table:: The four-slot level before and after the repairs

   ==================================  ==================  ==================
   Figure                              Run W7 (released)   Run W8
   ==================================  ==================  ==================
   Standard cells at synthesis         7,274 um2           7,705 um2
   Starting utilization                51.6%               53.0%
   Utilization, routed                 59.6%               61.8%
   Setup at SS (W7 sign-off, W8 flow)  +66.1 ps            +45.0 ps
   Hold at FF (W7 sign-off, W8 flow)   +6.4 ps             +5.4 ps
   ==================================  ==================  ==================

The layout routed with no violation. Its port hold margins at FF from the
views were 9.3, 8.7 and 54.9 ps (AXI4-Lite inputs, stream inputs, outputs),
against 10.3, 13.2 and 56.0 ps released.
