name,figure,value
seatbf,bench_beam_latency_cycles,22
seatbf,bench_gap_solve_cycles,713
seatbf,bench_snap_interval_cycles,18
seatbf,cell_area_um2,1.32074e+06
seatbf,core_area_um2,7.53158e+06
seatbf,die_area_um2,7.65349e+06
seatbf,excepted_endpoints,4382
seatbf,exceptions,7
seatbf,hold_slack_ns,0.101049
seatbf,max_delays_ns,12.5
seatbf,period_ns,12.5
seatbf,power_mw,171.637
seatbf,setup_slack_ns,-1.56044
seatbf,synth_cells,170112
seatbf,timed_endpoints,68434
seatbf,wire_length_um,9.68513e+06
