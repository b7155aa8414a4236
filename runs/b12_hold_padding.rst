.. ===========================================================================
.. b12_hold_padding.rst : B0's hold buffers, its port and crossing margins
.. ===========================================================================

===============================================================
Runs B12 to B17: B0's Hold Buffers and the Margins They Carried
===============================================================

1. Cause
========

B0's layout of release 1.6 (run B11) held 7,561 routed hold buffers against
the grade's 6,532, which B0's own check holds it to. B0's previous layout
of the same settings (run B9) had 6,326. The logs of B11's tree stage show
where they came from. Its first repair, with the delay cells, found 2,068
ends under the margin and inserted 4,743 buffers. The second repair, with
the plain buffers, found one end under it (-9.5 ps, at an SRAM input), yet
inserted 1,640 more, while the worst slack stayed above the 5 ps margin
from its fifth step on (6.5 ps, then 8.5 ps at the end). The global routes
added 1,020 and 163 more, the latter for 175 ends that the router reported
as meeting the margin too narrowly. The router's hold repair pads ends that
already meet the margin, for coupling and variation, and more where the
tree holds skew on purpose, as B0's does
(``tools/logs/b0_hold_padding.txt``). The count between two layouts of the
same settings therefore moves with how many ends land just above the
margin. B11's buffers were 3,491 HB1, 1,043 HB2, 873 HB3 and 441 HB4 delay
cells, and 1,581 BUFx2 and 132 BUFx4.

2. Trials on B11's placement
============================

The tree stage, the global routes and detailed routing were run again from
B11's placed database in two variants of the flow, with the router asked to
pad only the ends that miss the margin:

.. table:: Hold buffers of the trials, routed, before the closing ECO

   ==========================================  ============  ===============  ===========
   Variant                                     Hold buffers  Hold at FF,      Utilization
                                                             global routes
   ==========================================  ============  ===============  ===========
   B11 as built (both repairs pad)             7,561         +8.4 ps          60.8%
   a: the plain-buffer repair pads no more     6,849         +8.4 ps          60.6%
   b: neither repair pads beyond the margin    2,986         +5.2 ps          59.8%
   ==========================================  ============  ===============  ===========

In variant a the delay-cell repair of the global routes took up the
padding (2,103 buffers). Variant b was taken: B0's flow sets
``HOLD_MISSED_ONLY``, and both repairs at both stages pad only the ends
that miss the margin. The margin and the constraints' 8 ps of hold
uncertainty stand for coupling and variation; what misses after detailed
routing is left to the closing ECO.

3. Layouts
==========

Each layout below is B0's full flow and closing ECO in the working build
folder, judged by the hold-buffer count, the drop-in check of both bins,
the clock check and sign-off's ``--only slack,electrical`` of both bins.

**B12** (port margins as in release 1.6: stream inputs 5 ps, AXI4-Lite
inputs 10 ps, outputs 45 ps). The closing ECO first stopped on its own
check: with hold misses after routing it now repaired hold, and the repair
shifted the bus tree's root, on which the clock aim's delay buffer stood
until legalization. The ECO now locks the cells that drive clock nets
before its repairs. The layout then held 3,052 hold buffers, but with no
padding each port kept about what its minimum delay in the layout
constraints asked for:

.. code-block:: text

   FAIL  hold at FF, s_axis_* inputs and m_axis_tready  11.1 ps against 15.6 ps
   FAIL  hold at FF from A0's clock, s_axis_* inputs and m_axis_tready 7.3 ps against 15.6 ps (11.1 ps, clock +3.8 ps)

**B13** (stream inputs 20 ps, AXI4-Lite inputs 15 ps, outputs 45 ps): 2,878
hold buffers. The closing ECO could add no delay buffer to the bus tree,
which then landed 7.8 ps before A0's at FF and took that from the bus
outputs:

.. code-block:: text

   FAIL  hold at FF from A0's clock, every output       54.2 ps against 57.3 ps (62.0 ps, clock -7.8 ps)

**B14** (bus outputs 55 ps): 2,795 hold buffers, all 19 drop-in items in
both bins, the bus tree 26.1 ps after the core tree at SS, sign-off slack
passing in both bins (setup +45.1 ps at 1.2 GHz, hold +2.1 ps), routed at
60.2%. Its views' crossings, though, allowed ``axil_clk`` at most 22.7 ps
after ``clk`` and 24.7 ps before it at FF, against A0's 17.7 and 30.7 ps
(run B11's padded layout allowed 18.0 and 55.3 ps).

**B15** (the crossings repaired against 20 ps more hold uncertainty into
``axil_clk`` and 33 ps more out of it). The closing ECO turned the core
tree's root to LVT, since routing left the tree 11.3 ps after A0's at SS,
and gave the bus tree one delay buffer, both timed on estimated wires. On
the routed wires a crossing then missed hold, which the ECO refused:

.. code-block:: text

   fast min     -4.7  u_core_regs.bus_read_data[26]$_DFFE_PP_/QN -> u_axil_bridge.s_axil_rdata[26]$_DFFE_PP_/D

The ECO now repairs again on the extracted wires, in up to three passes,
until no path fails and no slew or capacitance is over its limit, and a
hold repair is followed by a repair of the slews its buffers push over. On
B15 the second pass cured the hold miss and left one slew 6.3 ps over its
limit (``rebuffer2415/Y``), which the third pass cured. Each pass after
the first, though, took every cell changed since the frozen layout as its
own: it let the aim's new clock buffers move and routed 82 nets again each
time.

**B16** (the same settings). Each pass after the first now takes the cells
as the pass before left them, locks every cell that drives a clock net,
and routes again only the nets of the cells it adds or resizes: 58 nets in
the second pass and 2 in the third. The flow's results are B15's, and so
are the hold-buffer count, the utilization and the clocks; the views give
27.0 ps at the stream inputs (27.4 on B15), and sign-off's setup at 1.2 GHz
is +0.8 ps. The grade's closing ECO and the kit-update ECO pass after their
first pass and rebuilt to their released DEFs.

.. table:: B0's figures by layout (1.2 GHz bin where the bins differ)

   ==================================  ========  ========  ========  ========  ========  ========
   Figure                              B11       B12       B13       B14       B15       B16
   ==================================  ========  ========  ========  ========  ========  ========
   Hold buffers                        7,561     3,052     2,878     2,795     2,822     2,822
   Utilization, routed                 60.8%     59.8%     60.0%     60.2%     59.9%     59.9%
   Hold at FF, ``s_axil_*``, views     15.6 ps   13.5 ps   20.9 ps   19.2 ps   19.6 ps   19.6 ps
   Hold at FF, streams, views          31.8 ps   11.1 ps   31.2 ps   26.0 ps   27.4 ps   27.0 ps
   Hold at FF, outputs, views          74.2 ps   63.5 ps   62.0 ps   64.7 ps   62.7 ps   62.7 ps
   Drop-in items                       19        17        18        19        19        19
   ``axil_clk`` after ``clk``, SS      20.3 ps   --        --        26.1 ps   21.8 ps   21.9 ps
   Crossings, ``axil_clk`` late/early  18.0/     --        --        22.7/     31.8/     31.7/
   at most, FF                         55.3 ps                       24.7 ps   71.9 ps   71.9 ps
   Sign-off setup, SS                  +14.9 ps  +48.2 ps  +24.0 ps  +45.1 ps  +0.6 ps   +0.8 ps
   Sign-off hold, FF                   +9.3 ps   +0.7 ps   +1.1 ps   +2.1 ps   +2.4 ps   +2.4 ps
   ==================================  ========  ========  ========  ========  ========  ========

B15's and B16's setup slack at 1.2 GHz is on ``m_axis_tready`` into the egress
register, an input path whose slack the root's turn to LVT took: the turn
made the tree 14.5 ps earlier at SS, to bring it within 10 ps of A0's
insertion, and the ECO's own timing put that path at +4.8 ps after it.

4. Release
==========

**B17** is B0's release 1.6.1, from a clean clone (record S15).

5. Unchecked
============

Runs B12 to B16 ran in the working build folder; only their drop-in, clock,
hold-buffer, floorplan and slack checks were run. With the scripts of run
B16, the frozen level, the kit-update ECO, the grade with its closing ECO
and the four-slot level were built again in the working build folder, and
each gave its released final DEF (ac49e7a4..., 1e7bef1f... and
88efe50e...); their sign-offs were not run again.
