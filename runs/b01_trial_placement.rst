.. ===========================================================================
.. b01_trial_placement.rst : B0 area recovery and trial placement
.. ===========================================================================

=========================================
Run B1: B0 Area Recovery, Trial Placement
=========================================

1. Purpose
==========

B0 is one layout in A0's outline for both speed bins. The grade's synthesis
at its RTL freeze (7,678.3 um2 of standard cells, 10,182.5 um2 of macros)
would start at 52.3% of A0's 34,152 um2 core, over the 52% start of the
statement of work, which allows 7,576.6 um2 of cells. This run found where
101.7 um2 could come from, and placed the result in A0's outline at 833 ps
before B0's RTL freeze (specification sections 14.3 and 14.4).

2. Syntheses
============

Every synthesis below reads the grade's patched copy on the updated kit at
its periods. Only the synthesis settings differ. Areas are the cells' LEF
sizes, as the outline script counts them. The worst slack is synthesis's
own estimate at SS.

.. table:: Trial syntheses of the grade's copy

   ====================================  ===========  =========  ============
   Synthesis                             Cells, um2   Start      Est. worst
   ====================================  ===========  =========  ============
   Grade (flat, high effort)             7,678.3      52.30%     -154.8 ps
   Flat, constant and equal registers    7,742.4      52.49%     -156.6 ps
   free
   Flat, 2% path derate in place of 5%   7,633.0      52.17%     -212.2 ps
   Every module apart                    7,655.3      52.23%     -90.0 ps
   Nine units apart, high effort         7,582.8      52.02%     -126.7 ps
   Nine units apart, 4% derate           7,582.3      52.02%     -83.5 ps
   Nine units apart, highest effort      7,568.0      51.97%     -111.4 ps
   ====================================  ===========  =========  ============

Letting synthesis drop constant and equal registers removed only 10 of
14,274 and grew the rest, so the registers that sign-off pairs by name cost
nothing here. A smaller path derate gave little area for 57 ps of estimated
slack. Building the nine units of the top apart, each within its own borders,
gave most of the recovery, and the highest effort the rest. B0 takes the
last line (commit 3d80e82 adds the settings to the synthesis script, and
the Makefile's level table sets them for B0 alone).

The grade's netlist was attributed to its units by a synthesis that
optimizes across the borders and then groups the cells into their modules
(``set_keep_hierarchy -all -across``). It gave exactly the grade's 49,122
cells and 17,653.853 um2 of Liberty area, so it is the grade's netlist
with its cells sorted by module. ``scripts/unit_area.py`` sums each unit's
cells:

.. code-block:: text

   unit                      cells   cell um2    grade         B0
   u_chunk_buffer             8828     2083.0    2083.0   ->   2481.6
   u_reorder_manager         10993     1422.3    1422.3   ->   1369.7
   u_assoc_lookup             7558      986.5     986.5   ->    998.8
   u_rewriter                 5765      926.3     926.3   ->    535.5
   u_core_regs                6351      858.6     858.6   ->    813.2
   u_chunk_splitter           4988      751.5     751.5   ->    754.3
   u_session_stage            1873      275.3     275.3   ->    278.5
   u_ingress_slice            1471      273.3     273.3   ->    288.9
   top and reset sync         1061       62.7      62.7   ->      5.5
   u_axil_bridge               225       38.8      38.8   ->     41.9
   all                       49113     7678.3    7678.3   ->   7568.0

The chunk buffer and the rewriter trade about 390 um2 between them, the
read-data selection that falls on either side of their border, and
together they change by +7.8 um2. The recovery is in the reorder manager
(-52.6 um2), the register block (-45.4 um2) and the logic between the units
(-57.2 um2), with small growth elsewhere. It is spread over many cell
types, the largest being 1,130 fewer INVx1 (49 um2) and 410 fewer AO32x1
(48 um2). The registers are the same 14,274.

3. Trial placement
==================

``make b0-place`` placed B0's synthesis on A0's outline (die 267.84 x
133.92 um, core 263.52 x 129.60 um) with the 48 spare clusters, and
``make LEVEL=sctp_demux_b0 flow-classes CLASS_SLACK_PS=42`` grouped the
placed endpoints at SS with ideal clocks:

.. code-block:: text

   starting utilization               52.0 %
   [INFO DPL-0009] Utilization: 57.0%
   endpoints below 42 ps: 174
   unit u_assoc_lookup                   43  worst     -19.2
   unit u_chunk_buffer                    8  worst       1.2
   unit u_chunk_splitter                  1  worst      16.0
   unit u_reorder_manager                47  worst      22.5
   unit u_rewriter                       75  worst      14.0
   class     -19.2      1  u_assoc_lookup.aged_pulse <- u_assoc_lookup.decide[*]
   class     -16.6      1  u_assoc_lookup.update_visited <- u_assoc_lookup.decide[*]
   class       6.0     22  u_assoc_lookup.slot_index[*][*] <- u_assoc_lookup.decide[*]
   class      14.0     12  u_rewriter.u_egress.m_axis_tdata[*] <- u_rewriter.return_block[*]
   class      23.4     55  u_rewriter.u_egress.m_axis_tdata[*] <- m_axis_tready
   class      28.9     34  u_reorder_manager.u_hold.age[*][*] <- u_reorder_manager.u_hold.tick_count[*]

.. table:: Placed endpoints, grade's freeze against B0's trial

   =================================  ===============  ===============
   Figure                             Grade (run F2)   B0 (run B1)
   =================================  ===============  ===============
   Starting utilization               51.9%            52.0%
   Placed utilization                 56.7%            57.0%
   Placed standard cells and macros   19,509 um2       19,425 um2
   Endpoints below 0 ps               4                2
   Endpoints below 42 ps              44               174
   Endpoints below 167 ps             2,940            3,107
   Worst slack                        -31.8 ps         -19.2 ps
   Window update, worst               -0.2 ps          +22.5 ps
   ``m_axis_tdata`` from the queue    +24.0 ps         +14.0 ps
   ``m_axis_tready`` select           above 42 ps      +23.4 ps
   =================================  ===============  ===============

The recovered area survived placement: B0's placed cells and macros take
84 um2 less than the grade's (19,509 um2 in the placement of the grade's
closed layout). The worst endpoint is 12.6 ps better. More
endpoints lie between 0 and 42 ps, most of them the egress slice's
``m_axis_tready`` select and the lookup's slot writes, which the unit
borders keep from being built together with their neighbours. No class is
new and all lie within the repair that closed the grade, so B0 makes no RTL
change of its own.

4. Clock tree trials
====================

The placed design took several trees, each in a flow variant of its own
(``make LEVEL=sctp_demux_b0 b0-tree-trial``), timed with placement
parasitics after the tree. The first four ran on the trial placement, the
rest on the placement of B0's first layouts (run B2), which came out with a
deeper tree from the same settings.

.. table:: Tree trials, mean insertion before routing

   ======================================  ==========  ==========  ===========  =============
   Tree                                    ``clk`` SS  ``clk`` FF  Utilization  Hold buffers
   ======================================  ==========  ==========  ===========  =============
   Trial placement
   Tree builder's own buffers              367.8 ps    198.0 ps    59.5%        7,952
   RVT BUFx12f, x16f, x24                  345.1 ps    190.3 ps    59.9%        --
   RVT BUFx4 to BUFx24                     349.6 ps    189.1 ps    59.7%        7,903
   The same, 20 ps skew limit              426.6 ps    229.2 ps    60.3%        --
   Placement of run B2
   RVT BUFx4 to BUFx24                     365.6 ps    192.6 ps    --           --
   LVT BUFx4 to BUFx24                     288.8 ps    168.4 ps    --           --
   LVT root and trunk, RVT leaves          300.7 ps    177.6 ps    --           --
   RVT, BUFx24 root, BUFx12f to x24 trunk  347.9 ps    193.4 ps    --           --
   ======================================  ==========  ==========  ===========  =============

A0's own tree read 351.6 ps at SS at the same point of its flow and 323.0
ps in its views after routing, 28.6 ps less; B0's first layout lost 34.6 ps
to routing. The tree builder's own choice came 18 ps later than the RVT
list, and the skew limit deepened the tree by 77 ps and pushed utilization
over 60%. The same RVT list gave 349.6 and 365.6 ps on two placements, so
the tree's depth alone cannot be aimed to the 10 ps that drop-in allows.
An LVT tree is early enough at SS, but its FF to SS ratio (0.58) is not
A0's (0.54), so padding it up to A0 at SS would put it 12 ps late at FF.
The RVT tree with the strongest buffers at its root and trunk is 18 ps
earlier at SS and keeps RVT scaling, so the routed tree comes out ahead of
A0's and the closing ECO can add the rest at each clock port (run B2).

All of the first four trees carried the first constraints of B0's flow,
which repaired the stream inputs against 6 ps more than the grade. Counted
by unit, 2,919 hold buffers served the ingress slice's data inputs against
the grade's 2,007, so that extra margin cost about 900 buffers, while the
grade's stream inputs had kept 19.8 ps at FF, over A0's 15.6 ps, without
it. A fifth trial with the internal hold margin at 4 ps and the stream
inputs at 10 ps more gave 7,338 hold buffers (59.6%), 2,854 of them at the
ingress slice.

5. Not done
===========

- The trial trees were timed with placement parasitics only. Their
  insertion delays are compared with A0's routed views through A0's own
  ratio at the same point of its flow, which is an estimate.
