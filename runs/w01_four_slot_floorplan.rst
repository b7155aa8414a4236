.. ===========================================================================
.. w01_four_slot_floorplan.rst : first floorplan and placement, four slots
.. ===========================================================================

==============================================
Run W1: Four-slot Floorplan and Placement
==============================================

1. Purpose
==========

The first run of the four-slot level, ``sctp_demux_w4``, on the updated kit.
It fixed the level's outline from its first synthesis and showed that the
layout scripts of the base level place the eight macros and the pins by
query without a copy per level. It ran on the tree of commit 57a52ab with
the layout changes of commit 4870033 not yet committed; the macro and outline
scripts are the same in both.

2. Synthesis and outline
========================

``make synth LEVEL=sctp_demux_w4`` read the updated kit's RVT Liberty and
the define ``SCTP_DEMUX_WINDOW_SLOTS=4`` from ``design_w4.json``:

.. code-block:: text

   flip-flop       14026        0        0        0    14026
   all cells       45707        0        0        0    45707
   macro fakeram_256x128              5
   instances          45715
   worst slack -16.4385

The eight-slot netlist of the same commit was synthesized again and has the
same SHA-256 as release 1.1's (b8d008c5...), so the define leaves the base
level unchanged. The outline script sized the core from that netlist:

.. code-block:: text

   standard cells                   7274.0 um2
   macros                           8778.0 um2 (8 macros)
   core needed at 52 %             30869.2 um2
   die                             255.960 x 127.980 um
   core                            251.640 x 123.660 um
   starting utilization               51.6 %

The outline was then fixed in ``flow/config_w4.mk`` and a die-area goal of
32,758 um2 put in the level's sign-off configuration.

3. Macro row
============

With one window macro the row holds five 256x128 macros, an odd count. The
first version of the macro script expected two window macros in pairs. It
now takes the window count from the level's settings, stands a lone window
macro unrotated with its pins facing the logic to the west, and pairs the
banks as before:

.. code-block:: text

   macros: 534 pins a channel, 64.2 vertical tracks/um, channel 16.632 um
   macros: 108.680 um of macros, gaps 96.274 um west and 13.230 um east
   macros: channel 148.750 to 165.402 um, soft blockage
   macros: channel 198.970 to 215.622 um, soft blockage

The floorplan check takes the expected macro and channel counts from the
same setting, and passed: 8 macros, 2 channels with soft blockages.

4. Placement
============

.. table:: Placement of the four-slot level (SS, ideal clocks, scan_en free)

   ================================  ==============
   Figure                            W1
   ================================  ==============
   Die                               32,758 um2
   Utilization on the core           56.5%
   Band under the macros             45.4%
   Cells                             50,813
   Worst setup slack                 +23.9 ps
   Worst hold slack, before repair   -10.4 ps
   ================================  ==============

The worst setup paths start at ``scan_en`` and end at scan enable pins of
the metadata store.

The congestion report's global route at placement overflows on 185 gcell
edges (223 tracks), 23 of them at the north pin edge and none in the two
channels. Every overflowed edge had free tracks. The placed picture shows
the lookup and reorder logic in the 96 um west of the window macro, and the
rotators and buffer logic in the band below the banks.

5. Not covered
==============

The slack at placement is the flow's estimate with the updated kit's wire
capacitance and ``scan_en`` free. It is not comparable with run P2's, which
was read in the functional mode on the installed kit.
