.. ===========================================================================
.. a01_revision2_metal_eco.rst : revision 2 as a metal-only ECO
.. ===========================================================================

=====================================
Run A1: Revision 2, Metal-Only ECO
=====================================

1. Purpose
==========

Revision 2 (DROP_UNMATCHED in CONTROL bit 1, identifier 0x53437002) was
made on the spare cells of the eight-slot block, as the metal-only ECO of
the specification's section 12.3, on the kit-update ECO's final database of
run E4. The patch of section 12.4 was derived by ``make a1-patch`` and the
layout made by ``make a1-layout``. The run was then signed off with
``signoff run signoff/sctp_demux_a1.toml --record``, and the level's own
checks ran with ``make signoff-own-a1``. All of it ran in the working build
folder, not in a clean checkout.

2. Routing with every other net held
====================================

A first trial on release 1.2's ECO database moved one gate input to
another net. With every other signal net copied into special wiring, the
router counted each via twice and reported 633,782 cut shorts. With those
nets only marked special, so that the router reads their own wiring as
fixed, the two changed nets routed with 0 violations and exactly two nets'
wiring differed from the start in the DEF. The frozen check of sign-off then
gave ``nets_rerouted=2`` and no change on the base layers, pins, outline,
clock tree, M8, M9, V7 or V8.

3. Setup at the identifier's read data
======================================

The first patch put two spare gates (INV and NOR2, 8.7 fF and 6.2 fF of
wire) after the existing AO21 of read data bit 0. The stage stopped on the
failing path:

.. code-block:: text

   slow max    -90.1  u_core_regs.word_sample[1]$_DFF_P_/QN -> u_core_regs.bus_read_data[0]$_DFFE_PP_/D
     1156.0 v _067299_/Y (AO33x2_ASAP7_75t_R)
     1238.9 ^ spare_44_inverter_1/Y (INVx1_ASAP7_75t_R)
     1333.0 v spare_46_nor2_1/Y (NOR2x1_ASAP7_75t_R)
     1386.1 v _067300_/Y (AO21x1_ASAP7_75t_R)

The read multiplexer arrives late, and the spares had been taken from the
clusters nearest the register group's centre, up to 20 um away. In the
second patch the bit's register gets a multiplexer of its own on spares
beside it (AOI22 and INV in place of the AO21), and every gate of the read
data is taken from the cluster nearest its register.

.. table:: Timing of the patch at the ECO stage, extracted

   ===============================  ============  ============
   Quantity                         First patch   Second patch
   ===============================  ============  ============
   Worst setup slack at SS          -90.1 ps      +25.8 ps
   Through the read data bit 0      -90.1 ps      +26.2 ps
   Through the read data bit 1      --            +25.8 ps
   Through DROP_UNMATCHED to the    --            +286.2 ps
   rewriter
   Worst hold slack at FF           +5.4 ps       +5.4 ps
   Router violations                0             0
   ===============================  ============  ============

4. Sign-off
===========

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 2 of 14358 registers' next states differ from the synthesised netlist: u_core_regs.bus_read_data[1], u_rewriter.active[22]
   PASS  frozen       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       3 of 3 items passed
   figures: ... power_mw=86.613 ... setup_slack_ns=0.047273 hold_slack_ns=0.0056 ... eco_changed_cells=0
   SIGNOFF OPEN sctp_demux_a1 (not signed off): 28 passed; open: equiv, rtl

Every check passed but equiv and rtl, which stand in ``signoff/pending``.
The gate-level simulation of all twelve revision 2 runs passed on the
layout's netlist, and the three planted faults of the drop rule each failed
the bench. Setup at SS is +47.3 ps, hold at FF +5.6 ps, IR drop 0.68%, the
workload's power 86.6 mW against the goal of 93.6 mW, and no cell was added,
removed, resized or moved (41 nets rerouted, the 41 that the patch changes,
19 of them new).

The equivalence checks list the spare flip-flop ``spare_45_flop_0`` as a
register only in the final netlist and ``u_core_regs.drop_unmatched`` as one
only in the synthesis, so the two registers that read DROP_UNMATCHED differ.
In a copy of the DEF with the spare renamed ``u_core_regs.drop_unmatched``,
those two registers passed and the renamed register itself was reported to
differ, while the frozen check then counted one cell removed and one added.
The project's random simulation of both netlists (4,096 vectors, address
bits biased towards the register page) gave the same next state for that
register as the RTL's rule. The equivalence checker of the project's own
flow proves the revision 2 synthesis equal to its RTL, but on the routed
netlist it gave no verdict (no relation found between the registers), where
it proves the kit-update ECO's routed netlist equal to revision 1. The cause
was not found in this run.

5. Own checks
=============

Scan shift through the 24 chains, the four-state reset check and its run
without reset, the cell report, the floorplan check against the kit-update
ECO's layout, the clock check, the SRAM gate enable check, the spare report
with the spares taken into use, and the comparison with the kit-update ECO
(``a1-compare``, 0 cells changed, 22 existing nets rewired, all of them the
patch's) with its bad input all passed.

6. Not done
===========

The run was not repeated from a clean checkout, and ``signoff run
--release`` was not run on the level.
