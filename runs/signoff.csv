name,figure,value
nsu,bench_cycles,6559
nsu,bench_idle_end_ns,5963.13
nsu,bench_idle_start_ns,4145.13
nsu,bench_load_end_ns,3861.52
nsu,bench_load_start_ns,1109.07
nsu,bench_pass1_gelem_per_s,4.4004
nsu,bench_pass2_gelem_per_s,8.8009
nsu,cell_area_um2,26064.2
nsu,core_area_um2,53657.1
nsu,die_area_um2,54690.3
nsu,excepted_endpoints,0
nsu,exceptions,2
nsu,hold_slack_ns,0.002126
nsu,period_ns,0.909
nsu,power_mw,158.303
nsu,setup_slack_ns,0.005716
nsu,synth_cells,181216
nsu,timed_endpoints,90980
nsu,wire_length_um,864945
