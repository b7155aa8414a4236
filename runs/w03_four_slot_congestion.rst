.. ===========================================================================
.. w03_four_slot_congestion.rst : congestion and SRAM clock pins, four slots
.. ===========================================================================

==================================================
Run W4: Four-slot Congestion and SRAM Clock Pins
==================================================

1. Purpose
==========

The four-slot level ``sctp_demux_w4`` closed with far more global route
overflow than the eight-slot level and with its worst SRAM clock pin 28.5 ps
ahead of the register mean at SS, against 10.3 ps on the eight-slot level.
Both are within their targets. This run finds where the overflow lies and
why the bank 0 clock pins are early, on the layout of release 1.2 (commit
070064f), which stays as it is in this release.

Both levels were rebuilt in a separate build folder from a later tree with
no layout change. Their placed, clock tree and final DEFs are byte for byte
those of the release build. ``make place-report`` ran the congestion report
on each level's placed design, and ``make check-clocks`` the clock check on
each final layout. Placement of cells, the routes of single nets and the SRAM
clock paths were read from the DEFs and from timing reports on the routed
databases.

2. Overflow
===========

2.1 Where it lies
-----------------

The congestion report's global route at placement gives the same figures as
run W1:

.. code-block:: text

   region                     overflow  gcell edges
   south pin edge                    2            2
   north pin edge                   38           23
   channel at 149 um                 0            0
   channel at 199 um                 0            0
   whole die                       223          185

   M6              588998        181618           30.84%             2 /  0 / 206
   Total          3990104        749053           18.77%             5 /  0 / 223
   [INFO GRT-9011] Tightest area (115.1, 125.4) (117.4, 128.0) um: 102% of what detailed routing can fill

Every overflowed edge is a horizontal one, and 206 of the 223 tracks are on
M6. The markers were sorted by the macro or region that each lies over. The
table below gives the result at placement and after the flow's global route.

.. table:: Overflowed gcell edges of the four-slot level

   ==============================================  ===================  ===================
   Region                                          Placement            Global route
   ==============================================  ===================  ===================
   Over the window macro (x 115.2 to 131.9 um)     102 edges, 118 trk   118 edges, 137 trk
   Over bank 0 high (x 132.0 to 148.8 um)          56 edges, 63 trk     55 edges, 64 trk
   North pin edge above both (x 114.9 to 145.6)    23 edges, 38 trk     32 edges, 43 trk
   Elsewhere                                       4 edges, 4 trk       none
   Total                                           185 edges, 223 trk   205 edges, 244 trk
   ==============================================  ===================  ===================

The edges over the macros lie between y = 86 and 124 um, the upper half of
the macro row. Of the 158 at placement, 106 lie in the gcell rows under the
M8 supply strap pairs (y = 4.86 + 5.4 k um), where each M5 strap of the
SRAM grid crossing them stacks vias through M6. Those edges have 1 to 4 M6
tracks left. The other 52 have 6.

2.2 Cause
---------

Over a macro only M6 carries wires east and west, because the macros block
M1 to M4 and M5 and M7 are vertical. With one window macro (section 11.4 of
the specification), the window macro stands back to back with bank 0 high,
so 33.6 um of macro lie between the lookup and reorder logic in the west and
bank 0's pin channel, with no channel between them. On the eight-slot level
the window channel, with full track capacity, breaks that run after 16.7 um,
and the pair of window 1 and bank 0 high east of it is crossed by fewer nets.

The smaller outline also moves logic into the west. The core is 5.9 um lower
(section 11.3) while the macros keep their 84 um, so the band under the
macros falls from 45.6 to 39.6 um. The free width of the removed macro and
channel went to the west gap, which grew from 69.4 to 96.3 um. The placer
put the chunk buffer's write slots for bank 0 there, beside the splitter's
output register, whose 256 flip-flops stand in the west gap on both levels.
From there the write data and address of bank 0, and the splitter's data to
bank 1's slots at the east end, cross the window macro and bank 0 high in
the upper half of the row.

The following table gives the placement of the write queue on both levels,
counted in its flip-flops and clock gates, and the nets that cross the first
two 256x128 macros east of the west gap.

.. table:: Write queue placement and crossing nets

   =====================================  ============  ============
   Quantity                               Eight slots   Four slots
   =====================================  ============  ============
   Bank 0 slots (0 and 2) in the west     232           466
   Bank 0 slots (0 and 2) in the band     225           48
   Whole queue in the west                318           680
   Nets crossing the first 256x128        400           551
   Nets crossing bank 0 high              346           547
   =====================================  ============  ============

A net is counted as crossing a macro where its pins lie on both sides of it
and all within the macro row, so that it must pass over the macro or leave
the row. The north pin edge overflows above the same two macros. The die's
middle is at 128.0 um, so ``clk``, ``axil_clk``, both resets, ``scan_en``
and ``scan_mode`` (x = 125.0 to 136.0 um) stand over the window macro and
bank 0 high, and the last AXI4-Lite read pins (x = 115.5 to 120.0 um) over
the window macro's pin edge. Their nets and the long nets of the write path
share the 2.16 um margin and the top gcell rows. The worst edge, at the
tightest area of the report, carries ``clk``, ``axil_clk``,
``s_axil_rready``, ``s_axil_rvalid``, both ``s_axil_rresp`` bits and three
scan pins among its 43 nets.

The eight-slot level, placed and routed with the same scripts, overflows at
the same kind of place but far less: 38 edges (48 tracks, 44 on M6) at
placement, 19 of them over window 0, next to its west gap, and 9 at the
north edge above it, and 41 edges after the flow's global route. The 4 to 12
edges of runs P1 to R3 were taken before the clock gating of release 1.1.

3. SRAM clock pins
==================

The clock check, rerun on both final layouts, repeats the recorded figures
(10.3 and 13.3 ps on the eight-slot level, 28.5 and 12.0 ps on the
four-slot level):

.. code-block:: text

   u_chunk_buffer.g_bank[0].u_high.u_macro/clk                  309.5 ps   -28.5 ps
   u_chunk_buffer.g_bank[0].u_low.u_macro/clk                   318.4 ps   -19.6 ps
   pass  SRAM clock pin against register mean, slow        28.5 ps within  40.0 ps  (worst u_chunk_buffer.g_bank[0].u_high.u_macro/clk at 309.5 ps, registers 338.0 ps)

The eight-slot level's 10.3 ps is the port map, late. Its earliest pin is
bank 0 high at 10.0 ps early.

Both levels clock bank 0 high at almost the same time (309.5 and 312.7 ps).
The four-slot level, built on the updated kit, has its register mean 15.4 ps
later (338.0 against 322.6 ps) and a wider spread (40.4 against 33.9 ps).
Its bank 0 clocks are taken from taps in the west gap. Each SRAM buffer
there drives a long wire east over the window macro and bank 0 high to the
clock gate in the top row of channel 0, through the overflowed M6 area. The
eight-slot level feeds the same gates from the band, up M7 along channel 0,
as the following table shows.

.. table:: Bank 0 high clock path, extracted, SS

   ==============================  ======================  ======================
   Quantity                        Eight slots             Four slots
   ==============================  ======================  ======================
   Tap                             ``clkbuf_4_8__f_clk``   ``clkbuf_4_6__f_clk``
   Tap place                       (124.5, 31.3) um        (64.9, 115.8) um
   Delay buffer ahead              BUFx2                   none
   SRAM clock wire                 131.5 um, 100.5 on M7   95.9 um, 83.7 on M6
   Pin against register mean       -10.0 ps                -28.5 ps
   ==============================  ======================  ======================

The bank 0 low wire of the four-slot level also runs 98.7 um on M6 from a
west tap. The tree scripts chose each tap on global routes of the placed
design, timed at SS and FF. The following table compares that choice with
the extracted final layout for every SRAM of the four-slot level.

.. table:: SRAM clock pin against register mean, four slots (ps, SS and FF)

   ======================  ==================  ==================
   Macro                   Tree stage          Final, extracted
   ======================  ==================  ==================
   Keys                    +6.0, +1.6          +11.9, +4.2
   Bank 0 high             -1.7, +11.4         -28.5, -12.0
   Bank 0 low              -2.2, +12.2         -19.6, -4.4
   Bank 1 high             -1.8, +4.7          +4.8, +7.1
   Bank 1 low              +0.8, +7.2          +6.8, +9.7
   Window                  -4.9, -5.4          -0.7, -2.8
   State                   -0.1, +0.7          +1.8, +0.9
   Port map                -6.7, +7.4          -7.2, +7.1
   ======================  ==================  ==================

The two bank 0 pins moved 17 to 27 ps early, and the other six between 0.5
ps early and 7 ps late, at SS. On the eight-slot level no pin moved more
than 8 ps at either corner. The two pins that moved are the two whose clock
wires cross the overflowed M6 area, which points to their global routes at
the tree stage, taken through overflowed edges, as the estimate furthest
from the wires that were built. The tree scripts keep the tap with the
smallest sum of both gaps, so at that stage the FF gaps of +11.4 and
+12.2 ps were the best that any candidate gave.

4. Changes for a later layout
=============================

Nothing was changed. A later layout can open a channel between the window
macro and bank 0 high, or keep bank 0's write slots in the band, so that
the write path does not cross 33.6 um of macro on M6 alone. Taps for the
bank 0 clocks can be limited to the band or channel 0, so that no SRAM clock
wire runs through the congested rows.

5. Not checked
==============

The global routes that the tree scripts used for the two bank 0 clock wires
were not kept, so how much of the 27 ps comes from their route and how much
from extraction is not measured. A full global route of the clock tree
database put bank 0 high at 20.7 ps early, but it also moved bank 1 low
22 ps late, so it is not a like-for-like view. The north pin edge was not
split by net kind. Detailed routing of the level ended with no violations
(run W2), so congestion at the detailed router was not examined further.
