name,figure,value
houndfish,bench_hop_data_cycles,4
houndfish,bench_hop_reserve_cycles,4
houndfish,bench_hop_response_cycles,3
houndfish,bench_link_bits_per_cycle,256
houndfish,bench_sample_bus_cycles,1
houndfish,cell_area_um2,13094.6
houndfish,core_area_um2,31726.5
houndfish,die_area_um2,33214.9
houndfish,excepted_endpoints,0
houndfish,exceptions,1
houndfish,hold_slack_ns,0.000731
houndfish,period_ns,0.925926
houndfish,power_mw,139.309
houndfish,setup_slack_ns,0.011855
houndfish,synth_cells,71125
houndfish,timed_endpoints,76236
houndfish,wire_length_um,864733
