name,figure,value
houndfish,bench_hop_data_cycles,4
houndfish,bench_hop_reserve_cycles,4
houndfish,bench_hop_response_cycles,3
houndfish,bench_link_bits_per_cycle,256
houndfish,bench_sample_bus_cycles,1
houndfish,cell_area_um2,12826.2
houndfish,core_area_um2,31726.5
houndfish,die_area_um2,33214.9
houndfish,excepted_endpoints,0
houndfish,exceptions,1
houndfish,hold_slack_ns,0.006396
houndfish,period_ns,0.925926
houndfish,power_mw,135.636
houndfish,setup_slack_ns,0.014053
houndfish,synth_cells,71561
houndfish,timed_endpoints,76588
houndfish,wire_length_um,872705
houndfish-revision,bench_hop_data_cycles,4
houndfish-revision,bench_hop_reserve_cycles,4
houndfish-revision,bench_hop_response_cycles,3
houndfish-revision,bench_link_bits_per_cycle,256
houndfish-revision,bench_sample_bus_cycles,1
houndfish-revision,cell_area_um2,12826.2
houndfish-revision,changed_cells_pct,0.877813
houndfish-revision,core_area_um2,31726.5
houndfish-revision,die_area_um2,33214.9
houndfish-revision,excepted_endpoints,0
houndfish-revision,exceptions,1
houndfish-revision,hold_slack_ns,0.006396
houndfish-revision,period_ns,0.892857
houndfish-revision,power_mw,139.702
houndfish-revision,setup_slack_ns,0.012008
houndfish-revision,synth_cells,71561
houndfish-revision,timed_endpoints,76588
houndfish-revision,wire_length_um,872705
