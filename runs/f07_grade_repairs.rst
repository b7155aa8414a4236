.. ===========================================================================
.. f07_grade_repairs.rst : the 1.2 GHz grade laid out again with the repairs
.. ===========================================================================

===================================================
Run F7: the 1.2 GHz Grade Laid Out with the Repairs
===================================================

1. Build
========

The grade's copy now takes the repairs' patch after revision 2's and the
grade's (specification, section 15), so it was synthesized again and laid
out by ``make f12`` with its released settings in the working build folder
at commit 1482945, the same copy from which B0 is built. ``make signoff-f12
SIGNOFF_FLAGS=--record`` then signed it off:

.. code-block:: text

   SIGNOFF PASS sctp_demux_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   open  f12 check-floorplan FLOORPLAN_DEF=build/f12/flow/results/asap7/sctp_demux/closing/6_final.def (listed in signoff/pending, ...)
   own checks of f12: pass

The closing ECO found every path met and changed no cell.

2. Figures
==========

.. table:: The grade before and after the repairs

   ==================================  ==================  ==================
   Figure                              Run F6 (released)   Run F7
   ==================================  ==================  ==================
   Standard cells at synthesis         7,678 um2           7,932 um2
   Starting utilization                51.9%               52.6%
   Utilization, routed                 59.1%               60.6%
   Standard cells, routed              63,490              65,942
   Hold buffers                        6,532               6,713
   SLVT share                          6.43%               5.78%
   Setup at SS, TT, FF                 +41.6, +133.7,      +24.2, +123.5,
                                       +179.2 ps           +174.5 ps
   Hold at SS, TT, FF                  +29.2, +13.7,       +22.8, +9.5,
                                       +7.9 ps             +3.5 ps
   Power, workload at TT               104.2 mW            108.3 mW
   IR drop, worst rail                 0.75%               0.75%
   Ingress and egress beats per        1,000 (uniform      1,000 (with the
   kcycle                              phases)             mixed phases)
   ==================================  ==================  ==================

3. Open
=======

The layout routes at 60.6%, over the project's 60% ceiling, with no
violation (``f12-check-floorplan`` in ``signoff/pending``). Hold at FF is
+3.5 ps, against +7.9 ps on the released layout. The tree is again left to
the tree builder, as released, and came out at 345.3 and 183.4 ps at SS and
FF.

The review of the repairs then changed the bridge once more (finding DR-81
of the design review), so run F8 laid the grade out again for the release.
