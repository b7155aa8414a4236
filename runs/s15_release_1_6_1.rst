.. ===========================================================================
.. s15_release_1_6_1.rst : release 1.6.1, B0 from a clean checkout
.. ===========================================================================

==============================
Run B17: Release 1.6.1 of B0
==============================

1. Run
======

Release 1.6.1 lays out B0 again with hold repairs that pad only the ends
that miss the flow's margin, and with the port and crossing margins and the
closing ECO's passes of run record B12. A clean clone of commit 110453a,
with an empty build folder and the lock beside it, ran ``make final`` and
``make views VIEWS_LEVEL=frozen`` (the frozen level and the views whose
abstract B0's drop-in check reads, in 7.1 minutes) and then ``make signoff-b0
SIGNOFF_FLAGS=--record``, which synthesized and laid out B0, signed off
both bins, built both bins' views and ran B0's own checks (43.2 minutes,
50.3 in all). The machine ran other layouts beside it for its first 20
minutes.

.. code-block:: text

   SIGNOFF PASS sctp_demux_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_b0_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   pass  b0 check-floorplan, closing-check-clocks, equivalence, check-dropin (both bins), check-dropin-bad, hold-buffers ...
   own checks of b0: pass
   make signoff-b0: verdicts in build/b0/signoff/full and build/b0/signoff/full_f12, own checks pass or stand listed

The frozen level's final DEF in that clone is ac49e7a4..., the same as
release 1.6's. B0's final DEF is d9df24f2..., the same file as run B16's in
the working build folder, from which the layout picture was drawn.

2. Figures
==========

.. table:: Sign-off figures of B0, release 1.6.1

   ===============================  ==========  ==========
   Figure                           B17, 1.0    B17, 1.2
   ===============================  ==========  ==========
   Setup at SS, functional          +167.8 ps   +0.8 ps
   Hold at FF, functional           +2.4 ps     +2.4 ps
   Output setup at SS               +240.3 ps   +73.3 ps
   Power, workload at TT            89.7 mW     107.4 mW
   IR drop, worst rail              0.66%       0.79%
   Utilization, routed              59.93%      59.93%
   Standard cells, routed           60,307      60,307
   ===============================  ==========  ==========

B0's own checks add 2,822 routed hold buffers (limit 6,532), 19 of 19
drop-in items in each bin, the bus tree 21.9 ps after the core tree at SS
(limit 30 ps) and 7.45% SLVT cells.

3. Open
=======

B0 starts at 53.1% against the statement of work's 52%, which stands in
``signoff/pending``. Its 1.2 GHz bin meets setup by 0.8 ps on
``m_axis_tready`` (run record B12).

4. Unchecked
============

The record check wrote ``runs/signoff.csv``'s rows of both bins from these
runs. CI passed in 16.9 minutes (1,015 s) in a clean clone of commit
cc6e996 with an empty home folder, with nothing else running. The other five configurations were not signed off again: their
final DEFs are release 1.6's, and the frozen level, the ECO, the grade and
the four-slot level were rebuilt to them in the working build folder with
this release's scripts (run record B12), and the frozen level in this
clone too.
