name,figure,value
seatbf,bench_beam_latency_cycles,22
seatbf,bench_gap_solve_cycles,713
seatbf,bench_snap_interval_cycles,18
seatbf,cell_area_um2,1.3461e+06
seatbf,core_area_um2,7.53886e+06
seatbf,die_area_um2,7.66302e+06
seatbf,excepted_endpoints,4244
seatbf,exceptions,7
seatbf,hold_slack_ns,0.103861
seatbf,max_delays_ns,12.5
seatbf,period_ns,12.5
seatbf,power_mw,182.326
seatbf,setup_slack_ns,-4.04256
seatbf,synth_cells,169773
seatbf,timed_endpoints,68372
seatbf,wire_length_um,1.08903e+07
