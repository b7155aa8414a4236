.. ===========================================================================
.. s03_signoff_pass.rst : whole sign-off run with make signoff
.. ===========================================================================

==========================================
Run S3: Sign-off Pass
==========================================

1. Purpose
==========

``make signoff`` ran on the sources of commit 87dc10b, with
``SIGNOFF_FLAGS=--record``. The RTL, constraints and layout scripts were
those of run S2, so the content stamps kept the synthesized netlist and the
routed database, and the command went straight to the sign-off run and the
project's own checks. The bench had gained its twelfth run, ``model_traces``,
and ``signoff/pending`` was empty.

2. Results
==========

The sign-off command passed every check that applies, in both modes:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass  scan-shift SCAN_NETLIST=build/flow/results/asap7/sctp_demux/base/6_final.v
   pass  xcheck
   pass  cell-report CELL_REPORT_INPUT=build/flow/results/asap7/sctp_demux/base/6_final.def
   pass  check-floorplan FLOORPLAN_STAGE=6_final
   pass  check-clocks

Every figure equals that of run S2, so the flow rebuilt the same layout from
the same sources. The record file was rewritten with the same 18 figures.
The clock check read these arrivals at the register clock pins (ps):

.. code-block:: text

   group      corner      pins     mean      min      max   spread
   clk        slow       14177    302.9    285.2    316.5     31.3
   axil_clk   slow          88    323.6    322.9    324.1      1.1
   SRAMs      slow           9    297.4    257.6    315.7     58.1
   clk        fast       14177    163.7    150.8    172.1     21.3
   axil_clk   fast          88    175.5    174.6    176.1      1.5
   SRAMs      fast           9    175.3    158.3    194.1     35.8

3. Not checked
==============

As in S2, the DRC deck ran on 76 of the die's 378 windows and did not judge
the 35,439 markers in rules that stock blocks also break, and the macros are
black boxes in the GDS. The record check compares nothing in a run that
writes the record; the next run without ``--record`` compares against it.
