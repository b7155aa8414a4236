.. ===========================================================================
.. g01_power_recovery.rst : clock gating of the SRAMs and idle registers
.. ===========================================================================

==========================================
Runs G1 to G3: Power Recovery
==========================================

1. Purpose
==========

Release 1.0 drew 104.1 mW on the workload at TT (run S4). Release 1.1 must
draw at most 93.6 mW on both levels with every other target held. The
sign-off power table of run S4 showed where the power went. Each SRAM drew
2.69 mW of clock-pin energy whether or not it was accessed, 25.8 mW for the
nine, while their chip enables were high in 33% of cycles on the keys, state
and window macros, 56% on the chunk buffer and 8% on the port map. The 2,731
flip-flops of the register groups gated below load in few cycles, yet drew
1.21 uW each for their clock pin alone. The *sctp_demux Block
Specification*, section 9.3, gives the gates that followed, and the design
review's findings DR-29 to DR-41 the cases worked through them.

2. Changes
==========

Every SRAM got a clock gate of its own, enabled by the net that drives its
chip enable. The register groups of the next table got a gate each, enabled
by a superset of their load conditions. Each change is given with the power
of what it gates, from the sign-off instance tables of runs S4 and S5.

============================  ==========  ======  ======  ========
Gated                         Flip-flops  S4 mW   S5 mW   Saved mW
============================  ==========  ======  ======  ========
SRAM clock pins, nine macros    (macros)  25.793  11.254    14.539
Counters and type counters          1024   1.233   0.025     1.208
Configuration registers               91   0.110   0.000     0.110
Hold ages and occupied bits          768   0.928   0.147     0.781
Link table                           384   0.464   0.000     0.464
Descriptor slots (4)                 464   0.539   0.139     0.400
New clock gates, 48                        0.000   0.084    -0.084
============================  ==========  ======  ======  ========

The macro figures are the Liberty part of the macros' power, without the
locked 61 mW. The flip-flop figures are the sums over the gated registers in
the sign-off instance tables, taken by name (the counters and descriptor
slots are named by their generate blocks in run S5). Gating the 2,731
flip-flops also shortened the clock tree's switched load, and the clock group
fell from 3.8 to 2.9 mW.

Three runs of the layout flow led to the release 1.1 layout:

* G1 (commit 3c257ad's RTL, uncommitted tree scripts). The gates stood where
  placement put them, beside their enable logic and up to 70 um from the
  macro clock pins. Even joined at the root of the tree, the macros came out
  +1 to +72 ps late at SS after the tree was built, against the 40 ps target,
  and the run was stopped there.
* G2 (same RTL). The tree script moved each gate beside its macro's clock
  pin. The macros then sat within 28 ps of the register mean, but the
  wrapper's ICGx1 drove the 25 fF clock pin with 380 to 385 ps of slew at
  SS, over the library's 320 ps, at all nine gates. Routed, the flow's own
  timing gave +40.7 ps setup at SS and +2.8 ps hold at FF.
* G3 (commit 7ddaeae). The SRAM gates became ICGx8DC. Slew was met, the
  macros sat within -24 to +10 ps of the mean at SS, and sign-off's slack,
  electrical, clock, power and IR checks passed with 85.7 mW. The whole
  sign-off then failed in two places. The bus reset synchronizer's first
  stage had been stitched last in the bus chain, ahead of the lockup latch,
  which the crossing check forbids; the stitch now swaps the last two bus
  flip-flops in that case, as it already did at chain ends. The counters and
  descriptor slots, written as arrays from sixteen and four gated clocks,
  formed memories that the sign-off RTL read could not map; each became a
  register of its own (commit 1252303, the RTL freeze of release 1.1).

Run S5 is the frozen level built from commit c4f6522 with both fixes.

3. Power
========

The tables below come from ``make power-report`` with run S4 (commit
080de05, release 1.0's frozen level) as before and run S5 (commit c4f6522,
release 1.1's frozen level) as after. The ECO level of run E2 draws 86.2 mW,
0.3 mW more than run S5 at the new capacitance.

Power by group is given in mW, where the fixed macro part is the sum of the locked figures per macro type and the Liberty part is the rest, the clock-pin energy.

=============  ======  =====  ==========
group          before  after  difference
=============  ======  =====  ==========
total           104.1   85.9       -18.2
macros           86.8   72.3       -14.5
macro fixed      61.0   61.0        +0.0
macro Liberty    25.8   11.3       -14.5
sequential        9.1    6.2        -2.9
combinational     4.3    4.5        +0.2
clock             3.8    2.9        -0.9
=============  ======  =====  ==========

Each macro draws the power below, in mW at TT on the workload, without its locked fixed part.

==============================================================  ===============  ======  ========  =========  =======  =====
instance                                                        cell             run     internal  switching  leakage  total
==============================================================  ===============  ======  ========  =========  =======  =====
``u_assoc_lookup.u_keys.u_macro``                               fakeram_256x64   before     2.693      0.004    0.129  2.825
``u_assoc_lookup.u_keys.u_macro``                               fakeram_256x64   after      0.881      0.003    0.129  1.013
``u_chunk_buffer.g_bank[0].u_high.u_macro``                     fakeram_256x128  before     2.699      0.080    0.129  2.909
``u_chunk_buffer.g_bank[0].u_high.u_macro``                     fakeram_256x128  after      1.523      0.074    0.129  1.726
``u_chunk_buffer.g_bank[0].u_low.u_macro``                      fakeram_256x128  before     2.699      0.100    0.129  2.928
``u_chunk_buffer.g_bank[0].u_low.u_macro``                      fakeram_256x128  after      1.523      0.080    0.129  1.732
``u_chunk_buffer.g_bank[1].u_high.u_macro``                     fakeram_256x128  before     2.699      0.060    0.129  2.888
``u_chunk_buffer.g_bank[1].u_high.u_macro``                     fakeram_256x128  after      1.523      0.045    0.129  1.697
``u_chunk_buffer.g_bank[1].u_low.u_macro``                      fakeram_256x128  before     2.699      0.046    0.129  2.875
``u_chunk_buffer.g_bank[1].u_low.u_macro``                      fakeram_256x128  after      1.523      0.034    0.129  1.686
``u_reorder_manager.g_window_macro[0].u_window_macro.u_macro``  fakeram_256x128  before     2.698      0.017    0.129  2.844
``u_reorder_manager.g_window_macro[0].u_window_macro.u_macro``  fakeram_256x128  after      0.885      0.000    0.129  1.014
``u_reorder_manager.g_window_macro[1].u_window_macro.u_macro``  fakeram_256x128  before     2.698      0.021    0.129  2.848
``u_reorder_manager.g_window_macro[1].u_window_macro.u_macro``  fakeram_256x128  after      0.885      0.000    0.129  1.014
``u_reorder_manager.u_state_macro.u_macro``                     fakeram_256x64   before     2.698      0.014    0.129  2.842
``u_reorder_manager.u_state_macro.u_macro``                     fakeram_256x64   after      0.885      0.001    0.129  1.016
``u_session_stage.u_port_map.u_macro``                          fakeram7_256x32  before     2.692      0.013    0.129  2.834
``u_session_stage.u_port_map.u_macro``                          fakeram7_256x32  after      0.224      0.002    0.129  0.355
==============================================================  ===============  ======  ========  =========  =======  =====

Each macro's enable duty (ce_in high) and clock rate (clk toggles over 2e9 per second, 1.000 when ungated) are below, with what drives its clk.

==============================================================  ======  ==========  ========  ===========================================================
instance                                                        run     ce_in duty  clk rate  clk driver
==============================================================  ======  ==========  ========  ===========================================================
``u_assoc_lookup.u_keys.u_macro``                               before       0.327     1.000  ``clk`` port
``u_assoc_lookup.u_keys.u_macro``                               after        0.327     0.327  ``u_assoc_lookup.u_keys_gate.u_icg``
``u_chunk_buffer.g_bank[0].u_high.u_macro``                     before       0.563     1.000  ``clk`` port
``u_chunk_buffer.g_bank[0].u_high.u_macro``                     after        0.563     0.563  ``u_chunk_buffer.g_bank[0].u_high_gate.u_icg``
``u_chunk_buffer.g_bank[0].u_low.u_macro``                      before       0.563     1.000  ``clk`` port
``u_chunk_buffer.g_bank[0].u_low.u_macro``                      after        0.563     0.563  ``u_chunk_buffer.g_bank[0].u_low_gate.u_icg``
``u_chunk_buffer.g_bank[1].u_high.u_macro``                     before       0.563     1.000  ``clk`` port
``u_chunk_buffer.g_bank[1].u_high.u_macro``                     after        0.563     0.563  ``u_chunk_buffer.g_bank[1].u_high_gate.u_icg``
``u_chunk_buffer.g_bank[1].u_low.u_macro``                      before       0.563     1.000  ``clk`` port
``u_chunk_buffer.g_bank[1].u_low.u_macro``                      after        0.563     0.563  ``u_chunk_buffer.g_bank[1].u_low_gate.u_icg``
``u_reorder_manager.g_window_macro[0].u_window_macro.u_macro``  before       0.326     1.000  ``clk`` port
``u_reorder_manager.g_window_macro[0].u_window_macro.u_macro``  after        0.326     0.326  ``u_reorder_manager.g_window_macro[0].u_window_gate.u_icg``
``u_reorder_manager.g_window_macro[1].u_window_macro.u_macro``  before       0.326     1.000  ``clk`` port
``u_reorder_manager.g_window_macro[1].u_window_macro.u_macro``  after        0.326     0.326  ``u_reorder_manager.g_window_macro[1].u_window_gate.u_icg``
``u_reorder_manager.u_state_macro.u_macro``                     before       0.326     1.000  ``clk`` port
``u_reorder_manager.u_state_macro.u_macro``                     after        0.326     0.326  ``u_reorder_manager.u_state_gate.u_icg``
``u_session_stage.u_port_map.u_macro``                          before       0.083     1.000  ``clk`` port
``u_session_stage.u_port_map.u_macro``                          after        0.083     0.083  ``u_session_stage.u_map_gate.u_icg``
==============================================================  ======  ==========  ========  ===========================================================

The clock gates (ICG cells) are counted and their power summed below.

===========  ======  =====  ==========
clock gates  before  after  difference
===========  ======  =====  ==========
count            88    136         +48
power, mW     0.043  0.128      +0.085
===========  ======  =====  ==========

The after run adds 48 clock gates, gates of one array in one row, whose power in uW is their cost.

===========================================================  ===================  =====  =====
gate                                                         cell                 count     uW
===========================================================  ===================  =====  =====
``u_assoc_lookup.g_slot[*].u_slot_gate.u_icg``               ICGx1_ASAP7_75t_R        4   2.92
``u_assoc_lookup.u_keys_gate.u_icg``                         ICGx8DC_ASAP7_75t_R      1   6.14
``u_chunk_buffer.g_bank[*].u_high_gate.u_icg``               ICGx8DC_ASAP7_75t_R      2  19.81
``u_chunk_buffer.g_bank[*].u_low_gate.u_icg``                ICGx8DC_ASAP7_75t_R      2  19.86
``u_chunk_buffer.u_link_gate.u_icg``                         ICGx1_ASAP7_75t_R        1   0.34
``u_core_regs.g_counter[*].u_counter_gate.u_icg``            ICGx1_ASAP7_75t_R       16   6.55
``u_core_regs.g_type_counter[*].u_type_gate.u_icg``          ICGx1_ASAP7_75t_R       16   5.96
``u_core_regs.u_config_gate.u_icg``                          ICGx1_ASAP7_75t_R        1   0.35
``u_reorder_manager.g_window_macro[*].u_window_gate.u_icg``  ICGx8DC_ASAP7_75t_R      2  12.48
``u_reorder_manager.u_hold.u_age_gate.u_icg``                ICGx1_ASAP7_75t_R        1   0.76
``u_reorder_manager.u_state_gate.u_icg``                     ICGx8DC_ASAP7_75t_R      1   6.24
``u_session_stage.u_map_gate.u_icg``                         ICGx8DC_ASAP7_75t_R      1   2.19
all new gates                                                                        48  83.61
===========================================================  ===================  =====  =====

4. Gating checks
================

The enable of every gate is timed by sign-off as a setup check at the gate's
enable pin, at SS in ``func`` with the scan flip-flops, the OCV derates and
the clock uncertainty, and as a hold check at SS and FF. The table gives the
worst slack of each gate in run S5, new and old alike.

================================================================  ========  =======  =======  =============================================================
gate                                                              setup SS  hold SS  hold FF  worst setup from
================================================================  ========  =======  =======  =============================================================
``u_assoc_lookup.g_slot[*].u_slot_gate.u_icg``                       393.5    289.5    140.8  ``u_assoc_lookup.tail[1]$_DFF_P_/QN``
``u_assoc_lookup.u_keys_gate.u_icg``                                 147.8    364.7    164.4  ``u_core_regs.clear_done$_DFFE_PP_/QN``
``u_chunk_buffer.g_bank[*].u_high_gate.u_icg``                       138.6    304.8    138.1  ``u_rewriter.extra_held$_DFFE_PP_/QN``
``u_chunk_buffer.g_bank[*].u_low_gate.u_icg``                        140.9    301.6    133.5  ``u_rewriter.extra_held$_DFFE_PP_/QN``
``u_chunk_buffer.g_meta[*].u_meta_gate.u_icg``                       213.3    354.6    169.2  ``u_chunk_splitter.ck_first$_DFFE_PP_/QN``
``u_chunk_buffer.u_link_gate.u_icg``                                 621.7    250.1    115.4  ``u_chunk_buffer.link_write$_DFF_P_/QN``
``u_chunk_buffer.u_write_queue.g_slot[*].u_slot_gate.u_icg``          93.5    338.3    163.4  ``u_chunk_buffer.u_write_queue.push_pointer[0]$_DFFE_PP_/QN``
``u_chunk_splitter.u_held_gate.u_icg``                               183.5    292.0    141.3  ``u_chunk_buffer.u_write_queue.push_pointer[0]$_DFFE_PP_/QN``
``u_chunk_splitter.u_older_gate.u_icg``                              161.7    321.6    158.8  ``u_core_regs.clear_done$_DFFE_PP_/QN``
``u_chunk_splitter.u_output_gate.u_icg``                             225.2    326.8    164.0  ``u_chunk_splitter.active_start[1]$_DFFE_PP_/QN``
``u_chunk_splitter.u_packet_gate.u_icg``                             108.4    327.2    158.3  ``u_chunk_buffer.u_write_queue.push_pointer[0]$_DFFE_PP_/QN``
``u_core_regs.g_counter[*].u_counter_gate.u_icg``                    335.4    214.8    100.0  ``u_core_reset_sync.stages[2]$_DFF_P_/QN``
``u_core_regs.g_type_counter[*].u_type_gate.u_icg``                  210.6    330.1    157.3  ``u_core_reset_sync.stages[2]$_DFF_P_/QN``
``u_core_regs.u_config_gate.u_icg``                                  352.9    306.7    144.9  ``u_core_reset_sync.stages[2]$_DFF_P_/QN``
``u_ingress_slice.u_head_gate.u_icg``                                153.4    293.5    140.9  ``u_chunk_buffer.u_write_queue.push_pointer[0]$_DFFE_PP_/QN``
``u_ingress_slice.u_skid_gate.u_icg``                                555.6    304.0    145.4  ``u_ingress_slice.ready$_DFF_P_/QN``
``u_reorder_manager.g_window_macro[*].u_window_gate.u_icg``           85.2    376.9    180.0  ``u_reorder_manager.batch_index[6]$_DFF_P_/QN``
``u_reorder_manager.u_batch_gate.u_icg``                             590.1    266.8    125.9  ``u_reorder_manager.compute_valid$_DFF_P_/QN``
``u_reorder_manager.u_bypass_gate.u_icg``                            552.1    234.7    108.8  ``u_reorder_manager.compute_valid$_DFF_P_/QN``
``u_reorder_manager.u_gap_gate.u_icg``                               478.6    294.8    137.5  ``u_reorder_manager.batch_release_all$_DFF_P_/QN``
``u_reorder_manager.u_hold.u_age_gate.u_icg``                         94.6    388.7    184.5  ``u_core_regs.hold_tick[5]$_DFFE_PP_/QN``
``u_reorder_manager.u_op_gate.u_icg``                                156.3    356.3    172.6  ``u_reorder_manager.u_serializer.pending_held[2]$_DFF_P_/QN``
``u_reorder_manager.u_serializer.g_queue[*].u_queue_gate.u_icg``     137.9    247.2    113.9  ``u_reorder_manager.batch_shift[3]$_DFF_P_/QN``
``u_reorder_manager.u_settle_gate.u_icg``                            553.0    278.2    136.9  ``u_reorder_manager.process_indexed$_DFF_P_/QN``
``u_reorder_manager.u_state_gate.u_icg``                             101.1    362.2    170.3  ``u_reorder_manager.batch_index[6]$_DFF_P_/QN``
``u_rewriter.u_egress.g_slot[*].u_slot_gate.u_icg``                   86.7    252.9    117.3  ``m_axis_tready``
``u_rewriter.u_egress.u_main_gate.u_icg``                             81.2    239.5    113.1  ``m_axis_tready``
``u_rewriter.u_previous_gate.u_icg``                                 496.6    334.3    151.7  ``u_rewriter.return_tail$_DFF_P_/QN``
``u_session_stage.u_fold_gate.u_icg``                                105.7    273.7    129.8  ``u_chunk_buffer.u_write_queue.push_pointer[0]$_DFFE_PP_/QN``
``u_session_stage.u_map_gate.u_icg``                                 259.8    336.9    158.3  ``u_core_regs.clear_done$_DFFE_PP_/QN``
================================================================  ========  =======  =======  =============================================================

A timing query from every input port to the nine SRAM gates' enable pins
found no path, so no SRAM enable has a port in its cone. The same query found
``m_axis_tready`` at the egress gate, which was gated in release 1.0 too.

5. Not covered
==============

The activity comes from the sign-off workload run without cell delays, so
glitch power is left out. The SRAMs' power is their Liberty clock-pin
energy and the locked figure per macro type, so every macro figure is an
estimate, as in release 1.0. The port query of section 4 was run once by
hand here. From release 1.2 on it is the own check ``check-gate-enables``,
which lists the fan-in start points of every SRAM gate enable on each
level's routed netlist.
