name,figure,value
sctp_demux,bench_chunks_per_kcycle,500
sctp_demux,bench_cycles,28853
sctp_demux,bench_egress_beats_per_kcycle,1000
sctp_demux,bench_ingress_beats_per_kcycle,1000
sctp_demux,bench_latency_max_cycles,20
sctp_demux,cell_area_um2,10187
sctp_demux,core_area_um2,34152.2
sctp_demux,die_area_um2,35869.1
sctp_demux,excepted_endpoints,7160
sctp_demux,exceptions,20
sctp_demux,hold_slack_ns,0.010131
sctp_demux,max_delays_ns,13
sctp_demux,period_ns,1
sctp_demux,power_mw,88.1401
sctp_demux,setup_slack_ns,0.061224
sctp_demux,synth_cells,49202
sctp_demux,timed_endpoints,64339
sctp_demux,wire_length_um,548289
sctp_demux_a1,bench_chunks_per_kcycle,500
sctp_demux_a1,bench_cycles,28853
sctp_demux_a1,bench_egress_beats_per_kcycle,1000
sctp_demux_a1,bench_ingress_beats_per_kcycle,1000
sctp_demux_a1,bench_latency_max_cycles,20
sctp_demux_a1,cell_area_um2,10187
sctp_demux_a1,core_area_um2,34152.2
sctp_demux_a1,die_area_um2,35869.1
sctp_demux_a1,eco_changed_cells,0
sctp_demux_a1,excepted_endpoints,7162
sctp_demux_a1,exceptions,20
sctp_demux_a1,hold_slack_ns,0.010396
sctp_demux_a1,max_delays_ns,13
sctp_demux_a1,period_ns,1
sctp_demux_a1,power_mw,88.4879
sctp_demux_a1,setup_slack_ns,0.050315
sctp_demux_a1,synth_cells,49453
sctp_demux_a1,timed_endpoints,64341
sctp_demux_a1,wire_length_um,549143
sctp_demux_b0,bench_chunks_per_kcycle,500
sctp_demux_b0,bench_cycles,28853
sctp_demux_b0,bench_egress_beats_per_kcycle,1000
sctp_demux_b0,bench_ingress_beats_per_kcycle,1000
sctp_demux_b0,bench_latency_max_cycles,20
sctp_demux_b0,cell_area_um2,10148
sctp_demux_b0,core_area_um2,34152.2
sctp_demux_b0,die_area_um2,35869.1
sctp_demux_b0,excepted_endpoints,7748
sctp_demux_b0,exceptions,20
sctp_demux_b0,hold_slack_ns,0.002401
sctp_demux_b0,max_delays_ns,13
sctp_demux_b0,period_ns,1
sctp_demux_b0,power_mw,89.7234
sctp_demux_b0,setup_slack_ns,0.167787
sctp_demux_b0,synth_cells,48948
sctp_demux_b0,timed_endpoints,64375
sctp_demux_b0,wire_length_um,576738
sctp_demux_b0_f12,bench_chunks_per_kcycle,500
sctp_demux_b0_f12,bench_cycles,28853
sctp_demux_b0_f12,bench_egress_beats_per_kcycle,1000
sctp_demux_b0_f12,bench_ingress_beats_per_kcycle,1000
sctp_demux_b0_f12,bench_latency_max_cycles,20
sctp_demux_b0_f12,cell_area_um2,10148
sctp_demux_b0_f12,core_area_um2,34152.2
sctp_demux_b0_f12,die_area_um2,35869.1
sctp_demux_b0_f12,excepted_endpoints,7748
sctp_demux_b0_f12,exceptions,20
sctp_demux_b0_f12,hold_slack_ns,0.002401
sctp_demux_b0_f12,max_delays_ns,12.499
sctp_demux_b0_f12,period_ns,0.833
sctp_demux_b0_f12,power_mw,107.392
sctp_demux_b0_f12,setup_slack_ns,0.000787
sctp_demux_b0_f12,synth_cells,48948
sctp_demux_b0_f12,timed_endpoints,64375
sctp_demux_b0_f12,wire_length_um,576738
sctp_demux_eco,bench_chunks_per_kcycle,500
sctp_demux_eco,bench_cycles,28853
sctp_demux_eco,bench_egress_beats_per_kcycle,1000
sctp_demux_eco,bench_ingress_beats_per_kcycle,1000
sctp_demux_eco,bench_latency_max_cycles,20
sctp_demux_eco,cell_area_um2,10187
sctp_demux_eco,core_area_um2,34152.2
sctp_demux_eco,die_area_um2,35869.1
sctp_demux_eco,excepted_endpoints,7160
sctp_demux_eco,exceptions,20
sctp_demux_eco,hold_slack_ns,0.010358
sctp_demux_eco,max_delays_ns,13
sctp_demux_eco,period_ns,1
sctp_demux_eco,power_mw,88.4854
sctp_demux_eco,setup_slack_ns,0.050348
sctp_demux_eco,synth_cells,49202
sctp_demux_eco,timed_endpoints,64339
sctp_demux_eco,wire_length_um,548289
sctp_demux_f12,bench_chunks_per_kcycle,500
sctp_demux_f12,bench_cycles,28853
sctp_demux_f12,bench_egress_beats_per_kcycle,1000
sctp_demux_f12,bench_ingress_beats_per_kcycle,1000
sctp_demux_f12,bench_latency_max_cycles,20
sctp_demux_f12,cell_area_um2,10405.8
sctp_demux_f12,core_area_um2,34435
sctp_demux_f12,die_area_um2,36159
sctp_demux_f12,excepted_endpoints,7750
sctp_demux_f12,exceptions,20
sctp_demux_f12,hold_slack_ns,0.005761
sctp_demux_f12,max_delays_ns,12.499
sctp_demux_f12,period_ns,0.833
sctp_demux_f12,power_mw,107.305
sctp_demux_f12,setup_slack_ns,0.038312
sctp_demux_f12,synth_cells,50565
sctp_demux_f12,timed_endpoints,64375
sctp_demux_f12,wire_length_um,550944
sctp_demux_w4,bench_chunks_per_kcycle,500
sctp_demux_w4,bench_cycles,28617
sctp_demux_w4,bench_egress_beats_per_kcycle,1000
sctp_demux_w4,bench_ingress_beats_per_kcycle,1000
sctp_demux_w4,bench_latency_max_cycles,20
sctp_demux_w4,cell_area_um2,9852.89
sctp_demux_w4,core_area_um2,31117.8
sctp_demux_w4,die_area_um2,32757.8
sctp_demux_w4,excepted_endpoints,7150
sctp_demux_w4,exceptions,20
sctp_demux_w4,hold_slack_ns,0.010036
sctp_demux_w4,max_delays_ns,13
sctp_demux_w4,period_ns,1
sctp_demux_w4,power_mw,79.3132
sctp_demux_w4,setup_slack_ns,0.067976
sctp_demux_w4,synth_cells,47817
sctp_demux_w4,timed_endpoints,62956
sctp_demux_w4,wire_length_um,510500
