.. ===========================================================================
.. s14_release_1_6.rst : release 1.6 from a clean checkout
.. ===========================================================================

==============================================================
Runs S14, E10, A9, W12, F11, B10 and B11: Release 1.6
==============================================================

1. Run
======

Release 1.6 carries the repairs and the stream ready gate in the RTL of
every level (run record S12). A clean clone of commit e8dc8af, with an empty
build folder and the lock beside it, ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt all seven configurations from the
RTL and ran the sign-off command and every level's own checks. It started
at 10:00 and ended at 12:21 (141 minutes), with the CI run of the same
commit on the machine for its first 20 minutes. It ended in FAIL on B0
(run B10):

.. code-block:: text

   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sctp_demux_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sctp_demux_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN sctp_demux_w4 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sctp_demux_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL sctp_demux_b0 (not signed off): 25 passed; failed: gatesim, power, ir, goals; ...
   SIGNOFF FAIL sctp_demux_b0_f12 (not signed off): 25 passed; failed: gatesim, power, ir, goals; ...
   open  frozen check-floorplan ... (listed in signoff/pending)
   open  eco check-floorplan ... (listed in signoff/pending)
   open  a1 check-floorplan ... (listed in signoff/pending)
   open  w4 check-floorplan ... (listed in signoff/pending)
   open  f12 check-floorplan ... (listed in signoff/pending)

Every other own check of the first five configurations passed. Their final
DEFs are ac49e7a4... (frozen level and ECO), a37069af... (revision 2),
88efe50e... (four slots) and 1e7bef1f... (grade), each equal to the working
build's layout of run records S12 and A8, from which the layout pictures
were drawn.

2. B0's gate-level simulation
=============================

Every gate-level run of B0 stopped at time 0, on the synthesis netlist and
on the final one alike, and power, IR drop and the power goal, which read
that simulation's activity, failed with it:

.. code-block:: text

   fail synth/test=workload,mixed: fails from seed1, seed2, seed3, ones: a loop with no delay oscillates (see sim.delay_ps):
        %Error-DIDNOTCONVERGE: build/b0/src/tb/sctp_demux_tb.sv:7: NBA region did not converge after '--converge-limit' of 100 tries

A search of the synthesis netlist, and of the sign-off command's flattened
form of it, found no combinational loop, also with the clock pins and the
clock gates' latches taken as paths. The one new path of release 1.6 is the
gate on ``s_axis_tready``, which reads the core reset after the scan
bypass, so the output depends on the ``rst_n`` and ``scan_mode`` ports with
no flip-flop between. The flattened netlist with that gate's input moved to
the synchronizer's last flip-flop, which gives the same value in functional
mode, was built as the command builds it and ran the associations run and
the resets run to BENCH PASS. The grade's netlist keeps the path and passes,
so the cause in B0's netlist was not found.

B0 took a patch of its own (``b0/b0_rtl.patch``, commit b3a9786) that gates
the port with that flip-flop. Its twelve bench runs passed on the patched
copy. ``make signoff-b0 SIGNOFF_FLAGS=--record``, in the same clone pulled
to commit b3a9786, synthesized and laid out B0 again and signed off both
bins (run B11):

.. code-block:: text

   SIGNOFF PASS sctp_demux_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_b0_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   open  b0 check-floorplan ... (listed in signoff/pending)
   pass  b0 check-dropin ... (both bins), check-dropin-bad, closing-check-clocks, equivalence
   open  b0 hold-buffers ... (listed in signoff/pending)
   make signoff-b0: verdicts in build/b0/signoff/full and build/b0/signoff/full_f12, own checks pass or stand listed

It took 57 minutes, with CI on the machine for its first 25. The row of
``signoff/pending`` for B0's hold buffers (7,561 against 6,532) was added
while it ran, from the same layout built in the working build folder, and
the clone took it by a pull before its own checks

B0's final DEF is dff50bac..., the same file as that working build's.

3. Figures
==========

.. table:: Sign-off figures of release 1.6

   ===============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                           S14         E10         A9          W12         F11         B11, 1.0    B11, 1.2
   ===============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Setup at SS, functional          +61.2 ps    +50.3 ps    +50.3 ps    +68.0 ps    +38.3 ps    +181.9 ps   +14.9 ps
   Hold at FF, functional           +10.1 ps    +10.4 ps    +10.4 ps    +10.0 ps    +5.8 ps     +9.3 ps     +9.3 ps
   Output setup at SS               +146.9 ps   +134.3 ps   +132.9 ps   +132.7 ps   +91.4 ps    +232.4 ps   +65.4 ps
   Power, workload at TT            88.1 mW     88.5 mW     88.5 mW     79.3 mW     107.3 mW    89.6 mW     107.2 mW
   IR drop, worst rail              0.66%       0.66%       0.66%       0.62%       0.75%       0.66%       0.79%
   Utilization, routed              60.05%      60.05%      60.05%      60.25%      60.19%      60.84%      60.84%
   Standard cells, routed           63,638      63,638      63,638      59,779      64,889      65,298      65,298
   ===============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The output row is the worst output's setup slack. On the frozen level, the
ECO, revision 2 and the four-slot level it is ``s_axis_tready``, from the
core reset synchronizer through the new gate; on the grade and B0 another
output is worse. The ECO changed no cell
(``eco-compare``: 0 of 2,545), and revision 2's metal-only stage changed
no cell of the ECO's layout (``a1-compare``).

4. Open
=======

Each level routes over the project's 60% ceiling and each laid-out level
starts over the statement of work's 52%, and the four-slot level misses its
power goal of 78.0 mW, which was set before the mixed-size phases. These
stand in ``signoff/pending`` (run record S12 gives the attempts). The ECO's
two tool rows stand as in every release since 1.1: ``make eco-compare``
stands in for them.

5. Unchecked
============

The record check wrote ``runs/signoff.csv`` from these runs. CI passed in
19.7 minutes on commit e8dc8af and 24.8 minutes on commit b3a9786, each time
with a release run on the machine.
