.. ===========================================================================
.. integration.rst : chip-level integration notes for sctp_demux
.. ===========================================================================

==========================================
sctp_demux Integration Notes
==========================================

1. Block
========

``sctp_demux`` is a flat hardened block of 267.84 x 133.92 um on ASAP7. The
switch carries eight copies, one per pair of 100GbE tap ports, each placed
beside its port pipeline block with the stream pins facing it. The block
that went to masks is A0, the frozen level's layout of releases 1.3 to 1.5.1
with its spare cells. From release 1.6 the frozen level carries the repairs
of the bus reset handshakes, the release queue, the cut DATA header and the
stream ready at a core reset in its RTL, and is a new layout with A0's
outline, pins, macro places and supply straps. Its clock insertion delays
and hold margins differ from A0's, so a top built around A0 must be timed
again with its views. The kit-update ECO changes no cell on it, so the ECO
level's layout is the same file.

The figures below are the frozen level's present layout unless another run
is named, from the views and sign-off of run S14 (commit e8dc8af). A0's
figures as released stay the reference of B0's drop-in (section 13).

Every copy is instantiated as ``sctp_demux`` with no parameter. Ports are
described in the interface specification, section 1.

2. Clocks
=========

``clk`` (1.0 GHz) and ``axil_clk`` (500 MHz) enter at the middle of the north
edge. ``axil_clk`` must be divided from the same source as ``clk`` at the
chip's clock generator, with each of its rising edges on a rising edge of
``clk``. The block times the two domains together as synchronous clocks and
has no synchronizer between them, so the top must deliver both at the block's
pins with the same phase. The block times its own crossings between the two
domains with both pins in phase: ``bus_request``, ``bus_address``,
``bus_write`` and ``bus_write_data`` from the bus interface into the core,
and ``bus_response``, ``bus_error``, ``core_ready`` and ``bus_read_data``
back (specification, section 3.1). The timing models hold only arcs from
the ports to the clock pins, so the chip's timer cannot see these paths. A
top that delivers ``axil_clk`` later than ``clk`` takes that skew from the
hold slack of every crossing from ``clk`` to ``axil_clk`` and from the setup
slack of every crossing the other way, and a skew of the other sign does
the reverse.

The table gives the worst slack of the crossings of the frozen level, read
from its views at each corner with ``constraints/func.sdc`` and propagated
clocks (``crossings.txt``, built with the other views). The pin-to-pin skew
may be at most the smallest slack that it takes from: ``axil_clk`` at most
22.4 ps after ``clk`` and at most 41.3 ps before it, both set by hold at
FF. A0 as released allowed 17.7 ps and 30.7 ps. A level whose bound differs
gives its own in its section.

.. table:: Worst slack of the domain crossings (frozen level, views, run S14)

   ======  ===========================  ===========================
   Corner  ``axil_clk`` to ``clk``,     ``clk`` to ``axil_clk``,
           setup / hold                 setup / hold
   ======  ===========================  ===========================
   SS      641.7 / 101.7 ps             494.1 / 62.5 ps
   TT      752.7 / 64.4 ps              648.1 / 35.9 ps
   FF      811.6 / 41.3 ps              734.1 / 22.4 ps
   ======  ===========================  ===========================

Both trees are aimed at one insertion delay, and the nine SRAM clock pins
are balanced with the register tree. ``axil_clk`` arrives 7.3 ps after
``clk`` at SS, within the specification's 30 ps. The top's tree should reach
each clock pin of the block earlier than the top's registers that exchange
data with that domain, by the domain's insertion delay, because the port
budgets of section 5 count from the mean arrival at the block's own
registers.

The insertion delay below is the mean clock arrival over the sinks of each
row, read from the views with extracted parasitics. The frozen level's trees
arrive 6.8 to 27.6 ps earlier than A0's, whose figures are in section 13.

.. table:: Insertion delay from the clock pin (frozen level, views, run S14)

   ==========================  ==========  ==========  ==========
   Clock, sinks                SS          TT          FF
   ==========================  ==========  ==========  ==========
   ``clk``, registers          308.7 ps    217.7 ps    166.2 ps
   ``axil_clk``, registers     316.0 ps    225.5 ps    174.6 ps
   ``clk``, SRAM clock pins    308.9 ps    220.8 ps    170.9 ps
   ==========================  ==========  ==========  ==========

``make views VIEWS_LEVEL=frozen`` builds these views from the frozen level's
final layout with the installed kit and reads them in the open timer with
``constraints/func.sdc`` and propagated clocks, each corner in a session of
its own. It writes the arrivals to ``clock_arrivals.txt``, the crossings'
slack to ``crossings.txt`` and the hold margins of section 6 to
``port_holds.txt`` in ``build/views/frozen``. The ECO level's views are
timed with the updated kit, whose wire capacitance makes the same trees
later (section 11).

3. Resets
=========

``rst_n`` and ``axil_rst_n`` are asynchronous and active low. Each enters a
three-stage synchronizer on its own clock, so assertion and release take
effect three clock edges after the pin changes. A low pulse of at least two
periods of the domain's clock (2 ns on ``rst_n``, 4 ns on ``axil_rst_n``)
is sure to reset the domain. A shorter pulse is either missed or acts as a
complete reset.

The two resets are independent and can be applied in either order. A core
reset clears all core state, configuration and counters and then clears the
SRAM tables for 256 cycles, during which ``s_axis_tready`` is low and every
register access ends with SLVERR. The egress receiver must discard an open
record when ``rst_n`` is asserted. A bus reset resets only the AXI4-Lite
interface, and traffic goes on. The specification, section 3.2, gives the
complete behaviour.

4. Power
========

The block's power pins are its supply straps on M8 and M9. The top connects
to the M9 straps, VDD and VSS alternating, 1.6 um wide at a 10.8 um pitch,
along their whole length. M8 straps of 0.4 um at a 5.4 um pitch lie under
them and carry the supply down to the rows and to the SRAMs' M4 pins.

The static IR drop limit of 2.5% per rail is shared between the levels,
since their drops add. The block's own drop, with every M9 strap fed, is
given below from the frozen level's sign-off in run S14. The record gives
the worst rail only, so the top should budget both rails with it and keep
the remainder for its grid and bumps.

.. table:: Block IR drop at the workload's power (frozen level, run S14)

   ============  ==========  ======================
   Rail          Drop        Left to the top
   ============  ==========  ======================
   Worst rail    0.66%       1.84%
   ============  ==========  ======================

The frozen level draws 88.1 mW on the workload at TT (run S14), 73.6 mW of
it in the SRAM macros. The workload's mixed-size phases keep both streams
at full rate for longer than A0's workload did (86.3 mW). Each SRAM's clock
is gated by its chip enable, so the block's power follows its traffic.

5. Port budgets
===============

The budgets assume the driver and load below at every port and count from
the mean clock arrival at the block's registers.

.. table:: Port budgets

   ============================  =========  ============  ==================
   Ports                         Clock      Budget        Driver and load
   ============================  =========  ============  ==================
   ``s_axis_*`` inputs           ``clk``    400 ps in     BUFx4_ASAP7_75t_R
   ``s_axis_tready``             ``clk``    450 ps out    4 fF
   ``m_axis_*`` outputs          ``clk``    450 ps out    4 fF
   ``m_axis_tready``             ``clk``    450 ps in     BUFx4_ASAP7_75t_R
   ``s_axil_*``                  ``axil``   1.0 ns each   BUFx4, 4 fF
   ``rst_n``                     none       1.0 ns max    BUFx4_ASAP7_75t_R
   ``axil_rst_n``                none       2.0 ns max    BUFx4_ASAP7_75t_R
   ``scan_*`` (shift only)       tester     3.0 ns each   BUFx4, 4 fF
   ============================  =========  ============  ==================

6. Hold at the ports
====================

The block's hold checks assume a minimum input delay of 0 and a minimum
output delay of 0 against the mean register clock. The margins below are
what the top may take away with clock skew between its registers and the
block's, at FF where hold is worst. Each is the worst hold slack over its
group of ports, read from the frozen level's hand-off netlist and FF SPEF
with the installed kit's FF Liberty (``port_holds.txt``, section 2).

.. table:: Hold margin at the ports, FF, functional mode (frozen level, views, run S14)

   ==========================================  ==========
   Ports                                       Margin
   ==========================================  ==========
   ``s_axil_*`` inputs                         10.9 ps
   ``s_axis_*`` inputs and ``m_axis_tready``   17.6 ps
   Every output                                57.9 ps
   ==========================================  ==========

The Liberty views of section 9 hold the same relations against the clock
pin, so their hold constraints include the insertion delay.

7. Scan
=======

The block has full scan in 24 chains of 642 flip-flops, stitched by
location and one clock gate at a time. The tester drives both clock pins with one 100 MHz clock and holds
``scan_mode`` at 1 and ``scan_en`` at 1 to shift, ``scan_en`` at 0 to
capture. ``scan_mode`` bypasses both reset synchronizers, so ``rst_n`` and
``axil_rst_n`` reach the registers directly and must be held high while
shifting. One chain starts with the 88 flip-flops of the ``axil_clk`` domain
and enters the ``clk`` flip-flops through a DLLx1 lockup latch. The scan
flip-flops have only an inverted output, so each chain inverts once per
flip-flop. ``scan_en`` also opens every clock gate, the SRAMs' included, so
the SRAMs are clocked while shifting and their contents are lost: a core
reset, with its table clear, must follow a scan test. ``scan_en`` must
settle one shift period before the capture edge. In operation ``scan_en``
and ``scan_mode`` must be 0.

8. SRAM timing
==============

The nine SRAMs have a typical timing view only. Sign-off reads it at every
corner with twice the standard cells' derate (10% late and early), so every
figure on a path to or from an SRAM is an estimate. The SRAM views carry no
antenna data and their GDS holds abstracts only.

9. Views
========

The views are built, not kept in the repository:

.. code-block:: text

    make views VIEWS_LEVEL=frozen            # frozen level, build/views/frozen
    make kit eco views                       # ECO level, build/views/eco

.. table:: Hand-off views

   ================================  =============================================
   View                              Contents
   ================================  =============================================
   ``sctp_demux.gds``                Merged layout
   ``sctp_demux.lef``                Abstract with pins on M5 and M7, straps on M8
                                     and M9
   ``sctp_demux_{ss,tt,ff}.lib``     Timing model, one corner per tool session,
                                     from constraints without a driving cell on
                                     the clock pins
   ``sctp_demux.v``                  Final netlist without physical-only cells
   ``sctp_demux_{ss,tt,ff}.spef``    Parasitics per corner (the kit has one set of
                                     extraction rules, so the three are equal)
   ``sctp_demux_{func,shift}.sdc``   Constraints of both modes
   ``sctp_demux_pins.csv``           Every signal pin: name, edge, layer, x, y
   ================================  =============================================

Each view is read back once by the tool that reads it at the top, and a
view that does not read fails the target. The frozen level's views use the
installed kit's libraries and extraction rules, and the ECO level's views
use the updated kit's.

10. Four-slot level
===================

``sctp_demux_w4`` is the same top with four window slots and eight SRAMs,
built on the updated kit (specification, section 11). Its ports, register
map, clocks, resets, port budgets and scan are those of the sections above.
``WINDOW_SLOTS`` in the STATUS register reads 4, and each of the 24 scan
chains holds 628 or 629 flip-flops. It has no ECO level. Its figures come from run
W12 on commit e8dc8af.

The block is 255.96 x 127.98 um. Its pins keep the order, sides and layers
of the base level on the shorter edges, and the views' pin table
(``sctp_demux_pins.csv``) gives each pin's place. The supply straps are those
of section 4 on the smaller outline.

The table compares the level with the frozen level, whose figures are
those of sections 2, 4 and 6. The hold margins are at FF.

.. table:: Four-slot level against the frozen level (runs W12 and S14)

   ============================================  ====================  ====================
   Figure                                        Frozen level          Four slots
   ============================================  ====================  ====================
   Outline                                       267.84 x              255.96 x
                                                 133.92 um             127.98 um
   Power, workload at TT                         88.1 mW               79.3 mW
   IR drop, worst rail                           0.66%                 0.62%
   ``clk`` insertion, SS/TT/FF                   308.7/217.7/166.2 ps  329.0/229.9/174.1 ps
   ``axil_clk`` insertion, SS/TT/FF              316.0/225.5/174.6 ps  325.8/231.4/177.1 ps
   Hold margin, ``s_axil_*`` inputs              10.9 ps               11.1 ps
   Hold margin, ``s_axis_*``, ``m_axis_tready``  17.6 ps               12.5 ps
   Hold margin, every output                     57.9 ps               58.4 ps
   Domain crossings, ``axil_clk`` at most        22.4 ps late,         33.0 ps late,
                                                 41.3 ps early         35.4 ps early
   ============================================  ====================  ====================

The four-slot level is timed with the updated kit and the frozen level with
the installed kit. The updated kit's wire capacitance alone adds about 11 ps
to the frozen level's ``clk`` tree at SS (section 11), so part of the
difference in insertion delay is the kit's. The four-slot level drops 0.62%
on its worse rail, which leaves 1.88% to the top. Its
hold margins come from ``make views VIEWS_LEVEL=w4``, which reads the level's
hand-off netlist and FF parasitics with the updated kit's FF Liberty and
``constraints/func.sdc`` in the open timer and writes
``build/w4/views/w4/port_holds.txt``. The views are built as in section 9
and read back the same way:

.. code-block:: text

    make views VIEWS_LEVEL=w4                # four-slot level, build/w4/views/w4

11. Spare cells and revision 2
==============================

The eight-slot block carries 48 clusters of spare cells, 672 RVT cells on
a grid over the standard-cell rows, so that a fix after the base layers can
be made in metal. Their 96 flip-flops are on the clock tree and in the 24
scan chains. In functional mode a spare flip-flop holds 0 and drives only
the next scan input, so the spares change no function, port or timing arc
of the views.

The kit-update ECO (``sctp_demux_eco``) changes no cell of the frozen
level's layout, and its views are timed with the updated kit, whose wire
capacitance makes both trees later: ``clk`` at 319.7/225.1/171.7 ps and
``axil_clk`` at 321.0/229.1/177.2 ps at SS/TT/FF (run E10). Its ports keep
11.2, 18.8 and 58.1 ps of hold at FF, and its crossings allow ``axil_clk``
at most 25.4 ps after ``clk`` and 38.8 ps before it.

Revision 2 (``sctp_demux_a1``, section 4.1 of the interface) is made on
those spares: DROP_UNMATCHED in CONTROL bit 1 and the identifier
0x53437002, wired on 32 spares of the kit-update ECO's database with only
metal changed. Its views are built as the others are:

.. code-block:: text

    make a1 views VIEWS_LEVEL=a1             # revision 2, build/views/a1

A top that mixes revisions tells them apart by the identifier. Revision 2's
ports, pin places, abstract and timing arcs are those of revision 1, so the
same floorplan and constraints serve both. Its trees are the ECO level's,
its ports keep 11.3, 17.0 and 59.0 ps of hold at FF, and its domain
crossings allow ``axil_clk`` at most 25.9 ps after ``clk`` and 38.8 ps
before it (hold at FF, section 2, run A9). It draws 88.5 mW on the workload
at TT.

12. The 1.2 GHz grade
=====================

``sctp_demux_f12`` is the eight-slot block with revision 2's function for a
board whose tap ports run faster (specification, section 13). ``clk`` runs
at 1.2 GHz and ``axil_clk`` at 600 MHz, still divided by two from the core
clock's source with aligned edges, so bus-to-core transfers stay ordinary
synchronous paths. The ports, register map and identifier are revision 2's
(interface, sections 4.1 and 4.2), and the rates per cycle, the latency in
cycles and the port budgets are those of the sections above: the budgets are
absolute, so the top keeps 400 ps into the ingress stream, 450 ps on the
egress stream and ``m_axis_tready``, and 1.0 ns each way on AXI4-Lite, while
the block keeps 167 ps less of each period inside. The chains shift at
100 MHz as on every level.

The block is 268.92 x 134.46 um, 0.4% wider and taller than the eight-slot
block at 1.0 GHz, with the same macro row, pin order, sides and layers and
the supply straps of section 4 on its outline. The views' pin table gives
each pin's place. Its 24 scan chains hold 642 or 643 flip-flops, and its
figures come from run F11 on commit e8dc8af.

The table compares the grade with the frozen level, as in section 10, and
the grade is likewise timed with the updated kit. The hold margins are at FF.

.. table:: 1.2 GHz grade against the frozen level (runs F11 and S14)

   ============================================  ====================  ====================
   Figure                                        Frozen level          1.2 GHz grade
   ============================================  ====================  ====================
   Outline                                       267.84 x              268.92 x
                                                 133.92 um             134.46 um
   Power, workload at TT                         88.1 mW               107.3 mW
   IR drop, worst rail                           0.66%                 0.75%
   ``clk`` insertion, SS/TT/FF                   308.7/217.7/166.2 ps  344.1/240.5/182.0 ps
   ``axil_clk`` insertion, SS/TT/FF              316.0/225.5/174.6 ps  371.0/263.0/202.0 ps
   Hold margin, ``s_axil_*`` inputs              10.9 ps               6.5 ps
   Hold margin, ``s_axis_*``, ``m_axis_tready``  17.6 ps               17.8 ps
   Hold margin, every output                     57.9 ps               55.3 ps
   Domain crossings, ``axil_clk`` at most        22.4 ps late,         40.3 ps late,
                                                 41.3 ps early         37.2 ps early
   ============================================  ====================  ====================

The grade repairs internal hold against 5 ps of flow margin ahead of its
closing ECO, so its AXI4-Lite inputs keep 6.5 ps at FF, where run F8 kept
11.0 ps with 10 ps. The grade's drop is 0.75% of the supply. Its hold
margins come from ``make views VIEWS_LEVEL=f12``, which reads the
grade's hand-off netlist and FF parasitics with the updated kit's FF
Liberty and ``constraints/func_f12.sdc`` in the open timer and writes
``build/f12/views/f12/port_holds.txt``. The views are built from the
grade's closing ECO and read back as in section 9:

.. code-block:: text

    make f12 views VIEWS_LEVEL=f12           # 1.2 GHz grade, build/f12/views/f12

The SRAMs' power for the drop analysis is scaled with the clock (9.6, 6.0
and 3.6 mW a macro). A top that carries both clocks of the block reads the
grade's views with its own 833 ps and 1666 ps clocks, and HOLD_TICK and
AGE_STEP count in cycles of the faster clock.

13. The B0 stepping
===================

B0 is the eight-slot block's all-layer stepping after A0 and A1, one layout
that ships on both boards (specification, section 14). It carries revision
2 and the grade's timing changes in its base layers, with the ports,
register map and identifier of revision 2 (interface, section 4.3). The
same netlist, DEF and GDS are signed off in two bins: ``sctp_demux_b0``
with ``clk`` at 1.0 GHz and ``axil_clk`` at 500 MHz, and
``sctp_demux_b0_f12`` at 1.2 GHz and 600 MHz. The port budgets, rates per
cycle and latency are those of the sections above in both bins.

B0 drops into A0's place without a change at the top. Its outline, every
pin's name, layer, shape and place, the abstract's pins and the M8 and M9
straps equal A0's. Its insertion delays lie within 10 ps of A0's as
released at every corner, and its port hold margins at FF are at least
A0's, both read from the views in the same way, so a top closed to A0's
views closes with B0's. The top's tree stays as it is for A0. The table
gives B0's figures from its views, which are the same in both bins, beside
A0's as released (``b0/a0_views``). B0 is timed with the updated kit and A0
with the installed kit.

.. table:: B0 against A0 as released, hold margins at FF (run B17)

   ============================================  ====================  ====================
   Figure                                        A0                    B0
   ============================================  ====================  ====================
   ``clk`` insertion, SS/TT/FF                   323.0/226.9/173.0 ps  320.0/230.6/179.9 ps
   ``axil_clk`` insertion, SS/TT/FF              343.6/243.6/186.9 ps  341.7/242.6/185.9 ps
   Hold margin, ``s_axil_*`` inputs              10.9 ps               19.6 ps
   Hold margin, ``s_axis_*``, ``m_axis_tready``  15.6 ps               27.0 ps
   Hold margin, every output                     57.3 ps               62.7 ps
   Domain crossings, ``axil_clk`` at most        17.7 ps late,         31.7 ps late,
                                                 30.7 ps early         71.9 ps early
   ============================================  ====================  ====================

A top that times the ports from A0's clock arrival rather than B0's own
loses B0's later ``clk`` arrival at FF (6.9 ps) on the stream inputs, which
then keep 20.1 ps, and B0's earlier ``axil_clk`` arrival (1.0 ps) on the
outputs, which keep 61.7 ps, and gains the latter on the AXI4-Lite inputs,
which keep 20.6 ps. B0's layout constraints hold these margins and the
crossings' bounds at A0's or more (specification, section 14.5). Inside
the block, B0's ``axil_clk`` tree lands 21.9 ps after its ``clk`` tree at
SS, within the specification's 30 ps; the crossings' slack above includes
it.

Power and IR drop differ by bin, and the IR drop comes out of the top's
share of the 2.5%.

.. table:: B0's power and IR drop by bin (run B17)

   ==============================  ==============  ==============  ==============
   Figure                          A0              B0, 1.0 GHz     B0, 1.2 GHz
   ==============================  ==============  ==============  ==============
   Power, workload at TT           86.3 mW         89.7 mW         107.4 mW
   IR drop, worst rail             0.68%           0.66%           0.79%
   ==============================  ==============  ==============  ==============

B0's workload has the mixed-size phases, which A0's had not, so the power
figures are of different workloads.

The 1.0 GHz bin's drop analysis uses A0's SRAM power (8, 5 and 3 mW a
macro) and the 1.2 GHz bin's the scaled power of section 12. A board at
1.2 GHz must therefore leave the top the smaller share. B0's views are built
in a folder for each bin, with the bin's own functional constraints in the
timing models and the SDC view:

.. code-block:: text

    make b0 views VIEWS_LEVEL=b0             # B0 at 1.0 GHz, build/b0/views/b0
    make b0 views VIEWS_LEVEL=b0_f12         # B0 at 1.2 GHz, build/b0/views/b0_f12

14. Known limits
================

* The timing models leave out the constraints on ``scan_out`` that end at an
  output (their exceptions with ``-to``), so the top must time shift-mode
  ``scan_out`` paths from the netlist and SPEF.
* The timing views of the SRAMs are typical only (section 8).
* The sign-off DRC runs on a sample of the die's windows and leaves out rules
  that stock blocks also break; the SRAMs are black boxes in the GDS.
* The three SPEF files are equal, because the kit has one set of extraction
  rules for every corner.
