name,figure,value
sctp_demux,bench_chunks_per_kcycle,500
sctp_demux,bench_cycles,19151
sctp_demux,bench_egress_beats_per_kcycle,1000
sctp_demux,bench_ingress_beats_per_kcycle,1000
sctp_demux,bench_latency_max_cycles,20
sctp_demux,cell_area_um2,10085.3
sctp_demux,core_area_um2,34152.2
sctp_demux,die_area_um2,35869.1
sctp_demux,excepted_endpoints,7138
sctp_demux,exceptions,20
sctp_demux,hold_slack_ns,0.004284
sctp_demux,max_delays_ns,13
sctp_demux,period_ns,1
sctp_demux,power_mw,86.293
sctp_demux,setup_slack_ns,0.054466
sctp_demux,synth_cells,47847
sctp_demux,timed_endpoints,60096
sctp_demux,wire_length_um,505929
sctp_demux_a1,bench_chunks_per_kcycle,500
sctp_demux_a1,bench_cycles,19151
sctp_demux_a1,bench_egress_beats_per_kcycle,1000
sctp_demux_a1,bench_ingress_beats_per_kcycle,1000
sctp_demux_a1,bench_latency_max_cycles,20
sctp_demux_a1,cell_area_um2,10085.3
sctp_demux_a1,core_area_um2,34152.2
sctp_demux_a1,die_area_um2,35869.1
sctp_demux_a1,eco_changed_cells,0
sctp_demux_a1,excepted_endpoints,7140
sctp_demux_a1,exceptions,20
sctp_demux_a1,hold_slack_ns,0.0056
sctp_demux_a1,max_delays_ns,13
sctp_demux_a1,period_ns,1
sctp_demux_a1,power_mw,86.6131
sctp_demux_a1,setup_slack_ns,0.046498
sctp_demux_a1,synth_cells,47738
sctp_demux_a1,timed_endpoints,60098
sctp_demux_a1,wire_length_um,506377
sctp_demux_b0,bench_chunks_per_kcycle,500
sctp_demux_b0,bench_cycles,28853
sctp_demux_b0,bench_egress_beats_per_kcycle,1000
sctp_demux_b0,bench_ingress_beats_per_kcycle,1000
sctp_demux_b0,bench_latency_max_cycles,20
sctp_demux_b0,cell_area_um2,10375.1
sctp_demux_b0,core_area_um2,34152.2
sctp_demux_b0,die_area_um2,35869.1
sctp_demux_b0,excepted_endpoints,7746
sctp_demux_b0,exceptions,20
sctp_demux_b0,hold_slack_ns,0.007204
sctp_demux_b0,max_delays_ns,13
sctp_demux_b0,period_ns,1
sctp_demux_b0,power_mw,89.8584
sctp_demux_b0,setup_slack_ns,0.186699
sctp_demux_b0,synth_cells,49387
sctp_demux_b0,timed_endpoints,64374
sctp_demux_b0,wire_length_um,584164
sctp_demux_b0_f12,bench_chunks_per_kcycle,500
sctp_demux_b0_f12,bench_cycles,28853
sctp_demux_b0_f12,bench_egress_beats_per_kcycle,1000
sctp_demux_b0_f12,bench_ingress_beats_per_kcycle,1000
sctp_demux_b0_f12,bench_latency_max_cycles,20
sctp_demux_b0_f12,cell_area_um2,10375.1
sctp_demux_b0_f12,core_area_um2,34152.2
sctp_demux_b0_f12,die_area_um2,35869.1
sctp_demux_b0_f12,excepted_endpoints,7746
sctp_demux_b0_f12,exceptions,20
sctp_demux_b0_f12,hold_slack_ns,0.007204
sctp_demux_b0_f12,max_delays_ns,12.499
sctp_demux_b0_f12,period_ns,0.833
sctp_demux_b0_f12,power_mw,107.556
sctp_demux_b0_f12,setup_slack_ns,0.019699
sctp_demux_b0_f12,synth_cells,49387
sctp_demux_b0_f12,timed_endpoints,64374
sctp_demux_b0_f12,wire_length_um,584164
sctp_demux_eco,bench_chunks_per_kcycle,500
sctp_demux_eco,bench_cycles,19151
sctp_demux_eco,bench_egress_beats_per_kcycle,1000
sctp_demux_eco,bench_ingress_beats_per_kcycle,1000
sctp_demux_eco,bench_latency_max_cycles,20
sctp_demux_eco,cell_area_um2,10085.3
sctp_demux_eco,core_area_um2,34152.2
sctp_demux_eco,die_area_um2,35869.1
sctp_demux_eco,excepted_endpoints,7138
sctp_demux_eco,exceptions,20
sctp_demux_eco,hold_slack_ns,0.0056
sctp_demux_eco,max_delays_ns,13
sctp_demux_eco,period_ns,1
sctp_demux_eco,power_mw,86.6109
sctp_demux_eco,setup_slack_ns,0.047273
sctp_demux_eco,synth_cells,47847
sctp_demux_eco,timed_endpoints,60096
sctp_demux_eco,wire_length_um,505929
sctp_demux_f12,bench_chunks_per_kcycle,500
sctp_demux_f12,bench_cycles,28853
sctp_demux_f12,bench_egress_beats_per_kcycle,1000
sctp_demux_f12,bench_ingress_beats_per_kcycle,1000
sctp_demux_f12,bench_latency_max_cycles,20
sctp_demux_f12,cell_area_um2,10592
sctp_demux_f12,core_area_um2,34435
sctp_demux_f12,die_area_um2,36159
sctp_demux_f12,excepted_endpoints,7748
sctp_demux_f12,exceptions,20
sctp_demux_f12,hold_slack_ns,0.009749
sctp_demux_f12,max_delays_ns,12.499
sctp_demux_f12,period_ns,0.833
sctp_demux_f12,power_mw,107.961
sctp_demux_f12,setup_slack_ns,0.03267
sctp_demux_f12,synth_cells,50423
sctp_demux_f12,timed_endpoints,64375
sctp_demux_f12,wire_length_um,570502
sctp_demux_w4,bench_chunks_per_kcycle,500
sctp_demux_w4,bench_cycles,28617
sctp_demux_w4,bench_egress_beats_per_kcycle,1000
sctp_demux_w4,bench_ingress_beats_per_kcycle,1000
sctp_demux_w4,bench_latency_max_cycles,20
sctp_demux_w4,cell_area_um2,10270.4
sctp_demux_w4,core_area_um2,31117.8
sctp_demux_w4,die_area_um2,32757.8
sctp_demux_w4,excepted_endpoints,7148
sctp_demux_w4,exceptions,20
sctp_demux_w4,hold_slack_ns,0.004641
sctp_demux_w4,max_delays_ns,13
sctp_demux_w4,period_ns,1
sctp_demux_w4,power_mw,79.9085
sctp_demux_w4,setup_slack_ns,0.087304
sctp_demux_w4,synth_cells,47769
sctp_demux_w4,timed_endpoints,62956
sctp_demux_w4,wire_length_um,473861
