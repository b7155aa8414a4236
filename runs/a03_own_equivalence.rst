.. ===========================================================================
.. a03_own_equivalence.rst : own equivalence flow on the routed revision 2
.. ===========================================================================

==================================================================
Run A4: Revision 2, the Own Equivalence Flow on the Routed Netlist
==================================================================

1. Purpose
==========

Run A2 left the project's own equivalence flow without a verdict on the
routed revision 2 netlist, while it proved the revision 2 synthesis and the
kit-update ECO's routed netlist. This run found the cause, gave the flow a
map of the spare flip-flops that revision 2 takes into use, and proved the
routed netlist equal to the patched RTL. The flow ran at commit fefa8b7
on eight threads, on the netlist, synthesis and patched RTL copy that
``make a1`` had written in the working build folder.

2. The cause
============

The flow reaches a netlist from the RTL through the stages that synthesis
writes, and its last step pairs each RTL register with a netlist instance by
name. The metal-only ECO puts DROP_UNMATCHED (``u_core_regs.drop_unmatched``)
on the spare scan flip-flop ``spare_45_flop_0``, which keeps its layout
name. The routed netlist has no instance of the synthesized register's name,
and with that one register unpaired the stepwise proof was dropped as a
whole. The search without it found no relation between the registers of the
two designs, listed the 96 spare flip-flops and a lockup latch as registers
without a partner, and left 4,968 of the RTL's registers unknown.

Renaming the spare in a copy of the netlist to the synthesized register's
instance name was enough for a proof, so neither the scan form of the spare
(SDFH with ``scan_en`` held at 0) nor its inverted output was in the way.
The spare stores the bit and drives its complement on QN, as the
synthesized register does.

3. The fix
==========

``eco/revision2_registers.txt`` holds one row for each RTL register that
revision 2 puts on a spare: the register, the spare instance and its output
pin. The level table of the Makefile names it for ``sctp_demux_a1`` in
``SPARE_MAP``, and the equivalence target applies every row whose instance
the netlist holds, in the form that the equivalence tool reads as a hint.
A row whose spare is absent is left out, because the level's synthesis keeps
the register under its own name. A hint is checked, never believed, so a
wrong row can only cost the proof. Tools of the sctp_demux Implementation,
section 5, describes the binding, and the tools folder keeps the report
lines of this run.

4. Results
==========

The netlists were checked with these commands:

.. code-block:: text

   make LEVEL=sctp_demux_a1 equivalence EQUIV_NETLIST=build/a1/final/sctp_demux.v
   make LEVEL=sctp_demux_a1 equivalence
   make equivalence
   make equivalence EQUIV_NETLIST=build/eco/sctp_demux.v

The following table gives their results and wall times, which include the
elaboration of the reference.

.. table:: Own equivalence flow, before and after the map

   ====================================  ============  ========
   Netlist                               Result        Time
   ====================================  ============  ========
   Routed revision 2, without the map    no verdict    154 s
   Routed revision 2, with the map       proved        20 s
   Revision 2 synthesis                  proved        10 s
   Frozen level synthesis                proved        12 s
   Kit-update ECO, routed                proved        10 s
   ====================================  ============  ========

On the routed revision 2 netlist the flow reported the register paired with
``spare_45_flop_0`` through QN, and the proof itself took 17 s. Its
assumptions are those of every other level: ``scan_en`` held at 0, both
clocks listed with the pulse rule off, an x of the RTL free to take any
value, and the nine SRAM macros compared at their pins. On the revision 2
synthesis the flow reported that the register stays on its own instance.

5. Bad inputs
=============

Two bad inputs were run through the same target. Neither passed, and
both ended without a verdict (no relation between the registers found), as
the routed netlist had before the map.

.. table:: Bad inputs

   ==========================================  ============  ========
   Input                                       Result        Time
   ==========================================  ============  ========
   Map row naming ``spare_45_flop_1``, an      no verdict    218 s
   unused spare, on the routed netlist
   Routed netlist with the D pin of            no verdict    176 s
   ``spare_45_flop_0`` moved from
   ``eco_rev2_drop_next`` to
   ``eco_rev2_drop_held``, so that a write
   of 1 no longer sets the bit
   ==========================================  ============  ========

Note that a real fault in a spare's logic gives no verdict here, not a
difference with a trace, because the stepwise proof is dropped as soon as
one pair fails. The target fails on it all the same, since only a proof
passes.

6. The 1.2 GHz grade
====================

The level ``sctp_demux_f12`` was checked with copies of its patched RTL,
synthesis and layout netlists, from two successive builds of the level in
the working build folder whose synthesis netlists differ. Each time the
netlist after detailed placement (``3_place.v``, scan stitched) and the
final netlist were checked with ``make LEVEL=sctp_demux_f12 equivalence
EQUIV_NETLIST=...`` against the synthesis of the same build.

.. table:: The 1.2 GHz grade

   ==============  =====================  ========  ========
   Build           Netlist                Result    Time
   ==============  =====================  ========  ========
   First           after placement        proved    13 s
   First           final                  proved    12 s
   Second          after placement        proved    14 s
   Second          final                  proved    13 s
   ==============  =====================  ========  ========

The grade is synthesized from revision 2's RTL, so DROP_UNMATCHED is an
ordinary register there and the level needs no map. The netlist after
global placement, which CI checks, was not in that build folder and was not
checked.

7. Not done
===========

- The run did not repeat ``make a1`` or the grade's layout from a clean
  checkout. It used the netlists of the working build folder, which were
  not timed again here.
- Sign-off's ``equiv`` and ``rtl`` were not run. They remain the level's
  sign-off proof, and the own flow on the routed revision 2 netlist is not
  part of CI or of ``make signoff``, because CI builds no routed netlist.
- The map is written by hand. If the revision 2 patch moves the bit to
  another spare, the map must follow, or the proof fails.
