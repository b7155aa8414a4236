.. ===========================================================================
.. b08_dropin_clocks.rst : B0's bus input hold and the gap between its trees
.. ===========================================================================

=====================================================
Runs B8 and B9: B0's Bus Input Hold and Tree Gap
=====================================================

1. Cause
========

Release 1.5.1 left two of B0's own items open (run B7): the AXI4-Lite
inputs kept 7.5 ps of hold at FF in B0's views against A0's 10.9 ps, and the
``axil_clk`` tree landed 30.4 ps after ``clk`` at SS against the clock
check's 30 ps. The flow repaired the bus inputs against a margin set on
release 1.5's layout, and the closing ECO aimed each tree at A0's insertion
on its own: turning the ``clk`` root to LVT gained more at SS than at FF and
left ``clk`` 5.6 ps under A0's at SS and 4.5 ps over it at FF, while the bus
tree's RVT delay buffer put it over A0's at SS.

The first layout with the repaired RTL and a shifted aim (run B8) showed the
limit of RVT delay buffers: aiming the bus tree 5.6 ps lower at SS and 4.5 ps
higher at FF, the ECO could only add 21 ps at SS with 12 ps at FF.

.. code-block:: text

   axil_clk insertion 330.2 ps at SS and 175.9 ps at FF, aim 338.0 and 191.4 ps: 1 delay buffers (BUFx12f_ASAP7_75t_R), 351.3 and 187.6 ps estimated
   clk      slow  317.4   axil_clk  slow  351.1   (gap 33.7 ps)

2. Fix
======

The AXI4-Lite inputs are repaired against 10 ps less minimum input delay in
B0's layout constraints (6 ps before). The closing ECO aims each tree at A0's
insertion again, but a clock after the first is kept within
``ECO_INSERTION_GAP_PS`` (25 ps, 5 ps under the check's limit for the
estimate) of the first clock's landed insertion at both corners, and the
delay buffers may be LVT, whose delay falls less from FF to SS. Run B9:

.. code-block:: text

   clk trunk buffers turned to LVT: 4, 317.4 ps at SS and 177.5 ps at FF extracted
   axil_clk insertion 330.2 ps at SS and 175.9 ps at FF, aim 343.6 and 186.9 ps: 1 delay buffers (BUFx12f_ASAP7_75t_L), 341.9 and 184.3 ps estimated
   pass  axil_clk against clk insertion delay, slow        24.5 ps within  30.0 ps  (341.9 and 317.4 ps)
   pass  hold at FF, s_axil_* inputs                    16.1 ps against 10.9 ps
   check_dropin: pass, 19 items

.. table:: B0's two items before and after

   ====================================  ==============  ==============
   Figure                                Run B7          Run B9
   ====================================  ==============  ==============
   ``axil_clk`` after ``clk``, SS        30.4 ps         24.5 ps
   Hold at FF, ``s_axil_*``, views       7.5 ps          16.1 ps
   Hold at FF, streams, views            27.4 ps         33.9 ps
   Hold at FF, outputs, views            73.1 ps         72.4 ps
   ``clk`` insertion, SS/TT/FF           317.3/227.6/    317.5/227.7/
                                         176.8 ps        177.5 ps
   ``axil_clk`` insertion, SS/TT/FF      347.6/245.3/    341.9/241.6/
                                         186.4 ps        184.3 ps
   ====================================  ==============  ==============

A0's figures in the drop-in check are the released ones
(``b0/a0_views``), since the frozen level's present layout carries the
repairs and has its own tree.

3. Unchecked
============

Runs B8 and B9 ran in the working build folder; the release run signs B0
off (record S14).
