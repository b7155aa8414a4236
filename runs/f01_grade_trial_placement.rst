.. ===========================================================================
.. f01_grade_trial_placement.rst : trial placement of the 1.2 GHz grade
.. ===========================================================================

====================================================
Run F1: 1.2 GHz Grade, Trial Synthesis and Placement
====================================================

1. Purpose
==========

The first run of ``sctp_demux_f12``: revision 2's copy of the RTL with an
empty grade patch, synthesized on the updated kit at 833 ps and placed on
an outline sized from that synthesis, with no spare cells. It measured where
the 167 ps that the shorter period takes away are missing, class by class,
before any RTL change. It ran on commit e022b74 with ``make f12-synth`` and
``make LEVEL=sctp_demux_f12 place``, and was repeated on a clean worktree of
that commit for the path report below.

2. Synthesis
============

.. code-block:: text

   cells 48525
   registers 14266
   worst slack -142.1172
   FLOW-040 ... the clock of 833 ps is missed by 47 ps, by an estimate of the layout
   FLOW-046 the latest path runs from u_reorder_manager.held_loss[0] to u_reorder_manager.bypass_cum[25]

The outline script sized a die of 268.92 x 134.46 um around 7,637 um2 of
cells at 52%.

3. Endpoints by class
=====================

``make f12-classes CLASS_SLACK_PS=42`` timed the placed design at SS in the
functional mode, with scan flip-flops, clock gates, OCV derates and
uncertainty, on ideal clocks. Of 159 endpoints under 42 ps (5% of the
period), 26 were below 0:

.. code-block:: text

   endpoints below 42 ps: 159
   unit u_assoc_lookup                   20  worst     -10.0
   unit u_chunk_splitter                 26  worst       2.9
   unit u_core_regs                       6  worst      18.3
   unit u_reorder_manager                52  worst     -22.1
   unit u_rewriter                       52  worst     -18.0
   class     -22.1     23  u_reorder_manager.bypass_cum[*] <- u_reorder_manager.held_blocks[*]
   class     -18.0     37  u_rewriter.u_egress.m_axis_tdata[*] <- u_rewriter.return_block[*]
   class     -13.6      1  u_reorder_manager.u_hold.hold_index[*] <- u_reorder_manager.u_hold.age[*][*]
   class     -13.0      4  u_reorder_manager.bypass_cum[*] <- u_reorder_manager.held_gain[*]
   class     -11.8      5  u_reorder_manager.bypass_cum[*] <- u_reorder_manager.u_state_macro.u_macro/rd_out[*]
   class     -10.0      1  u_assoc_lookup.live1 <- u_assoc_lookup.active_h1[*]
   class      -9.5      2  u_rewriter.u_egress.queue_count[*] <- m_axis_tready

Below 167 ps there were 3,210 endpoints, below 100 ps 727 and below 60 ps
234. Specification section 13.3 gives the table by unit and the three
classes that hold most of them.

4. The window update
====================

The worst path of the trial is the window update's loop. Its first 422 ps
are the held-block reserve check, two adders and a comparison from the held
count, before the commit logic and the cumulative TSN:

.. code-block:: text

   ^ u_reorder_manager.held_blocks[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)    0.0
   v u_reorder_manager.held_blocks[0]$_DFF_P_/QN                          82.8
   ...  (MAJx2, four XNOR2, two OAI21)
   v _053810_/Y (AND2x2_ASAP7_75t_L)                                     422.1
   ...  (commit logic)
   ^ u_reorder_manager.bypass_cum[16]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)     781.4
   -22.1   slack (VIOLATED)

The report comes from ``make LEVEL=sctp_demux_f12 flow-path
PATH_FROM='*/CLK' PATH_TO='u_reorder_manager.bypass_cum*/D'``.

5. Decisions
============

- The reserve check is formed in the read cycle and registered (run F2).
- ``m_axis_tready`` is taken off the egress slice's clock gate enables and
  the output register holds under a select (run F2).
- The lookup's entry read (``active_h1`` to ``live1``, -10.0 ps) is the
  learn loop and stays; it is left to Vt and placement.
- No pipeline stage is added: the 20 cycles of latency stay.

6. Not done
===========

The trial placement had no spare cells and an outline that was not yet
fixed. Its timing is on ideal clocks; the tree, hold repair and routing were
not run on it.
