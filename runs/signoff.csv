name,figure,value
sctp_demux,bench_chunks_per_kcycle,500
sctp_demux,bench_cycles,19151
sctp_demux,bench_egress_beats_per_kcycle,1000
sctp_demux,bench_ingress_beats_per_kcycle,1000
sctp_demux,bench_latency_max_cycles,20
sctp_demux,cell_area_um2,10026.5
sctp_demux,core_area_um2,34152.2
sctp_demux,die_area_um2,35869.1
sctp_demux,excepted_endpoints,7068
sctp_demux,exceptions,20
sctp_demux,hold_slack_ns,0.006929
sctp_demux,max_delays_ns,13
sctp_demux,period_ns,1
sctp_demux,power_mw,104.176
sctp_demux,setup_slack_ns,0.057424
sctp_demux,synth_cells,47497
sctp_demux,timed_endpoints,59807
sctp_demux,wire_length_um,478396
