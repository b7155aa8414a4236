.. ===========================================================================
.. s02_second_signoff.rst : whole sign-off run after the S1 fixes
.. ===========================================================================

==========================================
Run S2: Second Whole Sign-off
==========================================

1. Purpose
==========

The level was rebuilt from its sources at commit ee13029 (synthesis, layout
through routing, GDS merge) with the fixes of run S1 in place, and the
sign-off command ran every check in both modes on the routed database and
GDS, with ``--record``. The record file ``runs/signoff.csv`` is that run's
output.

2. Results
==========

Every check that judges the design passed. The four that failed did so
only because their rows in ``signoff/pending`` no longer matched a miss:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  structure    7 of 11 items passed
         fail pending/drivers: nothing fails under the pending row sctp_demux:structure:drivers: remove the row
   FAIL  crossings    4 of 5 items passed
         fail pending/other/rst_n: nothing fails under the pending row sctp_demux:crossings:other/rst_n: remove the row
   FAIL  ir           2 of 3 items passed
         fail pending/drop/VSS: nothing fails under the pending row sctp_demux:ir:drop/VSS: remove the row
   FAIL  record       0 of 1 items passed
   SIGNOFF FAIL sctp_demux (not signed off): 25 passed; failed: structure, crossings, ir, record

The following table compares the figures with those of run S1.

.. table:: Figures of runs S1 and S2

   ================================  ==================  ==================
   Figure                            S1                  S2
   ================================  ==================  ==================
   Setup slack, func, SS             +47.7 ps            +57.4 ps
   Hold slack, func, FF              +7.3 ps             +6.9 ps
   Setup slack, shift, SS            +4,684 ps           +4,678 ps
   Hold slack, shift, FF             +8.1 ps             +6.9 ps
   IR drop, VDD                      --                  0.87%
   IR drop, VSS                      2.61%               1.18%
   Power (workload, TT)              104.5 mW            104.2 mW
   Port register skew, clk, SS       --                  8.6 ps
   Clock slew at registers, TT       --                  33.7 ps
   Cells at synthesis                47,693              47,497
   Cell area, routed                 --                  10,027 um2
   Router violations                 0                   0
   Line and branch coverage          --                  100%, 99.8%
   Mutants caught                    26 of 30, 18 of 20  27 of 30, 18 of 20
   ================================  ==================  ==================

3. Diagnosis
============

The tie cells on ``scan_out`` are gone, so no net has two drivers. The
allow entries for the lockup latch, the constant response bits and the
unread address and strobe bits match. The narrowed shift crossing entry
matches. With the M9 pins every 10.8 um the ground drop under the port map
fell from 2.61% to 1.18%. Every row of ``signoff/pending`` is therefore
removed, and the next whole run must end in SIGNOFF PASS.

The worst setup path runs from ``m_axis_tready`` to the enable of an egress
slot's clock gate, and the worst hold path is a scan shift path from the
hold-age table into the ingress slice. Hold at FF stands at +6.9 ps, which is
thin against the kit update's 12% more wire capacitance.

4. Not checked
==============

The DRC deck ran on 76 of the die's 378 windows, a sample that the command
draws. 35,439 markers in 12 rules that stock blocks also break were not
judged. The macros are black boxes in the GDS, taken as their LEF pins.
