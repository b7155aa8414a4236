.. ===========================================================================
.. b05_release.rst : B0 release in both bins from a clean checkout
.. ===========================================================================

==========================================
Run B5: B0 Release from a Clean Checkout
==========================================

1. Build
========

Commit 7edd775 was cloned with an empty build folder. The frozen level
(``make synth final views VIEWS_LEVEL=frozen``, 6.6 minutes) and B0 (``make
b0``, 7.0 minutes) were built side by side. ``make signoff-b0
SIGNOFF_FLAGS=--record`` then signed off both bins, built their views and
ran B0's own checks in 36.0 minutes, while ``make eco a1 f12`` and ``make
LEVEL=sctp_demux_w4 synth final`` built the other levels to their final
DEFs in 13.8 minutes.

The released levels read two files that B0's changes touched
(``flow/tree_repair.tcl`` and ``eco/eco.tcl``), where the new steps act only
under B0's settings. Every final DEF came out as released:

.. table:: Final DEFs and synthesis netlists of the clean checkout

   =============================  ====================  ====================
   Level                          SHA-256, first 16     Released
   =============================  ====================  ====================
   Frozen, final DEF              f7539132fa836eeb      release 1.4
   Frozen, synthesis netlist      b8d008c5817cd0a9      release 1.4
   ECO, final DEF                 f7539132fa836eeb      release 1.4
   Revision 2, final DEF          7db5a84e62ea76d8      release 1.4
   Four slots, final DEF          97fced97d6a746df      release 1.4
   1.2 GHz grade, final DEF       606aa36bd80c417b      release 1.4
   B0, final DEF                  971ae032d8192065      run B4
   B0, synthesis netlist          ebe7fb477522e301      runs B1 to B4
   =============================  ====================  ====================

The other levels' sign-offs were not run again. Their verdicts are those of
run S10 on the same DEFs.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS sctp_demux_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sctp_demux_b0_f12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   pass  b0 equivalence EQUIV_NETLIST=build/b0/closing/sctp_demux.v
   pass  b0 check-dropin DROPIN_DEF=build/b0/closing/sctp_demux.def DROPIN_VIEWS=build/b0/views/b0
   pass  b0 check-dropin DROPIN_DEF=build/b0/closing/sctp_demux.def DROPIN_VIEWS=build/b0/views/b0_f12
   pass  b0 hold-buffers HOLD_DEF=build/b0/closing/sctp_demux.def
   make signoff-b0: verdicts in build/b0/signoff/full and build/b0/signoff/full_f12, own checks pass or stand listed

Every one of B0's 13 own checks passed, with no B0 item in
``signoff/pending``.

.. table:: B0's sign-off figures in both bins (run B5)

   ==============================  ==================  ==================
   Figure                          1.0 GHz             1.2 GHz
   ==============================  ==================  ==================
   Setup slack, SS/TT/FF           +198.2/+292.7/      +31.2/+125.7/
                                   +337.7 ps           +170.7 ps
   Hold slack, SS/TT/FF            +31.2/+19.8/+10.0   +31.2/+19.8/+10.0
                                   ps                  ps
   Power, workload at TT           86.6 mW             103.6 mW
   Power in the SRAM macros        72.3 mW             86.5 mW
   IR drop, worst rail             0.68% (4.75 mV)     0.81% (5.67 mV)
   Utilization, routed             59.1%               59.1%
   Routed cells                    62,580              62,580
   SLVT share (own)                6.96%               6.96%
   Hold buffers (own)              5,756               5,756
   ==============================  ==================  ==================

The worst paths are the same in both bins. Setup at SS ends at the egress
slice's queue read from ``m_axis_tready`` (+198.2 and +31.2 ps), and hold at
FF at a chunk-buffer metadata register's scan input from its neighbour in
the chain (+10.0 ps):

.. code-block:: text

   SS setup  m_axis_tready (input port clocked by clk) -> u_rewriter.u_egress.queue_read$_SDFF_PP0_
   FF hold   u_chunk_buffer.g_meta[62].meta_entry[2]$_DFF_P_ -> u_chunk_buffer.g_meta[62].meta_entry[23]$_DFF_P_

The drop-in check passed all 19 items on the views of either bin, whose
clock arrivals and margins are the same:

.. code-block:: text

   pass  insertion delay clk ss                         322.1 ps against 323.0 ps, -0.9 ps, limit 10.0 ps
   pass  insertion delay axil_clk ss                    345.2 ps against 343.6 ps, +1.6 ps, limit 10.0 ps
   pass  insertion delay clk tt                         231.3 ps against 226.9 ps, +4.4 ps, limit 10.0 ps
   pass  insertion delay clk ff                         180.1 ps against 173.0 ps, +7.1 ps, limit 10.0 ps
   pass  insertion delay axil_clk ff                    185.0 ps against 186.9 ps, -1.9 ps, limit 10.0 ps
   pass  hold at FF, s_axil_* inputs                    13.4 ps against 10.9 ps
   pass  hold at FF, s_axis_* inputs and m_axis_tready  24.7 ps against 15.6 ps
   pass  hold at FF, every output                       72.3 ps against 57.3 ps
   pass  hold at FF from A0's clock, s_axil_* inputs    15.3 ps against 10.9 ps (13.4 ps, clock -1.9 ps)
   pass  hold at FF from A0's clock, s_axis_* inputs and m_axis_tready 17.6 ps against 15.6 ps (24.7 ps, clock +7.1 ps)
   pass  hold at FF from A0's clock, every output       70.4 ps against 57.3 ps (72.3 ps, clock -1.9 ps)
   check_dropin: pass, 19 items

The hold buffers by load are in run B4, whose layout this is.

3. Release runs
===============

``signoff run --release`` then ran on each bin in the same clone, one after
the other (12.2 and 11.8 minutes):

.. code-block:: text

   SIGNOFF PASS sctp_demux_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sctp_demux_b0_f12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``--record`` wrote both bins' rows into ``runs/signoff.csv``, and the
release runs' record check compared against them.

4. Not done
===========

- The five other levels' sign-offs and own checks did not run in this
  clone. Their final DEFs equal release 1.4's, which run S10 signed off.
- The ECO level's two tool rows were tried again with signoff 1.6d in the
  working build folder, on the same ECO DEF (f7539132...), and stopped as
  before: ``frozen.start is the final layout itself``.
- The SRAM-launched endpoints were counted on run B4's layout in the
  working build folder, which is this layout.
