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
