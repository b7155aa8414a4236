.. ===========================================================================
.. s09_release_1_4.rst : sign-off of release 1.4 from a clean checkout
.. ===========================================================================

================================================
Runs S9, E6, A5, W6 and F5: Release 1.4 Sign-off
================================================

1. Build
========

Commit 370b013 was cloned into a folder of its own, with an empty build
folder and the locked limits beside it, and ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the five levels from their sources and
signed each off, one at a time, followed by each level's own checks. It took
76.3 minutes:

.. code-block:: text

   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sctp_demux_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sctp_demux_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_w4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sctp_demux_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks of frozen: pass
   own checks of eco: pass
   own checks of a1: pass
   own checks of w4: pass
   own checks of f12: pass

``--record`` rewrote ``runs/signoff.csv`` with the same figures as the
committed file, so it was left as it was. The final DEFs hash as below:

.. table:: Final DEFs and synthesis netlists of release 1.4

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
   ====================  ==========================  ==================

The four levels of release 1.3 give release 1.3's DEFs byte for byte, with
the frozen level's synthesis netlist of releases 1.1 to 1.3, although the
functional constraints now set their periods by variable, synthesis reads
the level's own constraints and the scan stitch takes an option that only
the grade sets. Their slack, power, IR drop, utilization and cell counts
equal those of runs S8, E5, A3 and W5, and ``--record`` wrote their rows
unchanged. The grade's DEF is run F4's.

2. The grade
============

Worst setup path at SS, functional mode, from the sign-off report:

.. code-block:: text

   Startpoint: u_reorder_manager.g_window_macro[0].u_window_macro.u_macro
   Endpoint: u_reorder_manager.bypass_cum[3]$_DFF_P_
        0.0019    0.3800 ^ u_reorder_manager.g_window_macro[0].u_window_macro.u_macro/clk (fakeram_256x128)
        0.2398    0.6198 v u_reorder_manager.g_window_macro[0].u_window_macro.u_macro/rd_out[96] (fakeram_256x128)
        ...  (12 cells of the window update)
        0.0000    1.0624 ^ u_reorder_manager.bypass_cum[3]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
                  1.1040   data required time
                  0.0416   slack (MET)

Worst hold paths at FF, functional mode:

.. code-block:: text

   Startpoint: s_axil_wdata[3] (input port clocked by axil_clk)
   Endpoint: u_axil_bridge.bus_write_data[3]$_DFFE_PP_
                  0.0079   slack (MET)
   Startpoint: spare_33_flop_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_assoc_lookup.entry_mark[3]$_DFFE_PP_
                  0.0103   slack (MET)

SLVT share, IR drop and power:

.. code-block:: text

   SLVT share         6.43%  of 63490 cells, limit 25%  PASS
   ir drop/VDD 0.754 % (at most 2.5), 5.28 mV at u_reorder_manager.u_state_macro.u_macro (10.52, 69.36)
   ir drop/VSS 0.72486 % (at most 2.5), 5.07 mV at u_reorder_manager.u_state_macro.u_macro (10.52, 68.976)
   power total 104.2 mW on the run test=workload, mode func, corner TT
   figures: ... power_mw=104.22 period_ns=0.833 setup_slack_ns=0.0416 hold_slack_ns=0.007908 ...

The worst setup path starts at a window macro's read, whose view is
typical only, so its slack is an estimate (run F4, section 4).

3. Release runs
===============

``signoff run --release`` ran on each configuration on the build of these
runs, one at a time (00:17 to 01:22). The grade, the frozen level, revision
2 and the four-slot level passed, each with its goals and the record check:

.. code-block:: text

   SIGNOFF PASS sctp_demux_f12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS sctp_demux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sctp_demux_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sctp_demux_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level failed on its two tool rows alone, as in runs E2, E3 and E5,
because a release admits no open item:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
   ERROR goals        6 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL sctp_demux_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The frozen check stops with "frozen.start is the final layout itself",
because the ECO's final DEF is the frozen level's byte for byte, and the
change goal has no figures without it. ``make eco-compare`` stands in: 0
cells changed against the limit of 2,607.

4. Views
========

``make views VIEWS_LEVEL=f12`` built the grade's views on this build and
read each one back. Its port hold report at FF gave 7.9 ps at the
AXI4-Lite inputs, 19.8 ps at the stream inputs and ``m_axis_tready`` and
51.8 ps at the outputs.

5. Not done
===========

- The kit-update ECO's frozen check and change goal stay open as tool rows,
  tried again with signoff 1.6d.
- The views of the other four levels were not built again on this build;
  their layouts are release 1.3's byte for byte.
