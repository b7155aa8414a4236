.. ===========================================================================
.. f02_grade_rtl_freeze.rst : RTL changes and freeze of the 1.2 GHz grade
.. ===========================================================================

=============================================
Run F2: 1.2 GHz Grade, RTL Changes and Freeze
=============================================

1. Purpose
==========

Run F1 found three classes of late paths at placement. This run made the
grade's two RTL changes against the first two classes, each in a commit of
its own (ab0f8a6 and 2c95ffb), placed the result on the same kind of
outline, then fixed the outline from the new synthesis, placed the 48 spare
clusters and placed again (commit 64d70f2). Specification section 13.4
describes the changes.

2. Function
===========

The bench of the grade, with revision 2's patch, passed every run with the
changes applied, the assertion that compares the registered reserve check
with the old expression included:

.. code-block:: text

   signoff run signoff/sctp_demux_f12.toml --only lock,design,bench
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 36 s
   figures: bench_ingress_beats_per_kcycle=1000 bench_egress_beats_per_kcycle=1000
            bench_chunks_per_kcycle=500 bench_latency_max_cycles=20

The latency stays at 20 cycles, as no stage was added.

3. Synthesis
============

.. code-block:: text

   cells 49122
   registers 14274
   worst slack -154.8163
   FLOW-046 the latest path runs from u_assoc_lookup.decided_index[2] to u_assoc_lookup.aged_pulse

The eight new registers hold the reserve check's sum. The outline script
sized the die from this netlist at 268.92 x 134.46 um (7,678 um2 of cells,
51.9% starting utilization), which ``flow/config_f12.mk`` now fixes.

4. Endpoints before and after
=============================

Placed at SS in the functional mode, ideal clocks, with ``make f12-classes``:

.. table:: Placed endpoints of the grade

   ===========================  ===========  ==================  ==================
   Figure                       F1 (trial)   Changes, trial      Changes, fixed
                                             outline             outline, spares
   ===========================  ===========  ==================  ==================
   Endpoints below 0 ps         26           7                   4
   Endpoints below 42 ps        159          41                  44
   Endpoints below 167 ps       3,210        --                  2,940
   Worst slack                  -22.1 ps     -22.8 ps            -31.8 ps
   Window update, worst         -22.1 ps     -2.7 ps             -0.2 ps
   Egress ``m_axis_tdata``      -18.0 ps     +25.4 ps            +24.0 ps
   ``m_axis_tready`` paths      -9.5 ps      above 42 ps         above 42 ps
   Lookup entry read, worst     -10.0 ps     -22.8 ps            -31.8 ps
   ===========================  ===========  ==================  ==================

The window update's head moved from the held count to the registered sum:
the commit logic now starts from the reserve comparison at about 320 ps in
place of 422 ps. The worst window path of the final placement of run F3's
flow, before the tree:

.. code-block:: text

   ^ u_reorder_manager.held_change$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)       0.0
   v _053052_/Y (OR2x2_ASAP7_75t_SL)                                     321.5
   ...  (commit logic)
   v u_reorder_manager.bypass_cum[14]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)     755.3
   12.6   slack (MET)

The lookup's entry read got worse with the new netlist: the 256-entry read
of ``entry_live`` and ``entry_mark`` behind ``active_h1`` is the learn loop,
so it stays, and the freeze rests on the flow's repair closing it. At -31.8
ps it is 3.8% of the period, within the 5% at which the RTL was to freeze.

5. Freeze
=========

Commit 64d70f2 is the grade's RTL freeze: the grade patch of commit 2c95ffb
on revision 2, a die of 268.92 x 134.46 um (36,159 um2), 48 spare clusters
at the frozen level's pitch, and the SRAM hold margin of section 13.7.

6. Not done
===========

The egress change was judged by its class alone. Its cost, a select in
front of the 297 bits of the output register and a clock gate that runs while the
output waits, was not measured apart from the rest.
