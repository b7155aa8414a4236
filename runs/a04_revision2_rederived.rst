.. ===========================================================================
.. a04_revision2_rederived.rst : revision 2's patch on the repaired layout
.. ===========================================================================

========================================================
Run A8: Revision 2's Patch on the Repaired Frozen Layout
========================================================

1. Cause
========

The repairs moved into the frozen level's RTL, so the frozen level was laid
out again and the kit-update ECO made again on it. Revision 2 is a
metal-only patch on that ECO's database, and ``make a1-patch`` writes it from
the database's netlist. The new synthesis builds the register block and the
rewriter differently, and the patch script of release 1.3 stopped on it:

.. code-block:: text

   revision2_patch: no net is proved to compute select_id
   revision2_patch: u_core_regs.bus_read_data[0]$_DFFE_PP_/D is driven by INVx1_ASAP7_75t_R _069472_, expected AO21x

The identifier's select no longer has a net of its own, and read data bit 0
and the active entry's discard and unmatched bits are loaded through an
OA332 and an inverter in place of the AO21 and AO32 multiplexers that the
script expected.

2. Fix
======

``eco/revision2_patch.py`` no longer depends on those structures. It finds
each register group's load enable by simulation: among the nets of the data
pin's fan-in, the net that loads in the fewest vectors while every member
of the group holds whenever it is low. The identifier and CONTROL selects
are built from the address word registers and the access term. Each step
was placed and routed by ``make a1`` and timed at SS on the extracted
layout, and each failure named the next cause:

.. table:: Worst setup slack at SS after the metal-only stage

   ====  =============================================  ============  ================================
   Try   Patch                                          Slack         Worst endpoint
   ====  =============================================  ============  ================================
   1     Release 1.3's gates on the late read data      -87.9 ps      ``bus_read_data[1]``
   2     New terms joined to the hold term, selects     -124.2 ps     ``bus_read_data[1]``, eight
         built in eight spare levels                                  spare levels from ``pm_done``
   3     Bit 1 as one OAI21 after the access term       -102.4 ps     ``bus_read_data[0]``, the late
                                                                      load enable through five spares
   4     Bit 0 as a NOR2 in the data inverter's place   -86.9 ps      ``bus_read_data[0]``, the OA332
                                                                      driving a spare 26 um away
   5     The nearest NOR2 kept for that gate            -18.4 ps      ``bus_read_data[0]``
   6     The select joins the OA332's hold term         +2.0 ps       ``bus_read_data[2]``, the word
                                                                      registers loaded by six gates
   7     One gate each on the word registers            +28.5 ps      ``scan_en`` to a clock gate
   ====  =============================================  ============  ================================

The final patch has 87 connections on 32 spares. The first equivalence run
after it was inconclusive, because ``eco/revision2_registers.txt`` still
named the spare flip-flop of release 1.3 (``spare_45_flop_0``) where the new
patch used ``spare_45_flop_1``. The map was corrected, and the script now
stops when the two disagree. The routed netlist was then proved equal to
revision 2's RTL:

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0)
   eqcheck.sh: build/a1/final/sctp_demux.v is equal to the RTL

3. Unchecked
============

These tries ran in the working build folder. The release run's sign-off of
revision 2 is run A9 (record S14).
