.. ===========================================================================
.. runs.rst : table of the layout runs of sctp_demux
.. ===========================================================================

===================
sctp_demux Run Log
===================

Each run that decided something has a record of its own in this folder. Slack
is at the SS corner with the functional constraints (``scan_en`` and
``scan_mode`` at 0), 5% derates and 30 ps setup uncertainty, on ideal clocks
before the clock tree. Overflow is the total of the global router's overflow
on the placed design. Area is the die.

.. table:: Runs

   ====  ==========  ============  ==========  =======  ========  ========  ========  ===  ===========
   Run   Commit      Stage         Netlist     WNS ps   TNS ps    Hold ps   Overflow  DRC  Area um2
   ====  ==========  ============  ==========  =======  ========  ========  ========  ===  ===========
   P1    (tree)      placement     partial     +3.1     0         -8.7      12        --   35,293
   P2    bee9d34     placement     full RTL    +58.4    0         -8.7      10        --   35,869
   R1    (tree)      clock tree    full RTL    +0.7     0         +6.7      --        --   35,869
   R2    (tree)      global route  full RTL    +45.1    0         +10.1     4         --   35,869
   R3    (tree)      detail route  full RTL    +28.0    0         +10.1     8         3    35,869
   R4    (tree)      final         tkeep fix   +40.5    0         +7.9      1         0    35,869
   S1    1a04044     sign-off      tkeep fix   +47.7    0         +7.3      --        0    35,869
   S2    ee13029     sign-off      frozen RTL  +57.4    0         +6.9      --        0    35,869
   S3    87dc10b     sign-off      frozen RTL  +57.4    0         +6.9      --        0    35,869
   S4    080de05     sign-off      frozen RTL  +63.7    0         +7.7      --        0    35,869
   E1    080de05     ECO sign-off  frozen RTL  +53.5    0         +9.6      --        0    35,869
   G1    (tree)      clock tree    gated RTL   --       --        --        --        --   35,869
   G2    (tree)      final         gated RTL   +40.7    0         +2.8      --        --   35,869
   G3    7ddaeae     sign-off      gated RTL   +83.6    0         +3.5      --        --   35,869
   S5    c4f6522     sign-off      1.1 RTL     +55.0    0         +6.1      --        0    35,869
   E2    c4f6522     ECO sign-off  1.1 RTL     +47.9    0         +8.1      --        0    35,869
   W1    (tree)      placement     4 slots     +23.9    0         -10.4     223       --   32,758
   W2    c701bcd     sign-off      4 slots     +66.1    0         +6.4      212       0    32,758
   S6    070064f     sign-off      1.1 RTL     +55.0    0         +6.1      --        0    35,869
   E3    070064f     ECO sign-off  1.1 RTL     +47.9    0         +8.1      --        0    35,869
   W3    070064f     sign-off      4 slots     +66.1    0         +6.4      --        0    32,758
   W4    070064f     placement     4 slots     +23.9    0         -10.4     223       --   32,758
   S7    (tree)      sign-off      spares      +54.5    0         +4.3      --        0    35,869
   E4    (tree)      ECO sign-off  spares      +47.3    0         +5.6      --        0    35,869
   A1    (tree)      metal ECO     revision 2  +47.3    0         +5.6      --        0    35,869
   A2    1d7a6a3     metal ECO     revision 2  +46.5    0         +5.6      --        0    35,869
   S8    54b1277     sign-off      spares      +54.5    0         +4.3      --        0    35,869
   E5    54b1277     ECO sign-off  spares      +47.3    0         +5.6      --        0    35,869
   A3    54b1277     metal ECO     revision 2  +46.5    0         +5.6      --        0    35,869
   W5    54b1277     sign-off      4 slots     +66.1    0         +6.4      --        0    32,758
   A4    fefa8b7     equivalence   revision 2  --       --        --        --        --   35,869
   F1    e022b74     placement     1.2 GHz     -22.1    -256      --        --        --   36,159
   F2    64d70f2     placement     grade RTL   -31.8    -41       --        --        --   36,159
   F3    074d620     sign-off      grade RTL   +22.0    0         +7.8      --        0    36,159
   F4    3f9ad12     sign-off      grade RTL   +41.6    0         +7.9      --        0    36,159
   S9    370b013     sign-off      spares      +54.5    0         +4.3      --        0    35,869
   E6    370b013     ECO sign-off  spares      +47.3    0         +5.6      --        0    35,869
   A5    370b013     metal ECO     revision 2  +46.5    0         +5.6      --        0    35,869
   W6    370b013     sign-off      4 slots     +66.1    0         +6.4      --        0    32,758
   F5    370b013     sign-off      grade RTL   +41.6    0         +7.9      --        0    36,159
   B1    80b1054     placement     B0 units    -19.2    -36       --        --        --   35,869
   B2    (tree)      slack         B0 units    +31.4    0         +8.6      --        --   35,869
   S10   78477f4     sign-off      spares      +54.5    0         +4.3      --        0    35,869
   E7    78477f4     ECO sign-off  spares      +47.3    0         +5.6      --        0    35,869
   A6    78477f4     metal ECO     revision 2  +46.5    0         +5.6      --        0    35,869
   W7    78477f4     sign-off      4 slots     +66.1    0         +6.4      --        0    32,758
   F6    78477f4     sign-off      grade RTL   +41.6    0         +7.9      --        0    36,159
   B3    22673a3     sign-off      B0 units    +30.0    0         +7.5      --        0    35,869
   B4    (tree)      slack         B0 units    +31.2    0         +10.0     --        --   35,869
   B5    7edd775     sign-off      B0 units    +31.2    0         +10.0     --        0    35,869
   B6    1482945     sign-off      B0 repairs  +37.6    0         +10.3     --        0    35,869
   F7    1482945     sign-off      grade rep.  +24.2    0         +3.5      --        0    36,159
   W8    1482945     final         4 slots     +45.0    0         +5.4      --        0    32,758
                                   rep.
   S11   2b6048d     sign-off      spares      +54.5    0         +4.3      --        0    35,869
   E8    2b6048d     ECO sign-off  spares      +47.3    0         +5.6      --        0    35,869
   A7    2b6048d     metal ECO     revision 2  +46.5    0         +5.6      --        0    35,869
   W9    2b6048d     sign-off      4 slots     +87.3    0         +4.6      --        0    32,758
                                   rep.
   F8    2b6048d     sign-off      grade rep.  +32.7    0         +9.7      --        0    36,159
   B7    2b6048d     sign-off      B0 repairs  +19.7    0         +7.2      --        0    35,869
   S12   (tree)      final         1.6 RTL     +62.5    0         +3.7      --        --   35,869
   F9    (tree)      closing ECO   grade 1.6   +37.4    0         +10.5     --        --   36,159
   W10   (tree)      clock tree    4 slots     +33.3    0         +10.4     --        --   32,758
                                   1.6
   S13   (tree)      final         1.6 RTL     +49.0    0         +10.6     --        --   35,869
   W11   (tree)      final         4 slots     +51.7    0         +11.0     --        --   32,758
                                   1.6
   F10   (tree)      closing ECO   grade 1.6   +33.1    0         +6.4      --        --   36,159
   B8    (tree)      closing ECO   B0 1.6      +25.2    0         +5.2      --        --   35,869
   B9    (tree)      closing ECO   B0 1.6      +25.2    0         +5.8      --        --   35,869
   A8    (tree)      metal ECO     rev. 2 1.6  +28.5    0         +10.6     --        --   35,869
   S14   e8dc8af     sign-off      1.6 RTL     +61.2    0         +10.1     --        0    35,869
   E10   e8dc8af     ECO sign-off  1.6 RTL     +50.3    0         +10.4     --        0    35,869
   A9    e8dc8af     metal ECO     rev. 2 1.6  +50.3    0         +10.4     --        0    35,869
   W12   e8dc8af     sign-off      4 slots     +68.0    0         +10.0     --        0    32,758
                                   1.6
   F11   e8dc8af     sign-off      grade 1.6   +38.3    0         +5.8      --        0    36,159
   B10   e8dc8af     sign-off      B0 1.6      +42.4    0         +9.5      --        0    35,869
   B11   b3a9786     sign-off      B0 1.6      +14.9    0         +9.3      --        0    35,869
   B12   (tree)      closing ECO   B0 1.6      +39.1    0         +0.6      --        --   35,869
   B13   (tree)      closing ECO   B0 1.6      +14.0    0         +1.5      --        --   35,869
   B14   (tree)      closing ECO   B0 1.6      +32.0    0         +2.7      --        --   35,869
   B15   (tree)      closing ECO   B0 1.6      +4.8     0         +3.3      --        --   35,869
   B16   (tree)      closing ECO   B0 1.6      +4.8     0         +3.3      --        --   35,869
   B17   110453a     sign-off      B0 1.6      +0.8     0         +2.4      --        0    35,869
   ====  ==========  ============  ==========  =======  ========  ========  ========  ===  ===========

P1 ran on an uncommitted tree, with the byte rotators and several units still
empty, and is kept for the decisions it led to. P1 and P2 show hold before
repair. From R1 on, the clocks are propagated, slack is the flow's view with
``scan_en`` free, and hold is the worse of SS and FF. R1 to R3 ran on the
netlist of bf11ab4 and R4 on that of e14f3b1, all with layout scripts not yet
committed. R4's slack is extracted, the others' are estimated. Overflow after
the tree counts gcell edges over the router's derated capacity, all of which
had free tracks.

S1 to S3 are whole sign-off runs on the routed GDS, with the sign-off
command's own extraction and timing in every mode and corner. Their DRC
count is that of the rules the command judges.

S4 is the frozen level and E1 the kit-update ECO on it, both built by one
``make signoff`` in a clean checkout. E1 is timed with the updated kit's
Liberty and extraction rules. Run M1 is no layout run: it records the
surviving mutants of the bench.

G1 to G3 are the power work of release 1.1, on the gated RTL of commit
3c257ad. G1 stopped after the clock tree, with the SRAMs up to 72 ps late;
G2's figures are the flow's own, extracted; G3 ran sign-off's slack,
electrical, clock, power and IR checks alone (85.7 mW), and its whole
sign-off failed the crossing and RTL checks. S5 is release 1.1's frozen
level and E2 its kit-update ECO, both built by one ``make signoff`` in a
clean checkout, with the RTL frozen at commit 1252303. E2 changed no cell,
so its figures are S5's layout timed with the updated kit. Run M2 records the
mutants of release 1.1.

W1 and W2 are the four-slot level ``sctp_demux_w4`` on the updated kit. W1's
slack is the flow's view at placement with ``scan_en`` free, and its
overflow comes from the congestion report's global route at placement. W2
is the level's first whole sign-off, and its overflow is the flow's global
route after its last pass, every edge with free tracks. Run M3 records the
level's mutants. S6, E3 and W3 are release 1.2, all three levels built by one
``make signoff`` in a clean checkout of commit 070064f. S6 and E3 repeat the
figures of S5 and E2 exactly, and W3 those of W2. W4 is the four-slot
level's congestion and SRAM clock pins, read on the layout of 070064f rebuilt
with the same DEFs. Its figures are those of the congestion report at
placement, as for W1.

S7 is the frozen level closed again with 48 spare clusters and E4 its
kit-update ECO, which again changed no cell. A1 is revision 2, made on 20 of
the spares as a metal-only ECO on E4's database (41 nets rerouted, no cell
changed). The three ran in the working build folder with the scripts of
commit 7473d79 and are signed off with the figures above, not from a clean
checkout.

A2 is revision 2 again, with the patch's reset net corrected after the
equivalence checks of A1 found it also high on a register write to word 7;
it ran in the working build folder with the layout scripts and patch of
commit 1d7a6a3 and the bench patch before commit bf183e6, and ended in
SIGNOFF PASS.

S8, E5, A3 and W5 are release 1.3, all four levels built by one ``make
signoff`` in a clean checkout of commit 54b1277. Their figures and final
DEFs equal those of S7, E4, A2 and W3.

A4 is no layout run: it proved the routed revision 2 netlist equal to its
RTL with the project's own equivalence flow, once the flow was given the
spare flip-flop that holds DROP_UNMATCHED. It ran on the netlist of ``make
a1`` in the working build folder, which was not timed again.

F1 to F4 are the 1.2 GHz grade ``sctp_demux_f12``, timed against its 833 ps
clock. F1 is the trial placement of revision 2's copy with no grade patch
and F2 the placement at the grade's RTL freeze, both on ideal clocks with
their endpoints by class (``make f12-classes``). F3 is the grade's first
routed layout and F4 the closed one, with the chains ordered by clock gate,
the scan enable's budget at 500 ps and the closing ECO stage; both ran in
the working build folder and ended in SIGNOFF PASS.

S9, E6, A5, W6 and F5 are release 1.4, all five levels built by one ``make
signoff`` in a clean checkout of commit 370b013. The first four equal S8,
E5, A3 and W5 with the same final DEFs, and F5 equals F4.

B1 and B2 are the B0 stepping, one layout in A0's outline for two speed
bins, timed against the 1.2 GHz bin's 833 ps clock. B1 is the trial
synthesis and placement with the nine units built apart, on ideal clocks,
with its tree trials in flow variants of their own. B2 is three routed
layouts, each through the closing ECO, the third being B0's; its row gives
the third layout's sign-off slack of the 1.2 GHz bin (``--only
slack,electrical``), which ran in the working build folder.

S10, E7, A6, W7 and F6 are release 1.5's five released levels, built by one
``make signoff`` in a clean checkout of commit 78477f4, each equal to its
release 1.4 run with the same final DEF. B3 is B0 in both bins (the row
gives the 1.2 GHz bin), rebuilt by ``make signoff-b0`` in the same clone
pulled to commit 22673a3, after the first clean run failed the reset
crossing.

B4 is B0's fourth layout, with hold repaired by the RVT delay cells, the
stream inputs repaired against 5 ps less minimum input delay and the
closing ECO turning a late tree's root to LVT; its row gives the 1.2 GHz
bin's ``--only slack,electrical,clocks`` run in the working build folder.
B5 is B0's release in both bins (the row gives the 1.2 GHz bin), from a
clean checkout of commit 7edd775, with the same DEF as B4. The same clone
rebuilt the frozen level, the ECO, revision 2, the grade and the four-slot
level to their final DEFs, each equal to its release 1.4 run, without
running their sign-offs again.

B6, F7 and W8 are B0, the grade and the four-slot level laid out again with
the first patch of the repairs in the working build folder (B6 gives B0's
1.2 GHz bin; W8 went to the final layout with the flow's extraction and was
not signed off). The review of the repairs then changed the bridge. S11,
E8, A7, W9, F8 and B7 are release 1.5.1, all seven configurations built and
signed off by one ``make signoff`` in a clean checkout of commit 2b6048d;
S11, E8 and A7 have release 1.5's final DEFs, and B7's row gives B0's
1.2 GHz bin.

S12, F9 and W10 are the first layouts of the repaired RTL with the stream
ready gate, in the working build folder; W10 stopped in global routing on
the stock flow's power recovery, and its row gives the tree stage. S13, W11
and F10 are the second layouts, with scan chains ordered by clock gate and
hold repaired with delay cells on every level (record S12). B8 and B9 are
B0's layouts with the larger AXI4-Lite input margin, B9 with the closing
ECO's gap between the trees (record B8); their rows give the 1.2 GHz
constraints of the closing summary. A8 is revision 2's metal-only patch
derived again on the new ECO database (record A8). S14, E10, A9, W12, F11
and B10 are release 1.6, all seven configurations built and signed off by
one ``make signoff`` in a clean checkout of commit e8dc8af; B10 failed B0's
gate-level simulation in both bins. B11 is B0 with its own patch, built
and signed off by ``make signoff-b0`` in the same clone pulled to commit
b3a9786 (record S14). The rows of B10 and B11 give B0's 1.2 GHz bin.

B12 to B16 are B0's layouts with hold repairs that pad only the ends that
miss the margin, in the working build folder, with the port margins, then
the crossing margins of its layout constraints and then the closing ECO's
passes changed between them (record B12); their rows give the 1.2 GHz
constraints of the closing summary. B17 is release 1.6.1, B0 built and
signed off by ``make signoff-b0`` in a clean checkout of commit 110453a
(record S15); its row gives the 1.2 GHz bin.
