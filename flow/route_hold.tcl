# hold on global-route parasitics
# Hold repaired on placement parasitics before global routing read -20.2 ps
# at FF on the 1.0 base's global route and -35.8 ps on the first 1.1 tree (a
# register file's write data input), and detailed routing is to start with
# hold met on global-route parasitics. This step repairs hold once more, on
# the stage's own global route, in a session of its own: in the stage's
# session, which estimated placement parasitics before, the resizer stops
# with EST-0104. New and moved cells are routed again incrementally, and the
# stage's database is written again with them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_checks -path_delay min -corner fast -group_path_count 100000 -slack_max 0 -format end \
    > $::env(REPORTS_DIR)/5_hold_before_grt_repair.rpt
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30 -verbose
source [file join [file dirname [info script]] hold_cells.tcl]
set delay_cells [hold_delay_cells $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN)]
utl::info FLW 968 "$delay_cells delay cells at register pins after hold repair."
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_repair.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set ::global_route_congestion_report $::env(REPORTS_DIR)/congestion_hold_repair.rpt
source [file join [file dirname [info script]] route_report.tcl]
