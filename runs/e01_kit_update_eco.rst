.. ===========================================================================
.. e01_kit_update_eco.rst : kit-update ECO on the frozen database
.. ===========================================================================

==========================================
Run E1: Kit-Update ECO
==========================================

1. Purpose
==========

The kit update bans the LVT and SLVT XOR2 and XNOR2 cells and every SLVT
flip-flop, and raises wire capacitance 12% on M2 to M7. ``make kit`` builds
the updated Liberty, extraction rules and layer RC under the build folder,
and ``make eco`` runs ``eco/eco.tcl`` on a copy of the frozen routed
database. Run E1 is the ECO as ``make signoff`` built it in the clean
checkout of run S4 (commit 080de05), signed off with
``signoff/sctp_demux_eco.toml``. Three trials before it decided the margins
and the SRAM clock step; they are given in section 4.

2. The updated kit
==================

``make kit`` removed 45 of the 606 cells of each corner and scaled every
coupling and fringe value of the M2 to M7 wire tables (2,865 values) and the
layer RC:

.. code-block:: text

   class                        SS     TT     FF
   LVT XOR and XNOR              6      6      6
   SLVT XOR and XNOR             6      6      6
   SLVT flip-flops              17     17     17
   SLVT latches                  6      6      6
   SLVT clock gates             10     10     10

The frozen layout's extracted net capacitance rose from 70.0 to 78.4 pF
(1.120 times) with the new rules. No instance of the frozen layout is of a
banned class, so the ECO's swap step found none:

.. code-block:: text

   banned instances swapped to RVT                 0

3. Results
==========

The ECO extracted the frozen layout with the new rules and timed it in one
session at SS and FF with ``scan_en`` free, so that shift paths were timed
at the core clock. Nothing failed at the new capacitance, but hold at FF
stood at 8.9 ps and the SRAM clock of chunk-buffer bank 1 (high half) was
20.9 ps ahead of the register mean at SS. The ECO gave that pin a delay
buffer and repaired hold with 3 ps of margin:

.. code-block:: text

   SRAM clock u_chunk_buffer.g_bank[1].u_high.u_macro/clk: -20.9 ps at SS before,
     BUFx4f_ASAP7_75t_R ahead of sram_clock_buffer_3
   cells added                                   653
   cells removed                                   0
   cells resized                                 214
   cells moved                                     0
   cells changed                                 867  1.37 % of 63119, limit 4 %
   filler cells removed to make room            2206
   nets rerouted                                1711

The sign-off command's frozen check counted the same changes, and the
configuration's goal holds them to 2,524 (4% of the frozen level's 63,119
standard cells, fill and tap cells left out):

.. code-block:: text

   PASS  frozen       5 of 5 items passed    (ports, logic, pins, pin_order, outline: 0 changes)
   figures: cells_added 653, cells_removed 0, cells_resized 214, cells_moved 0, nets_rerouted 1639
   PASS  goals        6 of 6 items passed    (eco_changed_cells 867, at most 2524)
   SIGNOFF PASS sctp_demux_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass  eco scan-shift, xcheck-netlist, cell-report, check-floorplan (against the frozen DEF), eco-check-clocks
   own checks of eco: pass

The table gives the slack of each mode and corner, from sign-off, on the
frozen layout read with the updated kit (before) and on the ECO layout
(after).

.. table:: Slack before and after the ECO, updated kit

   =========================  ==========================  ==========================
   Figure                     Before (frozen layout)      After (ECO layout)
   =========================  ==========================  ==========================
   Setup, func, SS/TT/FF      +53.5, +228.2, +303.2 ps    +53.5, +229.7, +304.2 ps
   Hold, func, SS/TT/FF       +22.2, +15.3, +8.8 ps       +35.0, +17.4, +9.6 ps
   Setup, shift, SS/TT/FF     +4,684, +4,791, +4,848 ps   +4,685, +4,791, +4,848 ps
   Hold, shift, SS/TT/FF      +22.2, +15.3, +8.8 ps       +35.5, +21.7, +11.1 ps
   =========================  ==========================  ==========================

The before figures come from the sign-off command's slack check alone, run
with a copy of the ECO configuration that names the frozen DEF and GDS and
no frozen start (made in the build folder for this run, not kept). At the
installed kit the frozen level had +63.7 ps of setup and +7.7 ps of hold at
FF (run S4), so the added capacitance cost 10.2 ps of setup at SS and gained
1.1 ps of hold at FF, and nothing failed before the repair.

.. table:: Other figures of the ECO layout

   ================================  ==============================
   Figure                            E1
   ================================  ==============================
   IR drop, VDD and VSS              0.87% (6.09 mV), 1.18% (8.27 mV)
   Power, workload at TT             104.5 mW
   Banned-class instances            0
   SLVT share of cells               2.38% of 63,772
   Worst SRAM clock pin, SS and FF   24.4 ps, 18.0 ps
   Clock skew, clk, SS and FF        30.5 ps, 21.4 ps
   Utilization on the core           59.3%
   DRC, LVS, router violations       clean, 0
   ================================  ==============================

The SRAM placement, the pins, the outline and the grid's wires equal the
frozen layout's, as the floorplan check compared them:

.. code-block:: text

   pass  frozen macros, pins, outline, grid 9 macros, 85235 grid wires as in .../base/6_final.def

The release run, ``signoff run signoff/sctp_demux_eco.toml --release``, on
the same build:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS sctp_demux_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Trials
=========

Three trials decided the ECO's settings. The first two ran on the frozen
database of run S3 with the installed kit in place of the updated one, to
try the stage itself; the third with the updated kit.

.. table:: Trials

   ======  ================  ==========  ============  ========  ==========================
   Trial   Kit               Hold        Cells added   Changed   Decision
                             margin                    (of 4%)
   ======  ================  ==========  ============  ========  ==========================
   1       installed         10 ps       1,507         3.0%      Hold margin too costly
   2       installed         3 ps        754           1.5%      Margin kept
   3       updated           3 ps        672           1.35%     Sign-off passed frozen,
                                                                 slack and electrical
   ======  ================  ==========  ============  ========  ==========================

With 10 ps, repair found ten endpoints under the margin but padded many
more that it judged too narrow, and added 1,506 hold buffers. The ECO
extracts with the sign-off rules and reads the result at each corner, so its
hold figure lies close to sign-off's: in E1 it read 10.8 ps at FF with
``scan_en`` free, and sign-off 9.6 ps in ``func`` and 11.1 ps in ``shift``.
3 ps of margin therefore serves.

In trial 1 legalization moved a held clock buffer, because the SRAM delay
buffer had been placed on top of it. The delay buffer now goes beside the
buffer it feeds, and the script stops if a held cell moves.

Trial 3 also gave the port map macro a delay buffer; once the frozen tree
balanced the SRAMs itself (run S4) that was no longer needed.

5. Not checked
==============

The ECO repairs in one session with ``scan_en`` free, so the shift mode's
setup is held to the core clock there; sign-off times it at 100 MHz. The
SRAM views are typical only. The DRC deck judged a sample of the windows, as
in run S4.
