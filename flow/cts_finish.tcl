# clock trees as built, then timing repair with the SDC read again
source [file join [file dirname [info script]] cts_tree.tcl]

# constraints with the tree
# Port budgets count from the mean clock arrival, which exists only now. The
# SDC is read once in this session, because OpenSTA cannot replace an input
# delay that has a reference pin.
source $::env(HOUNDFISH_SDC)
global_connect
detailed_placement
estimate_parasitics -placement

# timing repair
# Setup is repaired to the 45 ps margin that the 1.12 GHz revision needs.
# Hold buffers stay out of SLVT, whose share of the cells is capped.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
report_checks -path_delay min -corner fast -group_path_count 100000 -slack_max 0 -format end \
    > $::env(REPORTS_DIR)/4_hold_before_repair.rpt

# The hold buffers HB1 to HB4 give two to three times the delay of BUFx2 for
# their area. The platform bars every xp cell, so they are freed here.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock report
set reports $::env(REPORTS_DIR)
report_clock_skew -setup -corner slow > $reports/4_cts_skew.rpt
report_clock_skew -hold -corner fast >> $reports/4_cts_skew.rpt
set summary [open $reports/4_cts_summary.txt w]
foreach clock {rclk pclk sclk} {
    foreach corner {slow fast} {
        puts $summary [format "%s mean arrival %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
puts $summary "pclk root delay buffers $::pclk_delays"
set means [dict create slow [mean_clock_arrival rclk slow] fast [mean_clock_arrival rclk fast]]
dict for {name pins} $macro_clocks {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/[lindex $pins 0]] vertices] 0] rise 1]
    set line "$name clock from rclk mean"
    foreach corner {slow fast} {
        set time [sta::time_sta_ui [dict get $arrival rclk $corner]]
        append line [format " %s %+.1f ps" $corner [expr {$time - [dict get $means $corner]}]]
    }
    puts $summary $line
}
puts $summary [format "setup WNS slow %.1f ps" [worst_slack -corner slow -max]]
puts $summary [format "setup TNS slow %.1f ps" [total_negative_slack -corner slow -max]]
puts $summary [format "hold WNS fast %.1f ps" [worst_slack -corner fast -min]]
puts $summary [format "hold TNS fast %.1f ps" [total_negative_slack -corner fast -min]]
close $summary
