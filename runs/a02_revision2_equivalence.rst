.. ===========================================================================
.. a02_revision2_equivalence.rst : the reset net of the revision 2 patch
.. ===========================================================================

==============================================
Run A2: Revision 2, Equivalence and the Patch
==============================================

1. Purpose
==========

Run A1 left ``equiv`` and ``rtl`` of ``sctp_demux_a1`` open: sign-off did
not pair the spare flip-flop ``spare_45_flop_0`` with the synthesis's
``u_core_regs.drop_unmatched``, and with the spare renamed in a copy of the
DEF it reported that register's next state as different. Two attempts in run
A1 did not find the cause. This run is the third attempt. It found a wrong
net in the patch, corrected the patch script and the patch, added a test
and a planted fault for the case that the bench had missed, and signed off
the level again. It ran in the working build folder. Run S8 and the runs
after it repeat it from a clean checkout.

2. The cause
============

Both netlists' next-state cones of the register were traced back to
register outputs and ports with a throwaway script, which is not kept in the
repository. Each cone reads the same 19 sources: ``rst_n``, ``scan_mode``,
the register itself and 16 registers of the configuration block
(``word_sample[9:0]``, ``data_sample[1]``, ``request_sample``,
``request_previous``, ``write_sample``, ``clear_done``) and the core reset
synchronizer's last stage. Evaluated over all 524,288 values of those
sources, the two data inputs differed in 8, all of one kind: a register
write to word 7 of the configuration block (DIAMETER_PPID), out of reset,
with DROP_UNMATCHED at 1. The synthesis holds the bit; the layout cleared
it.

The patch's reset input, ``net2470``, was the one at fault. The patch script
had chosen it because it equalled the inverted core reset over 4,096 random
register states, address bits biased towards the configuration block. It is
in fact also high on such a write (it reads 17 sources, the reset's three
and the register-write decode), which those vectors never drew. So the A1
layout had a functional error: writing DIAMETER_PPID cleared DROP_UNMATCHED.
The bench did not see it, because no run wrote another configuration
register after setting the bit and then read CONTROL again; the gate-level
simulation of the twelve runs passed for the same reason. Run A1's renamed
trial fits this: the register that reads the bit passed once paired, and
the bit's own next state differed.

3. The fixes
============

- ``scripts/eco_nets.py`` gains ``prove()``: it compares a net with the wanted
  function over its full truth table, every value of the registers and
  ports that either reads, and leaves the question undecided (never equal)
  above 24 sources. ``eco/revision2_patch.py`` joins only nets so proved.
  The patch now takes ``net5374``, which reads exactly ``rst_n``,
  ``scan_mode`` and the synchronizer's last stage; every other joined net
  was proved as it was. One connection of ``eco/revision2_netlist.tcl``
  changed, and the table of specification section 12.4 with it.
- ``make eco-nets-test``, in CI's own checks, builds a small netlist with two
  nets that random vectors take for the complement of an input, one of them
  also high when sixteen other inputs are all 1. The proof takes the first,
  refuses the second, and leaves a proof over more sources than its limit
  undecided.
- The revision 2 bench patch: the ``registers`` run writes every other word
  of the configuration block (and word 7 of the counter, type-count and port
  map blocks) with DROP_UNMATCHED at 1 and at 0, and reads CONTROL after each
  write; it also checks every word's read-back with the bit at either value.
- A fourth planted fault, ``drop_cleared_by_write`` (DROP_UNMATCHED also
  cleared by a write to word 7), in ``signoff/sctp_demux_a1.toml``. With the
  old bench patch sign-off's ``faults`` check failed on it ("no item of bench
  went from pass to fail"); with the new one all four faults are caught, and
  the new CONTROL check is what catches it:

.. code-block:: text

   BENCH FAIL: CONTROL reads 00000000 after a write of ffffffff to 01c, expected 00000002: DROP_UNMATCHED changed (cycle 21677, test registers)

4. Results
==========

The ECO stage (``make a1``, 26 s) changed the same 41 nets, 19 of them new,
with 0 router violations and no cell added, removed, resized or moved.

.. code-block:: text

   signoff run signoff/sctp_demux_a1.toml --only equiv,rtl
   equiv   6 of 7 items passed; the failing item is the pending row, which nothing fails under any more
   rtl     7 of 8 items passed, the same; 4 of 44258 compare points rest on 20000 random cycles
           (u_reorder_manager.held_loss[3..5] and 1 more), as on the other levels

The pending rows ``sctp_demux_a1:equiv`` and ``sctp_demux_a1:rtl`` were
removed, and ``make signoff-a1`` (15.9 minutes, still with the old bench
patch) gave:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       3 of 3 items passed
   figures: ... power_mw=86.613 ... setup_slack_ns=0.046498 hold_slack_ns=0.0056 ... nets_rerouted=41
   SIGNOFF PASS sctp_demux_a1: 31 passed; not applicable: antenna, rebuilt, levels

Setup at SS is +46.5 ps (+47.3 ps in run A1), hold at FF +5.6 ps. The new
reset net runs to the same NOR2 and has +280.6 ps of setup and +94.1 ps of
hold through it at the ECO stage. Every own check of the level passed.

5. Not done
===========

- The cone evaluation that found the case is not part of the flow; the
  patch script's proof covers the same ground for every net it joins.
- The ``registers`` run draws its random data from one fixed seed.
- The project's own equivalence flow (``make LEVEL=sctp_demux_a1 equivalence
  EQUIV_NETLIST=build/a1/final/sctp_demux.v``, 2.5 minutes) still gives no
  verdict on the routed revision 2 netlist: it finds no relation between the
  registers, and 4,968 of the RTL's registers stay unknown. It proves the
  revision 2 synthesis (in CI) and the kit-update ECO's routed netlist. The
  likely difference is that DROP_UNMATCHED sits on a spare flip-flop whose
  name matches no RTL register; this was not tried further, and sign-off's
  ``equiv`` and ``rtl``, which pass, are the level's proof.
