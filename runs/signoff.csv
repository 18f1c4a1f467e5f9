name,figure,value
cbc_chip-workload,bench_correction_latency,17
cbc_chip-workload,bench_sweep_cycles,256
cbc_chip-workload,cell_area_um2,895069
cbc_chip-workload,core_area_um2,2.42201e+06
cbc_chip-workload,die_area_um2,5.18928e+06
cbc_chip-workload,excepted_endpoints,2628
cbc_chip-workload,exceptions,24
cbc_chip-workload,hold_slack_ns,-0.346018
cbc_chip-workload,max_delays_ns,26.142
cbc_chip-workload,period_ns,7.142
cbc_chip-workload,power_mw,92.8935
cbc_chip-workload,setup_slack_ns,-4.72928
cbc_chip-workload,synth_cells,46603
cbc_chip-workload,timed_endpoints,89680
cbc_chip-workload,wire_length_um,3.56977e+06
