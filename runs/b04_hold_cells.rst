.. ===========================================================================
.. b04_hold_cells.rst : B0 hold buffers and tree aim, fourth layout
.. ===========================================================================

==============================================
Run B4: B0 Hold Repair with Delay Cells
==============================================

1. Purpose
==========

B0's released layout (run B3) left two of its own targets open: 7,560
routed hold buffers against the grade's 6,532, and the stream inputs' hold
at FF as a top closed to A0's clock sees it, 13.7 ps against A0's 15.6 ps.
This run changed three settings of B0 alone, each for a cause read in run
B3, and took the same netlist (ebe7fb47...) through the layout flow, the
closing ECO, both bins' views and the drop-in check in the working build
folder.

2. Causes and fixes
===================

Hold buffers. The hold repair picked BUFx2 for every hold buffer, because
the platform bars the HB delay cells through its ``*xp*`` pattern. On the
updated kit's FF Liberty, with 1 fF of load, BUFx2 gives 15.9 ps and
HB1xp67 to HB4xp67 give 18.0, 27.1, 37.1 and 48.3 ps, HB1xp67 in 80% of
BUFx2's area. Most of run B3's hold buffers stood in chains of three or
more ahead of the ports' input buffers and the SRAM inputs. B0's flow now
frees the four RVT delay cells around each timing repair of the tree stage
and of the global routes (``flow/hold_cells.tcl``, ``HOLD_CELLS``), and a
second repair with the plain buffers then takes the endpoints whose setup
slack is too small for a delay cell.

Stream inputs. The views read the stream inputs' paths 21 ps longer at FF
than the flow does, so run B3 kept the common constraints there and had
21.6 ps of margin. A top closed to A0's clock takes B0's clock shift at FF
off that margin, and the tree moved 7.9 ps after A0's on the released
layout. The flow now repairs the stream inputs and ``m_axis_tready``
against 5 ps less minimum input delay, which covers a tree up to 10 ps
late.

Insertion. The core tree came out of routing later than before, on the
same tree: 336.7/185.2 ps at SS/FF against run B3's 328.5/181.0 ps and
A0's 323.0/173.0 ps, beyond the 10 ps of drop-in. The closing ECO could
only add delay. It now turns the RVT buffers of a late clock's trunk to
their LVT twins, a level at a time from the port, while both corners come
nearer the aim. The twins share footprint and pins, so their wires stay.
LVT gains about twice as much at SS as at FF (BUFx24 with 30 fF: 12.1 ps
at SS and 5.5 ps at FF), which matches a tree that is late at both.

.. code-block:: text

   clk trunk buffers turned to LVT: 1, 321.9 ps at SS and 180.2 ps at FF extracted
   clk insertion 321.9 ps at SS and 180.2 ps at FF, aim 323.0 and 173.0 ps: 0 delay buffers (), 321.9 and 180.2 ps estimated
   axil_clk insertion 323.6 ps at SS and 173.0 ps at FF, aim 343.6 and 186.9 ps: 1 delay buffers (BUFx12f_ASAP7_75t_R), 345.1 and 184.9 ps estimated

Only the root was turned. Turning the next level would have left SS
further below its aim than FF above.

3. Results
==========

Both bins' drop-in checks passed all 19 items on this layout's views:

.. code-block:: text

   pass  insertion delay clk ss                         322.1 ps against 323.0 ps, -0.9 ps, limit 10.0 ps
   pass  insertion delay clk ff                         180.1 ps against 173.0 ps, +7.1 ps, limit 10.0 ps
   pass  insertion delay axil_clk ff                    185.0 ps against 186.9 ps, -1.9 ps, limit 10.0 ps
   pass  hold at FF, s_axis_* inputs and m_axis_tready  24.7 ps against 15.6 ps
   pass  hold at FF from A0's clock, s_axis_* inputs and m_axis_tready 17.6 ps against 15.6 ps (24.7 ps, clock +7.1 ps)
   pass  hold at FF from A0's clock, every output       70.4 ps against 57.3 ps (72.3 ps, clock -1.9 ps)
   check_dropin: pass, 19 items

The hold buffers by load, with each buffer charged to the loads at the end
of its chain, are given below beside run B3's.

.. table:: Routed hold buffers by load, runs B3 and B4

   ========================  ==============  ==============  ==============
   Load                      Grade (F4)      B0 (B3)         B0 (B4)
   ========================  ==============  ==============  ==============
   Scan inputs               1,025           888             1,432
   Flip-flop data inputs     2,529           1,756           2,682
   SRAM inputs               1,673           1,694           1,101
   Output ports              0               538             48
   Other cell inputs         1,305           2,684           493
   Total                     6,532           7,560           5,756
   ========================  ==============  ==============  ==============

Of the 5,756, 4,535 are delay cells (2,885 HB1xp67, 758 HB2xp67, 649
HB3xp67, 243 HB4xp67) and 1,221 are BUFx2 or BUFx4. The tree stage put in
4,011 with the delay cells and 1,111 in the second repair, and the global
routes 542 and 108. Chains are shorter, so fewer buffers sit ahead of the
input buffers and the outputs, and more are charged to the flip-flop
inputs at the chain ends.

``signoff run --only slack,electrical,clocks`` of the 1.2 GHz bin passed:
setup +31.2/+125.7/+170.7 ps and hold +31.2/+19.8/+10.0 ps at SS/TT/FF.
The 1.0 GHz bin was not timed on this layout in the working folder. The
SRAM paths of the 1.2 GHz bin (``make LEVEL=sctp_demux_b0 b0-sram-paths``)
count 51 endpoints within 74 ps, the worst 37.6 ps (``bypass_valid`` from
the state macro), and the 1.0 GHz bin none.

4. Not done
===========

- The tree itself was not aimed. Routing moved the same tree by 8 ps at SS
  between runs B3 and B4, and the closing ECO absorbs that on the
  extracted layout.
- The second repair with plain buffers also pads endpoints that meet hold
  narrowly. It was kept, since the count is under the grade's with it.
- The flow's clock latency on global routes is 24 to 33 ps later at SS
  than extraction gives. The port margins are set against the views, not
  against that estimate.
