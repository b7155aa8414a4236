.. ===========================================================================
.. b06_repairs.rst : B0 laid out again with the repairs
.. ===========================================================================

====================================
Run B6: B0 Laid Out with the Repairs
====================================

1. Cause
========

Three defects of the RTL were found by driving the block's ports with legal
input (specification, section 15). The bus interface took an AXI4-Lite
request on an edge at which its own reset then cleared it, and offered a
response held from before the reset to a master that had left reset. With
one 2,000-byte chunk and then 30 of 40 bytes, both streams ran at 702 beats
per kcycle, because the release queue of four entries filled behind the long
record, the operations stopped and ingress stopped with them. A DATA chunk
cut by ``tlast`` after 4 to 7 bytes learned its association's window from
lanes outside the strobe, so the three whole chunks after it were dropped as
duplicates or waited behind a gap.

2. Fix
======

The repairs are ``repair/repair_rtl.patch``, applied after the grade's
patches to B0's copy. The bench's three new runs (``+mixed``,
``+header_cut``, ``+bus_resets``) failed on B0's released copy and pass on
the repaired one, as do the twelve released runs. B0 was synthesized again
and laid out by ``make b0`` with its released settings, in the working build
folder at commit 1482945, and ``make signoff-b0 SIGNOFF_FLAGS=--record``
signed off both bins.

.. code-block:: text

   SIGNOFF PASS sctp_demux_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_b0_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   open  b0 check-floorplan FLOORPLAN_DEF=build/b0/flow/results/asap7/sctp_demux/closing/6_final.def (listed in signoff/pending, ...)
   pass  b0 check-dropin DROPIN_DEF=build/b0/closing/sctp_demux.def DROPIN_VIEWS=build/b0/views/b0
   pass  b0 check-dropin DROPIN_DEF=build/b0/closing/sctp_demux.def DROPIN_VIEWS=build/b0/views/b0_f12
   pass  b0 hold-buffers HOLD_DEF=build/b0/closing/sctp_demux.def

The closing ECO turned the ``clk`` root to LVT and added one delay buffer
at ``axil_clk``, as in run B5.

3. Figures
==========

.. table:: B0 before and after the repairs

   ==================================  ==================  ==================
   Figure                              Run B5 (released)   Run B6
   ==================================  ==================  ==================
   Standard cells at synthesis         7,568 um2           7,964 um2
   Starting utilization                52.0%               53.1%
   Utilization, routed                 59.1%               60.5%
   Standard cells, routed              62,580              64,402
   Hold buffers                        5,756               5,867
   SLVT share                          6.96%               7.37%
   Setup at SS, 1.0 and 1.2 GHz        +198.2, +31.2 ps    +204.6, +37.6 ps
   Hold at SS, TT, FF                  +31.2, +19.8,       +36.3, +21.7,
                                       +10.0 ps            +10.3 ps
   Power, 1.0 and 1.2 GHz              86.6, 103.6 mW      89.8, 107.5 mW
   IR drop, 1.0 and 1.2 GHz            0.68%, 0.81%        0.66%, 0.79%
   ``clk`` insertion, SS/TT/FF         322.1/231.3/        323.7/233.6/
                                       180.1 ps            182.6 ps
   ``axil_clk`` insertion, SS/TT/FF    345.2/243.5/        348.2/246.3/
                                       185.0 ps            187.5 ps
   Port hold at FF, AXI4-Lite,         13.4, 24.7,         13.3, 28.3,
   streams, outputs                    72.3 ps             77.1 ps
   Ingress and egress beats per        1,000 (uniform      1,000 (with the
   kcycle                              phases)             mixed phases)
   ==================================  ==================  ==================

Power rose with the workload, whose mixed phases keep both streams busy for
another 9,700 cycles, as much as with the cells.

4. Open
=======

The release queue adds 396 um2 of cells at synthesis, and A0's outline is
fixed, so the layout starts at 53.1% and routes at 60.5%, over the project's
60% ceiling. It routes with no violation and every other floorplan target
passes. The miss stands in ``signoff/pending`` (``b0-check-floorplan``).
The ``clk`` tree comes out 9.6 ps after A0's at FF, inside the drop-in
window of 10 ps with little to spare.

The review of the repairs then changed the bridge once more (finding DR-81
of the design review), so run B7 laid B0 out again for the release.
