.. ===========================================================================
.. s06_release_1_2.rst : sign-off of release 1.2 from a clean checkout
.. ===========================================================================

==========================================
Runs S6, E3 and W3: Release 1.2 Sign-off
==========================================

1. Purpose
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
070064f with an empty build folder. It rebuilt release 1.1's frozen level
(run S6) and its kit-update ECO (run E3), signed both off and ran their own
checks, and then built the four-slot level ``sctp_demux_w4`` from its
synthesis on the updated kit to GDS, signed it off and ran its own checks
(run W3). It took 56.1 minutes. ``signoff run --release`` then ran on all
three configurations in the same checkout.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS sctp_demux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sctp_demux_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   own checks of frozen: pass
   own checks of eco: pass
   SIGNOFF PASS sctp_demux_w4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of w4: pass
   make signoff: verdicts in build/signoff/full, build/signoff/eco and build/w4/signoff/full, own checks pass or stand listed

Each level's own checks were scan shift, the four-state reset check and its
run without reset, the cell report, the floorplan check, the clock check
and the SRAM gate enable check, and for the ECO also ``eco-compare``. Every
one passed.

Release 1.1's two levels kept their verdicts and figures. Every figure of
the sign-off reports of S6 and E3 equals that of S5 and E2, the RTL
simulation time aside, and the final DEF of both levels has the SHA-256 of
release 1.1's (81958262...). ``--record`` left the base levels' rows of
``runs/signoff.csv`` as they were and added the four-slot level's 18.

.. table:: The three levels of release 1.2

   ================================  ==============  ==============  ==============
   Figure                            S6 (frozen)     E3 (ECO)        W3 (4 slots)
   ================================  ==============  ==============  ==============
   Power, workload at TT             85.9 mW         86.2 mW         76.9 mW
   Setup slack, func, SS/TT/FF       +55.0/221.4/    +47.9/214.4/    +66.1/217.6/
                                     302.3 ps        298.6 ps        295.2 ps
   Hold slack, func, SS/TT/FF        +26.5/18.3/     +27.4/17.9/     +11.4/12.3/
                                     6.1 ps          8.1 ps          6.4 ps
   IR drop, VDD and VSS              0.62%, 0.68%    0.62%, 0.68%    0.62%, 0.59%
   Die area                          35,869 um2      35,869 um2      32,758 um2
   Standard cells at synthesis       47,847          47,847          45,707
   Routed standard cells             64,802          64,802          61,131
   Mutants, general and control      27/30, 18/20    27/30, 18/20    27/30, 18/20
   Coverage, lines and branches      100%, 99.2%     100%, 99.2%     100%, 99.2%
   ================================  ==============  ==============  ==============

Run W3's figures equal those of run W2, and its final DEF is W2's byte for
byte (97fced97...). W2 ran before the procedure that finds a macro's clock
gate was shared between the tree scripts and the gate enable check.

3. Release runs
===============

``signoff run --release`` ran on each configuration on the build of these
runs. The four-slot level and the frozen level passed, each with its power
and die-area goals and the record check:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS sctp_demux_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sctp_demux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level failed on its two tool rows alone, as in run E2, because a
release admits no open item:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        6 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL sctp_demux_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

On the same build ``make views`` built the views of all three levels and
read each one back (``VIEWS_LEVEL`` frozen, eco and w4).

4. Not checked
==============

The DRC deck judged 76 of the base die's 378 windows and 68 of the
four-slot die's 338, and left out 36,584 and 35,164 markers in the 14 and 13
rules that stock blocks also break. The SRAMs are black boxes in the GDS
and their timing views are typical only, so figures on their paths and their
power are estimates. Hold at FF is the thinnest margin on every level: +6.1,
+8.1 and +6.4 ps.
