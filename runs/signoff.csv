name,figure,value
nsu,bench_cycles,6559
nsu,bench_idle_end_ns,5963.13
nsu,bench_idle_start_ns,4145.13
nsu,bench_load_end_ns,3861.52
nsu,bench_load_start_ns,1109.07
nsu,bench_pass1_gelem_per_s,4.4004
nsu,bench_pass2_gelem_per_s,8.8009
nsu,cell_area_um2,25949.2
nsu,core_area_um2,53657.1
nsu,die_area_um2,54690.3
nsu,excepted_endpoints,0
nsu,exceptions,1
nsu,hold_slack_ns,0.002643
nsu,period_ns,0.909
nsu,power_mw,157.996
nsu,setup_slack_ns,0.009122
nsu,synth_cells,181881
nsu,timed_endpoints,115039
nsu,wire_length_um,847773
