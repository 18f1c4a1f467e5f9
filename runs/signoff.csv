name,figure,value
cbc_chip-workload,bench_correction_latency,17
cbc_chip-workload,bench_sweep_cycles,256
cbc_chip-workload,cell_area_um2,1.06479e+06
cbc_chip-workload,core_area_um2,2.42201e+06
cbc_chip-workload,die_area_um2,5.18928e+06
cbc_chip-workload,excepted_endpoints,2584
cbc_chip-workload,exceptions,26
cbc_chip-workload,hold_slack_ns,0.046208
cbc_chip-workload,max_delays_ns,46.142
cbc_chip-workload,period_ns,7.142
cbc_chip-workload,power_mw,109.943
cbc_chip-workload,setup_slack_ns,0.115204
cbc_chip-workload,synth_cells,47838
cbc_chip-workload,timed_endpoints,104879
cbc_chip-workload,wire_length_um,3.44873e+06
