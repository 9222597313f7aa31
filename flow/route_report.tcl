# global route report
# The gate before detailed routing: setup at SS and hold at FF on the
# global-route parasitics of this stage, the overflow of its congestion
# report, and the clock arrivals of every register clock pin (mean, spread,
# gated against free branches) as the port budgets count them.
source [file join [file dirname [info script]] .. scripts clock_tree_summary.tcl]
set reports $::env(REPORTS_DIR)
estimate_parasitics -global_routing
set summary [open $reports/5_grt_summary.txt w]
puts $summary [format "setup WNS slow %.1f ps" [worst_slack -corner slow -max]]
puts $summary [format "setup TNS slow %.1f ps" [total_negative_slack -corner slow -max]]
puts $summary [format "hold WNS fast %.1f ps" [worst_slack -corner fast -min]]
puts $summary [format "hold TNS fast %.1f ps" [total_negative_slack -corner fast -min]]
# The flow times scan_en and test_mode on rclk (see the SDC); with both held
# at 0 as in func, setup reads as sign-off's func mode sees it. The case
# analysis comes after the database and SDC are written.
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $summary [format "setup WNS slow, scan_en and test_mode at 0 %.1f ps" [worst_slack -corner slow -max]]
puts $summary [format "setup TNS slow, scan_en and test_mode at 0 %.1f ps" [total_negative_slack -corner slow -max]]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_grt_setup_func.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
# The router writes its congestion report only where a cell overflows.
set overflow_lines 0
if {[file exists $::global_route_congestion_report]} {
    set channel [open $::global_route_congestion_report]
    set overflow_lines [llength [lsearch -all -not [split [read $channel] \n] {}]]
    close $channel
}
puts $summary "congestion report lines $overflow_lines"
::clock_tree_summary::write_spread $summary [::clock_tree_summary::collect {rclk pclk sclk}]
close $summary
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/5_grt_hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/5_grt_setup_slow.rpt
