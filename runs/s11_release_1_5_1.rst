.. ===========================================================================
.. s11_release_1_5_1.rst : release 1.5.1 from a clean checkout
.. ===========================================================================

=============================================
Runs S11, E8, A7, W9, F8, B7: Release 1.5.1
=============================================

1. Build
========

Commit 2b6048d was cloned with an empty build folder and the lock beside it,
and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt and signed off all seven
configurations one after another, with every level's own checks, in
170 minutes. Three CI runs shared the machine for about an hour of it. The
levels without the repairs came out byte for byte as released, and the
repaired levels equal the working build's layouts of the reviewed patch:

.. table:: Final DEFs and synthesis netlists of the clean checkout

   =============================  ====================  =============================
   Level                          SHA-256, first 16     Equal to
   =============================  ====================  =============================
   Frozen, final DEF              f7539132fa836eeb      release 1.5
   Frozen, synthesis netlist      b8d008c5817cd0a9      release 1.5
   ECO, final DEF                 f7539132fa836eeb      release 1.5
   Revision 2, final DEF          7db5a84e62ea76d8      release 1.5
   Four slots, final DEF          6e4c0a82af439f18      working build
   1.2 GHz grade, final DEF       df78aba528109306      working build
   B0, final DEF                  b9fc1347bc8daf54      working build
   =============================  ====================  =============================

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sctp_demux_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sctp_demux_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL sctp_demux_w4 (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail power_mw: 79.909 (at most 78)
   SIGNOFF PASS sctp_demux_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_b0_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The four-slot level failed its power goal alone. The goal of 78.0 mW was set
on the workload before the repairs, whose two new mixed-size phases keep
both streams at full rate for another 9,700 cycles. The miss now stands in
``signoff/pending`` (``sctp_demux_w4:goals:power_mw``), so the level's
verdict is open on that goal. Every own check of every level passed, apart
from the floorplan check of the three repaired levels, whose routed
utilization is over the project's 60% ceiling, B0's drop-in check, whose
AXI4-Lite inputs keep 7.5 ps of hold at FF against A0's 10.9 ps, and B0's
clock check, whose ``axil_clk`` tree lands 30.4 ps after ``clk`` at SS
against 30 ps. ``make signoff`` therefore ended in a failure of the
four-slot level and B0. The misses now stand in ``signoff/pending``:

.. code-block:: text

   open  b0 check-floorplan FLOORPLAN_DEF=build/b0/flow/results/asap7/sctp_demux/closing/6_final.def
   FAIL  b0 closing-check-clocks
         axil_clk against clk insertion delay, slow   30.4 ps over 30.0 ps (347.6 and 317.2 ps)
   FAIL  b0 check-dropin DROPIN_DEF=build/b0/closing/sctp_demux.def DROPIN_VIEWS=build/b0/views/b0
         hold at FF, s_axil_* inputs                  7.5 ps against 10.9 ps
   pass  b0 hold-buffers HOLD_DEF=build/b0/closing/sctp_demux.def (5,266)

3. Figures of the repaired levels
=================================

.. table:: Repaired levels in the release run

   ==============================  ==============  ==============  ==============  ==============
   Figure                          Four slots      1.2 GHz grade   B0, 1.0 GHz     B0, 1.2 GHz
                                   (W9)            (F8)            (B7)            (B7)
   ==============================  ==============  ==============  ==============  ==============
   Setup at SS                     +87.3 ps        +32.7 ps        +186.7 ps        +19.7 ps
   Hold at FF                      +4.6 ps         +9.7 ps         +7.2 ps          +7.2 ps 
   Power, workload at TT           79.9 mW         108.0 mW        89.9 mW          107.6 mW
   IR drop, worst rail             0.62%           0.75%           0.66%           0.79%
   Utilization, routed             61.6%           60.7%           60.6%           60.6%
   Standard cells, routed          65,039          66,386          64,181          64,181
   SLVT share                      4.34%           2.29%           6.29%           6.29%
   ==============================  ==============  ==============  ==============  ==============

The ECO's two tool rows stand as in every release since 1.1.
