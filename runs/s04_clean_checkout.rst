.. ===========================================================================
.. s04_clean_checkout.rst : sign-off of both levels from a clean checkout
.. ===========================================================================

==========================================
Run S4: Clean-Checkout Sign-off
==========================================

1. Purpose
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
080de05 with an empty build folder. It synthesized the frozen RTL, ran the
layout flow to GDS, built the updated kit and the ECO (run E1), signed off
both levels one after the other and ran the project's own checks on both
layouts. It took 36.6 minutes. ``signoff run --release`` then ran on both
configurations in the same checkout. This record covers the frozen level;
run E1 covers the ECO.

Since run S3 the clock tree script gives each SRAM clock buffer the choice of
a small delay buffer ahead of it, the bench follows both reset synchronizers
and has the shortest-pulse and serial-number cases, and the clock check
judges each SRAM clock pin alone. The RTL is unchanged.

2. Cause and fix
================

The clock check of S3 held only the mean of the nine SRAM clock pins to the
register mean. Judged pin by pin, the port map macro was 45.3 ps ahead at SS,
over the 40 ps target:

.. code-block:: text

   u_session_stage.u_port_map.u_macro/clk      257.6 ps   -45.3 ps
   FAIL  SRAM clock pin against register mean, slow   45.3 ps over 40.0 ps

The tree script hangs each SRAM on a tap of the register tree, and the taps
lie about a stage apart, so the port map had no tap near the mean. Each place
is now also tried behind a BUFx2. Six of the nine SRAMs took one, and the
worst pin is 23.5 ps from the mean at SS:

.. code-block:: text

   tree_repair: u_session_stage.u_port_map.u_macro beside clkbuf_leaf_4_clk,
     2 stages above a leaf behind a delay buffer, -12.9 ps at SS and +13.1 ps at FF
   pass  SRAM clock pin against register mean, slow  23.5 ps within 40.0 ps
         (worst u_chunk_buffer.g_bank[1].u_low.u_macro/clk at 279.0 ps, registers 302.5 ps)
   pass  SRAM clock pin against register mean, fast  17.3 ps within 40.0 ps

The new tree changed the hold repair after it. The routed level has 63,119
standard cells against 64,196 in S3.

3. Results
==========

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass  frozen scan-shift, xcheck-netlist, cell-report, check-floorplan, check-clocks
   own checks of frozen: pass

The release run on the same build ended as section 4 gives.
The main figures before and after, both from sign-off:

.. table:: Frozen level, S3 and S4

   ================================  ==============  ==============
   Figure                            S3 (87dc10b)    S4 (080de05)
   ================================  ==============  ==============
   Setup slack, func, SS/TT/FF       +57.4/209.1/    +63.7/235.6/
                                     295.3 ps        308.0 ps
   Hold slack, func, SS/TT/FF        +19.5/13.1/     +20.3/14.0/
                                     6.9 ps          7.7 ps
   IR drop, VDD and VSS              0.87%, 1.18%    0.87%, 1.18%
   Power, workload at TT             104.2 mW        104.1 mW
   Routed standard cells             64,196          63,119
   Utilization on the core           59.6%           59.2%
   Worst SRAM clock pin, SS          45.3 ps         23.5 ps
   ================================  ==============  ==============

4. Release run
==============

``signoff run signoff/sctp_demux.toml --release`` ran on the build of this
run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS sctp_demux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Not checked
==============

The DRC deck judged 76 of the die's 378 windows and left out 34,940 markers
in 12 rules that stock blocks also break. The SRAMs are black boxes in the
GDS and their timing views are typical only, so figures on their paths are
estimates. Five of 44,162 compare points of the RTL check rest on random
simulation.
