.. ===========================================================================
.. f04_grade_closure.rst : closed layout and sign-off of the 1.2 GHz grade
.. ===========================================================================

===========================================
Run F4: 1.2 GHz Grade, Closure and Sign-off
===========================================

1. Purpose
==========

Run F3 closed the grade, with half its hold buffers on scan hops between
two clock gates' branches and the flow's repair spent on the scan enable's
paths. This run rebuilt the level with three changes, each in a commit of
its own, and signed it off whole in the working build folder:

- the chains visit one clock gate's flip-flops at a time (e682de9),
- the test inputs leave the scan enable tree 500 ps of the period, as at
  1 GHz, in place of half the period (60fbc15),
- a closing ECO stage extracts the routed database with sign-off's rules and
  repairs what still fails (3f9ad12).

The same files were first run in a worktree of their own, whose final DEF
(606aa36b...) the working build then reproduced byte for byte.

2. Results
==========

.. table:: First and closed layouts of the grade

   =================================  ==============  ==============
   Figure                             F3              F4
   =================================  ==============  ==============
   Setup WNS after the tree, SS,      -7.7 ps         +9.8 ps
   ``scan_en`` free
   Setup WNS, SS, extracted (flow)    +18.3 ps        +36.8 ps
   Hold WNS, FF, extracted (flow)     +7.8 ps         +8.4 ps
   ``clk`` insertion, mean, SS        247.2 ps        349.3 ps
   Hold buffers                       8,296           6,532
   Utilization, tree / global route   59.0 / 59.3 %   58.9 / 59.1 %
   Utilization, final                 59.3 %          59.1 %
   Standard cells                     65,536          63,490
   SLVT share                         7.06 %          6.43 %
   Sign-off setup, SS                 +22.0 ps        +41.6 ps
   Sign-off hold, FF                  +7.8 ps         +7.9 ps
   Sign-off power, workload at TT     103.8 mW        104.2 mW
   =================================  ==============  ==============

The closing ECO found every path met at sign-off's extraction (setup at SS
+30.3 ps with ``scan_en`` free, hold at FF +8.1 ps) and changed no cell,
so its layout is the flow's. The global route left 5 gcell edges over the
derated capacity, all with free tracks, and detailed routing ended with no
violation.

.. code-block:: text

   signoff run signoff/sctp_demux_f12.toml --record
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed        VDD 0.754 %, 5.28 mV; VSS 0.725 %, 5.07 mV
   PASS  power        4 of 4 items passed        104.2 mW on the run test=workload, mode func, corner TT
   PASS  faults       3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: ... power_mw=104.22 period_ns=0.833 setup_slack_ns=0.0416 hold_slack_ns=0.007908 ...
   SIGNOFF PASS sctp_demux_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup at SS/TT/FF is +41.6/+133.7/+179.2 ps and hold +29.2/+13.7/+7.9 ps
in the functional mode; shift has +4,658 ps of setup and +10.3 ps of hold.
Every own check of the level passed on the closed layout:

.. code-block:: text

   pass  clk register skew, slow                           41.9 ps within  60.0 ps
   pass  axil_clk against clk insertion delay, slow        12.4 ps within  30.0 ps
   pass  SRAM clock pin against register mean, slow        11.2 ps within  40.0 ps
   pass  utilization on the core area       core 59.1 %, band under the macros 53.2 %
   pass  scan chains                        24 chains of 598 to 599 flip-flops, 1 lockup latch
   SLVT share         6.43%  of 63490 cells, limit 25%  PASS

3. Hold buffers
===============

.. table:: Hold buffers by load

   ========================  ==============  ==============
   Load                      F3              F4
   ========================  ==============  ==============
   Scan inputs               4,579           1,025
   Flip-flop data inputs     1,539           2,529
   SRAM inputs               1,405           1,673
   Other cell inputs         773             1,305
   Total                     8,296           6,532
   ========================  ==============  ==============

The chain order took 3,554 buffers off the scan hops. The tree of this run
came out of RVT buffers where run F3's was of SLVT ones, 100 ps deeper at
SS, and its wider spread put about 1,800 more on data and other inputs. The
tree builder chose the buffers; the flow does not set them.

The project's own equivalence flow proved the closed layout's netlist equal
to the grade's RTL in 11 s (``make LEVEL=sctp_demux_f12 equivalence
EQUIV_NETLIST=build/f12/closing/sctp_demux.v``), and sign-off's ``equiv``
and ``rtl`` passed.

4. SRAM paths
=============

``make f12-classes CLASS_VARIANT=closing CLASS_STAGE=6_final CLASS_SDC=6_1_fill.sdc
CLASS_SPEF=... CLASS_FROM='*u_macro/rd_out*' CLASS_SLACK_PS=74`` counted the
paths launched by the SRAMs within 74 ps at SS, the read delay an SRAM
would add if it slowed like the cells (specification section 13.7):

.. code-block:: text

   endpoints below 74 ps: 41
   class      38.4     31  u_reorder_manager.bypass_cum[*] <- ...u_window_macro.u_macro/rd_out[*]
   class      52.8      7  u_reorder_manager.bypass_valid[*] <- u_reorder_manager.u_state_macro.u_macro/rd_out[*]

These 41 window-update endpoints would fail by up to 36 ps on such an SRAM.
They rest on the typical view and are estimates.

5. Not done
===========

- The clock tree's Vt is left to the tree builder, so the hold buffers on
  data inputs moved with it between the two runs.
- The own hold margin at the AXI4-Lite inputs of the hand-off views is
  7.9 ps at FF, against 10.4 ps at 1 GHz.
