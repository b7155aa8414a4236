.. ===========================================================================
.. s12_repaired_layouts.rst : every level laid out with the repaired RTL
.. ===========================================================================

===================================================
Runs S12 and S13: Layouts of the Repaired RTL
===================================================

1. Cause
========

The repairs of the bus reset handshakes, the release queue and the cut DATA
header, and the gate on ``s_axis_tready``, are in the RTL of every level
from release 1.6, so the frozen level, the four-slot level, the grade and B0
were each laid out again in their locked outlines. The release queue adds
about 400 um2 of cells at synthesis (specification, section 7), and the
first layouts (runs S12, F9 and W10, working build folder, commit 0140ad5
with the stream ready gate) routed over the project's 60% ceiling:

.. code-block:: text

   frozen level  standard cells 10702.2 um2  utilization 61.6 %  cells 67848  buffers 15080
   grade         standard cells 10585.5 um2  utilization 60.7 %  cells 65668

The frozen level held 11,419 hold buffers (930 um2, BUFx2), most of them on
scan hops between clock gate branches and ahead of the ports' input
buffers. Run W10 stopped in global routing: the stock flow's power recovery
(``RECOVER_POWER``) reports power without naming a corner, which the router
refuses with several corners loaded. Run on the four-slot level's tree
database by hand, the router's own power recovery took its repair back,
since it saved no area:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 7.764, TNS -4.3, area +0.0%): it saved no area, or it cost slack.

2. Fix
======

Every level now orders its scan chains by clock gate and repairs hold with
the RVT delay cells, the settings that the grade and B0 had proved
(``flow/config.mk``), and the grade repairs internal hold against 5 ps of
flow margin before its closing ECO, as B0 does. Power recovery was dropped.
Runs S13, W11 and F10 are the second layouts:

.. table:: Layouts before and after the hold and scan settings

   ==========================  ===============  ===============  ===============
   Figure                      Frozen level     Four slots       Grade
                               S12, S13         W10, W11         F9, F10
   ==========================  ===============  ===============  ===============
   Utilization, routed         61.6%, 60.04%    --, 60.2%        60.7%, 60.2%
   Standard cells, routed      67,848, 63,638   --, 59,779       65,668, 64,889
   Setup at SS, functional     +62.5, +49.0 ps  --, +51.7 ps     +37.4, +33.1 ps
   Hold at FF                  +3.7, +10.6 ps   --, +11.0 ps     +10.5, +6.4 ps
   Hold cells, routed          11,419 BUFx2,    --, 2,512 HB1    --, 2,706 HB1
                               2,896 HB1
   ==========================  ===============  ===============  ===============

The path from the core reset synchronizer through the new gate to
``s_axis_tready`` meets its budget on every layout. On the four-slot
level's placed database it was the worst endpoint before the tree, at
+7.8 ps against the flow's 10 ps setup margin.

3. Area trials
==============

The start stays over the statement of work's 52% on every level: 53.0%
(frozen level), 52.9% (four slots), 53.0% (grade) and 53.2% (B0). Three
trials were synthesized, without layout, against the present RTL, each
measured as the start in the level's locked outline:

.. table:: Starting utilization of the trials

   =========================================  ============  ============  ============  ============
   Trial                                      Frozen level  Four slots    Grade         B0
   =========================================  ============  ============  ============  ============
   Present RTL                                53.00%        52.92%        52.99%        53.26%
   Units apart at the highest effort          52.84%        52.71%        52.83%        (has it)
   Queue of 28 entries, pointers wrapping     52.93%        52.64%        52.73%        52.97%
   at the depth
   Entries of 35 bits                         52.96%        52.84%        52.87%        53.11%
   All three                                  52.61%        52.41%        52.55%        52.98%
   =========================================  ============  ============  ============  ============

All three together passed the bench on every level and were proved equal to
their RTL on three levels. None reaches 52%, and 28 entries leave one entry
of margin on a 2,048-byte record followed by 32 chunks of 40 bytes (26
entries ran it at 941 beats per kcycle), so the trials were not adopted.
Units apart also needs B0's reset-bypass hook on every level, since the
synthesis builds the same redundant scan-bypass gate there.

4. Unchecked
============

The layouts of this record ran in the working build folder. Their sign-off
is the release run (record S14). No layout of the trials was made, so their
routed utilization is not known.
