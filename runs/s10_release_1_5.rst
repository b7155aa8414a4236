.. ===========================================================================
.. s10_release_1_5.rst : sign-off of release 1.5 from a clean checkout
.. ===========================================================================

=====================================================
Runs S10, E7, A6, W7, F6 and B3: Release 1.5 Sign-off
=====================================================

1. Build
========

Commit 78477f4 was cloned into a folder of its own, with an empty build
folder and the locked limits beside it, and ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the seven configurations from their
sources and signed each off, one at a time, followed by each level's own
checks. It took 137.5 minutes:

.. code-block:: text

   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sctp_demux_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sctp_demux_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_w4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sctp_demux_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL sctp_demux_b0 (not signed off): 28 passed; failed: crossings; ...
   SIGNOFF FAIL sctp_demux_b0_f12 (not signed off): 28 passed; failed: crossings; ...
   own checks of frozen: pass    (eco, a1, w4, f12 and b0: pass)

The five released levels rebuilt byte for byte:

.. table:: Final DEFs and synthesis netlists of release 1.5

   ====================  ==========================  ==================
   Level                 File                        SHA-256, first 16
   ====================  ==========================  ==================
   ``sctp_demux``        final DEF                   f7539132fa836eeb
   ``sctp_demux_eco``    final DEF                   f7539132fa836eeb
   ``sctp_demux_a1``     final DEF                   7db5a84e62ea76d8
   ``sctp_demux_w4``     final DEF                   97fced97d6a746df
   ``sctp_demux_f12``    closing ECO's DEF           606aa36bd80c417b
   ``sctp_demux``        synthesis netlist           b8d008c5817cd0a9
   ``sctp_demux_w4``     synthesis netlist           cb5be7c62d5516d3
   ``sctp_demux_f12``    synthesis netlist           fd9fb984e5a0ba97
   B0, first clean run   closing ECO's DEF           a43256b8d057c5c2
   B0, run B3            closing ECO's DEF           0a5f7579447b595f
   B0                    synthesis netlist           ebe7fb477522e301
   ====================  ==========================  ==================

B0's first clean layout equalled the third layout of run B2 byte for byte,
so the working build's B0 was reproducible from the commit.

2. B0's reset crossing
======================

Both bins failed the same item:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed
         fail reset/rst_n: rst_n reaches u_core_regs.g_counter[0].u_counter_gate.u_icg.ENA, which is no flip-flop, ... and 2268 more

With the units built apart, synthesis built the core reset synchronizer's
scan bypass as ``OA222(~scan_mode | ~rst_n, scan_mode | synced, ~rst_n |
synced)``. The third term is the consensus of the other two and changes no
value, but with ``scan_mode`` held at 0 it still passes ``rst_n`` into the
reset network. The grade's flat synthesis had built it as ``AND2(rst_n,
scan_mode)`` and an OR. Three syntheses were tried on the same copy: the
unit list with the synchronizer kept apart too, the multiplexer written as
AND and OR terms in a copy of the RTL, and ``-no_late_forms``; each built
the same OA222. Commit 22673a3 therefore rebuilds the gate in B0's flow
after the floorplan (``flow/reset_bypass.tcl``):

.. code-block:: text

   reset_bypass: _1847_ of rst_n rebuilt as OA22x2_ASAP7_75t_R from terms A, B, term C left out
   reset_bypass: 1 gates rebuilt

The clone was pulled to 22673a3 and ``make signoff-b0
SIGNOFF_FLAGS=--record`` rebuilt B0 from that point in 36.2 minutes (run
B3). Nothing else of the five levels' inputs changed, and their results
above stand. Commit 88a9798 then listed B0's two open own items, and B0's
own checks ran again.

.. code-block:: text

   PASS  crossings    4 of 4 items passed
   SIGNOFF PASS sctp_demux_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_b0_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   open  b0 check-dropin DROPIN_DEF=build/b0/closing/sctp_demux.def DROPIN_VIEWS=build/b0/views/b0 (listed in signoff/pending, ...)
   open  b0 check-dropin DROPIN_DEF=build/b0/closing/sctp_demux.def DROPIN_VIEWS=build/b0/views/b0_f12 (listed in signoff/pending, ...)
   open  b0 hold-buffers HOLD_DEF=build/b0/closing/sctp_demux.def (listed in signoff/pending, ...)
   own checks of b0: pass

3. B0, run B3
=============

.. table:: B0's sign-off figures in both bins (run B3)

   ==============================  ==================  ==================
   Figure                          1.0 GHz             1.2 GHz
   ==============================  ==================  ==================
   Setup slack, SS/TT/FF           +197.0/+295.2/      +30.0/+128.2/
                                   +341.5 ps           +174.5 ps
   Hold slack, SS/TT/FF            +33.2/+18.5/+7.5    +33.2/+18.5/+7.5
                                   ps                  ps
   Power, workload at TT           87.0 mW             104.2 mW
   Power in the SRAM macros        72.3 mW             86.5 mW
   IR drop, worst rail             0.68% (4.75 mV)     0.81% (5.67 mV)
   Utilization, routed             59.4%               59.4%
   Routed cells                    63,022              63,022
   SLVT share (own)                5.05%               5.05%
   ==============================  ==================  ==================

The drop-in check on the views of either bin (the clock arrivals and hold
margins are the same in both):

.. code-block:: text

   pass  DEF pins                                       824 compared, 0 missing, 0 extra, 0 differ
   pass  abstract pins                                  824 compared, 0 missing, 0 extra, 0 differ
   pass  insertion delay clk ss                         328.5 ps against 323.0 ps, +5.5 ps, limit 10.0 ps
   pass  insertion delay clk tt                         234.3 ps against 226.9 ps, +7.4 ps, limit 10.0 ps
   pass  insertion delay clk ff                         180.9 ps against 173.0 ps, +7.9 ps, limit 10.0 ps
   pass  insertion delay axil_clk ss                    348.2 ps against 343.6 ps, +4.6 ps, limit 10.0 ps
   pass  hold at FF, s_axil_* inputs                    14.3 ps against 10.9 ps
   pass  hold at FF, s_axis_* inputs and m_axis_tready  21.6 ps against 15.6 ps
   pass  hold at FF, every output                       73.8 ps against 57.3 ps
   FAIL  hold at FF from A0's clock, s_axis_* inputs and m_axis_tready 13.7 ps against 15.6 ps (21.6 ps, clock +7.9 ps)
   check_dropin: FAIL, 1 of 19 items missed

The rebuilt gate moved placement and the tree: the core tree came 5.5 ps
after A0's at SS on its own (0.6 ps in run B2's third layout), so the
closing ECO added no delay to it, and at FF it is 7.9 ps late. The item
that judges the stream inputs from A0's clock misses by 1.9 ps and stands
in ``signoff/pending``; the closing ECO only adds delay and cannot make a
late tree earlier.

.. table:: Routed hold buffers by load (run B3)

   ========================  ==============  ==============  ==============
   Load                      A0              Grade (F6)      B0 (B3)
   ========================  ==============  ==============  ==============
   Scan inputs               6,428           1,025           888
   Flip-flop data inputs     2,496           2,529           1,756
   SRAM inputs               1,445           1,673           1,694
   Output ports              0               0               538
   Other cell inputs         620             1,305           2,684
   Total                     10,989          6,532           7,560
   ========================  ==============  ==============  ==============

4. Release runs
===============

``signoff run --release`` ran on each configuration on the build of these
runs (07:00 to 09:20, four of them beside B0's sign-off with a guard that
would have stopped a release run below 6 GB of free memory, which never
acted):

.. code-block:: text

   SIGNOFF PASS sctp_demux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sctp_demux_eco (not signed off): 28 passed; failed: frozen, goals
   SIGNOFF PASS sctp_demux_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sctp_demux_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sctp_demux_f12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sctp_demux_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sctp_demux_b0_f12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO level fails on its two tool rows alone, as in every release since
1.1. ``--record`` wrote B0's rows into ``runs/signoff.csv`` and left the
other levels' rows as they were.

5. Not done
===========

- The release runs of B0 ran on the build of run B3, in the same clone as
  the five levels' make signoff of commit 78477f4, not on a second clean
  clone of 22673a3.
- B0's SRAM-launched endpoints were counted on the third layout of run B2
  (38 within 74 ps at 1.2 GHz, none at 1.0 GHz), not again on run B3's.
- The first frozen release run overlapped B0's first sign-off; its figures
  equal the level's own sign-off.
