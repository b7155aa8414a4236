.. ===========================================================================
.. b02_closure.rst : B0 layouts, drop-in and hold buffers
.. ===========================================================================

=====================================
Run B2: B0 Layouts, Drop-in and Hold
=====================================

1. Purpose
==========

Run B1 fixed B0's synthesis and RTL. This run took B0 through the tree,
routing, the GDS and the closing ECO three times (``make b0``), each time
with the settings that the layout before it called for, and held each
routed layout's views against A0's (``make views VIEWS_LEVEL=b0``, ``make
check-dropin``). The third layout is B0's.

.. table:: Settings of the three layouts

   ============================  ================  ================  ================
   Setting                       First             Second            Third
   ============================  ================  ================  ================
   Tree buffers                  RVT BUFx4 to x24  RVT BUFx4 to x24  the same, BUFx24
                                                                     root, BUFx12f to
                                                                     x24 trunk
   Bus tree aim before routing   +4 ps             -4 ps             -12 ps
   Delay at the clock ports      none              none              to A0 at SS, FF
   Internal hold margin          5 ps              5 ps              5 ps
   Stream inputs, min delay      -5 ps             0                 0
   AXI4-Lite inputs, min delay   -10 ps            -6 ps             -6 ps
   Outputs, min delay            -55 ps            -55 ps            -45 ps
   ============================  ================  ================  ================

2. Insertion delay
==================

The mean clock arrival at the registers, against A0's views as released
(323.0/226.9/173.0 ps on ``clk``, 343.6/243.6/186.9 ps on ``axil_clk``):

.. table:: Insertion delay of the three layouts, SS/TT/FF

   ====================  ==================  ==================  ==================
   Clock                 First (views)       Second (flow)       Third (views)
   ====================  ==================  ==================  ==================
   ``clk``               331.1/230.3/173.7   334.6/--/178.8      323.7/231.0/178.6
   ``axil_clk``          357.2/252.4/193.2   330.7/--/178.3      344.9/244.6/186.8
   Worst against A0      +13.6 ps            +11.6 ps            +5.6 ps
   ====================  ==================  ==================  ==================

The first layout's bus tree came 13.6 ps late at SS: its delay chain aimed
4 ps after the core tree before routing, the last buffer's size left it
9.8 ps after, and routing widened the gap by another 16 ps. The second
aimed 4 ps before and reached 12.1 ps before, since its chain's steps were
31 ps, and routing then made the core tree 3.6 ps deeper than the first's
on a placement that differed only in its hold constraints. Neither the tree
nor the chain can be aimed to 10 ps before routing.

The third layout therefore builds an early tree, from the strongest RVT
buffers at the root and trunk, and the closing ECO adds delay at each clock
port on the extracted layout, choosing the sizes that come nearest to A0's
SS and FF figures together:

.. code-block:: text

   clk insertion 323.6 ps at SS and 178.6 ps at FF, aim 323.0 and 173.0 ps: 0 delay buffers (), 323.6 and 178.6 ps estimated
   axil_clk insertion 322.1 ps at SS and 174.3 ps at FF, aim 343.6 and 186.9 ps: 1 delay buffers (BUFx12f_ASAP7_75t_R), 344.9 and 186.8 ps estimated

The core tree came out 0.6 ps after A0's at SS on its own and took no
delay; the bus tree took one BUFx12f. The views then agreed with the
estimate to 0.1 ps:

.. code-block:: text

   make check-dropin DROPIN_DEF=build/b0/closing/sctp_demux.def DROPIN_VIEWS=build/b0/views/b0
   pass  DEF pins                                       824 compared, 0 missing, 0 extra, 0 differ
   pass  abstract pins                                  824 compared, 0 missing, 0 extra, 0 differ
   pass  insertion delay clk ss                         323.7 ps against 323.0 ps, +0.7 ps, limit 10.0 ps
   pass  insertion delay axil_clk ss                    344.9 ps against 343.6 ps, +1.3 ps, limit 10.0 ps
   pass  insertion delay clk ff                         178.6 ps against 173.0 ps, +5.6 ps, limit 10.0 ps
   pass  hold at FF, s_axil_* inputs                    12.1 ps against 10.9 ps
   pass  hold at FF from A0's clock, s_axis_* inputs and m_axis_tready 15.8 ps against 15.6 ps (21.4 ps, clock +5.6 ps)
   pass  hold at FF from A0's clock, every output       72.8 ps against 57.3 ps (72.9 ps, clock -0.1 ps)
   check_dropin: pass, 19 items

The ``clk`` tree at FF is the figure nearest its limit (+5.6 ps), and the
stream inputs, as the top sees them from A0's clock, keep 0.2 ps over A0's
margin.

3. Hold buffers and utilization
===============================

.. table:: Routed hold buffers by load

   ========================  ==============  ==============  ========  ========  ========
   Load                      A0              Grade (F4)      First     Second    Third
   ========================  ==============  ==============  ========  ========  ========
   Scan inputs               6,428           1,025           859       774       954
   Flip-flop data inputs     2,496           2,529           3,028     2,888     2,354
   SRAM inputs               1,445           1,673           1,383     2,066     2,070
   Output ports              0               0               92        585       414
   Other cell inputs         620             1,305           1,956     1,687     1,503
   Total                     10,989          6,532           7,318     8,000     7,295
   Utilization, routed       59.7%           59.1%           59.4%     59.5%     59.4%
   ========================  ==============  ==============  ========  ========  ========

"Other cell inputs" are mostly the ports' input buffers, ahead of which the
repair pads an input's path. The third layout has 763 more hold buffers
than the grade, about what the drop-in margins cost at the ports: 414 at
the outputs, which A0 needs at 57.3 ps where the grade kept 51.8 ps, and the
AXI4-Lite inputs' 6 ps. The SRAM inputs take 397 more than the grade's,
because B0's SRAM clock pins arrive 4.3 ps after its register mean at FF.
The ingress slice's data inputs, the grade's largest group, took 1,987,
against the first layout's 2,255 with 5 ps more on the stream inputs.

The grade's count is not met. Three layouts with different causes in
front (the stream inputs' margin, the tree, the output margin) stayed 763
to 1,468 over it. The count stands in ``signoff/pending`` with the third
layout's figure. Utilization stayed at 59.4%, under the project's 60%,
with 61,772 routed cells.

4. Timing
=========

The closing ECO found nothing to repair on the third layout (setup +23.4 ps
at SS, hold +6.1 ps at FF with the flow's own port margins) and added only
the bus tree's delay buffer. ``signoff run --only slack,electrical`` on the
third layout:

.. code-block:: text

   sctp_demux_b0_f12: setup SS/TT/FF +31.4/+125.4/+172.1 ps, hold +21.6/+17.6/+8.6 ps
   sctp_demux_b0:     setup SS/TT/FF +198.4/+292.4/+339.1 ps, hold +21.6/+17.6/+8.6 ps

5. Not done
===========

- The second layout's views were not built; its figures are the closing
  ECO's own extraction, which agreed with the views to 0.1 ps on the
  first and third layouts.
- The gate branch skew was first measured on the second layout (127
  branches within 20.6 ps of the ungated mean at SS); the third layout's
  are within 23.8 ps at SS and 12.6 ps at FF.
