# repair before routing
# Timing is repaired here with placement parasitics. With global-route
# parasitics every hold buffer reroutes its nets, which took over a second a
# buffer at this size, so the global route stage itself repairs nothing.
# Clock wires are estimated on M5, as in the clock tree stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30 -verbose
global_connect
detailed_placement
check_placement -verbose

# slew repair on global-route parasitics
# Placement parasitics showed none of the 178 slew misses that sign-off found
# on the routed base, and global-route parasitics read them about a quarter
# low (373 against 463 ps on the worst crossbar input). Slew and capacitance
# are therefore repaired here against a first global route with a 30% margin.
# The stage then routes the repaired netlist afresh.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_slew_before_repair.rpt
repair_design -slew_margin 30 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_repair_incremental.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_slew_after_repair.rpt
global_connect
check_placement -verbose
