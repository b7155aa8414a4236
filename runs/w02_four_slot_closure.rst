.. ===========================================================================
.. w02_four_slot_closure.rst : clock tree, routing and first sign-off, four slots
.. ===========================================================================

==================================================
Run W2: Four-slot Closure and First Sign-off
==================================================

1. Purpose
==========

The placed four-slot level of run W1 was taken through the clock tree,
global and detailed routing and the GDS merge with the base level's scripts,
then signed off whole on commit c701bcd. No setting was changed for the
level beyond its outline and window count, so this run shows whether the
base level's margins hold on the updated kit.

2. Clock tree and routing
=========================

The tree scripts found the eight SRAM gates by query and placed each beside
its macro's clock pin. After the tree and repair the flow reported:

.. code-block:: text

   == clock tree after repair: timing (ps)
   corner  setup WNS    setup TNS   hold WNS     hold TNS   setup<0    hold<0
   slow         32.2          0.0       24.6          0.0         0         0
   fast        216.2          0.0       10.1          0.0         0         0
   utilization                    59.3 %
   cells                         59926

Seventeen rebuffered nets were over the 320 ps slew limit after the tree,
against none on the base level, because the updated kit's wires load them
12% more. Repair at global route left one of them (334 ps), and the final
layout had none. Global route overflowed
on 212 gcell edges after its last pass, all with free tracks, and detailed
routing ended with 0 violations and 0 antenna violations.

.. table:: Four-slot level through the flow, flow's own view (scan_en free)

   ======================  ==========  ==========  ==========  ==========
   Stage                   Setup SS    Hold SS     Hold FF     Util.
   ======================  ==========  ==========  ==========  ==========
   Clock tree, repaired    +32.2 ps    +24.6 ps    +10.1 ps    59.3%
   Global route            +33.4 ps    +20.1 ps    +10.4 ps    59.6%
   Final, extracted        +52.8 ps    +10.3 ps    +7.4 ps     59.6%
   ======================  ==========  ==========  ==========  ==========

3. Sign-off
===========

``signoff run signoff/sctp_demux_w4.toml`` passed every check but the record
check, which had no row for the new level yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sctp_demux_w4: run once with --record, and commit it
   SIGNOFF FAIL sctp_demux_w4 (not signed off): 28 passed; failed: record

.. table:: First sign-off of the four-slot level

   ====================================  ====================
   Figure                                W2
   ====================================  ====================
   Power, workload at TT                 76.9 mW (goal 78.0)
   Setup slack, func, SS/TT/FF           +66.1/217.6/295.2 ps
   Hold slack, func, SS/TT/FF            +11.4/12.3/6.4 ps
   IR drop, VDD and VSS                  0.62%, 0.59%
   Port register skew, clk, SS           11.0 ps
   Clock skew, clk, SS/FF (own)          40.4, 24.6 ps
   Worst SRAM clock pin, SS/FF (own)     28.5, 12.0 ps
   Utilization on the core (own)         59.6%
   SLVT share of cells (own)             2.98%
   Mutants, general and control          27 of 30, 18 of 20
   Coverage, lines and branches          100%, 99.2%
   ====================================  ====================

Every own check of the level passed (``make signoff-own-w4``): scan shift
through 24 chains, the four-state reset check and its run without reset,
the cell report, the floorplan check, the clock check and the SRAM gate
enable check.

4. Power
========

``make power-report`` against release 1.1's ECO level (run E2) gives the
saving by group. The window macro's 8 mW fixed part and 1.1 mW of macro
clock-pin energy account for nearly all of it, as section 11.7 of the
specification estimated:

.. code-block:: text

   group          before  after  difference
   total            86.2   76.9        -9.3
   macros           72.3   63.2        -9.1
   macro fixed      61.0   53.0        -8.0
   macro Liberty    11.3   10.2        -1.1
   sequential        6.2    6.1        -0.1
   combinational     4.7    4.4        -0.3
   clock             3.0    3.2        +0.2

5. Not covered
==============

Hold at FF is +6.4 ps, as thin as on the base level (+6.1 ps in run S5).
The worst SRAM clock pin at SS is 28.5 ps early, against 10.3 ps on the
base level, within the 40 ps target. Power and IR drop rest on the SRAMs'
typical-only models and are estimates. Mutant survivors are argued in run
M3.
