.. ===========================================================================
.. s08_release_1_3.rst : sign-off of release 1.3 from a clean checkout
.. ===========================================================================

=================================================
Runs S8, E5, A3 and W5: Release 1.3 Sign-off
=================================================

1. Purpose
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
54b1277 with an empty build folder and the lock beside it. It rebuilt the
frozen level with its spare cells (run S8), the kit-update ECO on it (run
E5), revision 2 as a metal-only ECO on the ECO's database (run A3) and the
four-slot level (run W5), signed each off and ran each level's own checks.
It took 61.0 minutes. ``signoff run --release`` then ran on all four
configurations in the same checkout, one after another.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sctp_demux_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sctp_demux_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   own checks of frozen: pass
   own checks of eco: pass
   own checks of a1: pass
   SIGNOFF PASS sctp_demux_w4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of w4: pass
   make signoff: verdicts in build/signoff/full, build/signoff/eco, build/a1/signoff/full and build/w4/signoff/full, own checks pass or stand listed

Each level's own checks were scan shift through the 24 chains, the
four-state reset check and its run without reset, the cell report, the
floorplan check, the clock check and the SRAM gate enable check; the
eight-slot levels also ran the spare report, the ECO the comparison with the
frozen level and revision 2 the comparison with the ECO. Every one passed.

The final DEFs hash as in the working build: f7539132... for the frozen
level and the ECO (which changed no cell), 7db5a84e... for revision 2 (run
A2) and 97fced97... for the four-slot level, release 1.2's. ``--record``
changed only revision 2's rows of ``runs/signoff.csv`` (setup slack, power
and wire length, from run A1's patch to run A2's).

.. table:: The four levels of release 1.3

   ================================  ============  ============  ============  ============
   Figure                            S8 (frozen)   E5 (ECO)      A3 (rev. 2)   W5 (4 slots)
   ================================  ============  ============  ============  ============
   Power, workload at TT             86.3 mW       86.6 mW       86.6 mW       76.9 mW
   Setup slack, func, SS/TT/FF       +54.5/245.0/  +47.3/238.8/  +46.5/239.0/  +66.1/217.6/
                                     314.8 ps      310.5 ps      311.5 ps      295.2 ps
   Hold slack, func, SS/TT/FF        +29.5/16.1/   +28.8/17.3/   +28.7/17.3/   +11.4/12.3/
                                     4.3 ps        5.6 ps        5.6 ps        6.4 ps
   IR drop, worst rail               0.68%         0.68%         0.68%         0.62%
   Utilization, routed               59.7%         59.7%         59.7%         59.6%
   Standard cells at synthesis       47,847        47,847        47,738        45,707
   Routed standard cells             65,175        65,175        65,175        61,131
   Cells changed, nets rerouted      --            0, 0          0, 41         --
   Mutants, general and control      27/30, 18/20  27/30, 18/20  27/30, 18/20  27/30, 18/20
   Coverage, lines and branches      100%, 99.2%   100%, 99.2%   100%, 99.2%   100%, 99.2%
   Planted faults                    --            --            4 of 4        --
   ================================  ============  ============  ============  ============

Revision 2's frozen check against the ECO's final DEF, and its equivalence:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
           base_layers 0 changes; ports 0; pins 0; pin_order 0; outline 0; clock_tree 0;
           layer/M8 0; layer/M9 0; layer/V7 0; layer/V8 0
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=41
   PASS  equiv        registers: 14359 of 14359 registers' next states proved equal to the synthesised netlist
   PASS  rtl          registers: 14355 of 14359 registers' next states proved equal to the RTL
                      random: 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  faults       drop_ignored, drop_sends_record, drop_counts_record caught by run associations;
                      drop_cleared_by_write caught by run registers
   PASS  goals        power_mw 86.613 (at most 93.6); eco_changed_cells 0 (at most 0)

3. Release runs
===============

``signoff run --release`` ran on each configuration on the build of these
runs (15:35 to 16:28, one at a time). The frozen level, revision 2 and the
four-slot level passed, each with its goals and the record check:

.. code-block:: text

   SIGNOFF PASS sctp_demux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS sctp_demux_a1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sctp_demux_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level failed on its two tool rows alone, as in runs E2 and E3,
because a release admits no open item:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        6 of 7 items passed
           error eco_changed_cells: this run measured no figure cells_added [open: tool: ...]
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL sctp_demux_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The frozen check compares the two files' content first, and the ECO's final
DEF is the frozen level's byte for byte, since the updated kit made nothing
fail and the ECO changed no cell. ``make eco-compare`` stands in: 0 cells
changed against the limit of 2,607, outline, pins and connections as
frozen.

The layout picture of revision 2 (``doc/a1_routed.png``) was drawn on this
build (``make a1-picture`` and ``make spares-picture``). On the same build ``make
views`` built the hand-off views of all four levels (``VIEWS_LEVEL`` a1,
frozen, eco and w4), each corner's timing view in a session of its own, and
read each one back.

4. Not checked
==============

The DRC deck judged 76 of the base die's 378 windows and 68 of the
four-slot die's 338, and left out the markers in the 14 and 13 rules that
stock blocks also break. The SRAMs are black boxes in the GDS and their
timing views are typical only, so figures on their paths and their power
are estimates. Hold at FF is the thinnest margin on every level: +4.3 ps on
the frozen level, into an SRAM address pin, +5.6 ps on the ECO and on
revision 2, and +6.4 ps on four slots. Four of revision 2's 44,258 compare
points against the RTL (``u_reorder_manager.held_loss``) rest on random
cycles, as on the other levels.
