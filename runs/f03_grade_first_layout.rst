.. ===========================================================================
.. f03_grade_first_layout.rst : first routed layout of the 1.2 GHz grade
.. ===========================================================================

================================================
Run F3: 1.2 GHz Grade, First Layout and Sign-off
================================================

1. Purpose
==========

The RTL freeze of run F2 (commit 64d70f2, with the faults of 074d620) taken
through the clock tree, routing and GDS by ``make f12``, and signed off
whole. It ran in the working build folder.

2. Results
==========

.. table:: First layout of the grade, the flow's figures

   =================================  ===========  ===========  ===========
   Figure                             Tree         Global       Extracted
                                                   route
   =================================  ===========  ===========  ===========
   ``clk`` latency, mean, SS          273.7 ps     273.3 ps     247.2 ps
   ``clk`` latency, spread, FF        30.0 ps      28.6 ps      21.0 ps
   Setup WNS, SS, functional          --           +10.9 ps     +18.3 ps
   Setup WNS, SS, ``scan_en`` free    -7.7 ps      +1.1 ps      +18.3 ps
   Hold WNS, FF                       +10.1 ps     +10.1 ps     +7.8 ps
   Utilization                        59.0 %       59.3 %       59.3 %
   SLVT share                         7.35 %       7.06 %       7.06 %
   =================================  ===========  ===========  ===========

The global route left 4 gcell edges over the derated capacity, all with free
tracks, and detailed routing ended with no violation and no antenna fault.

.. code-block:: text

   signoff run signoff/sctp_demux_f12.toml --record
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  faults       3 of 3 items passed
   figures: ... power_mw=103.76 period_ns=0.833 setup_slack_ns=0.021978 hold_slack_ns=0.007752 ...
   SIGNOFF PASS sctp_demux_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

3. Hold buffers
===============

``scripts/hold_causes.py`` on the final DEF counted 8,296 hold buffers,
each charged to the loads at the end of its chain: 4,579 to scan inputs,
1,539 to flip-flop data inputs, 1,405 to SRAM inputs and 773 to other cell
inputs. A walk of the 14,319 hops from one scan flip-flop to the next
through the final DEF, with the routed clock arrivals at FF, gave:

.. table:: Scan hops of the first layout

   ===========================  ==============  ==============
   Hop                          With buffers    Without
   ===========================  ==============  ==============
   Within one clock gate        15              5,972
   Between two gates            4,379           3,953
   ===========================  ==============  ==============

The routed skew of the buffered hops was 1.1 ps at the median, so the
buffers were put in at the tree stage, where the gated branches stood apart
by more. Run F4 orders the chains by gate.

4. Not done
===========

- The first sign-off of this layout (``full1``) is not counted: an own check
  rebuilt the level from a source copy that an earlier step had left with
  only the first RTL change while the sign-off ran, and its ``rtl`` check
  compared the new netlist with the wrong copy. The copy was made again and
  the level rebuilt, with the same final DEF, before the sign-off above.
- The own checks were not repeated on this layout; run F4 runs them on the
  closed one.
- The flow view put the scan enable's paths to clock gate enables at -7.7 ps
  after the tree, against the test inputs' budget of half a period.
