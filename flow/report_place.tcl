source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# setup at the slow corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup_slow.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    -corner slow -digits 1 > $reports/3_place_setup_endpoints.rpt

# hold at the fast corner
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -corner fast -digits 1 > $reports/3_place_hold_fast.rpt

# threshold voltage mix
set flavors {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
        incr cells
    }
}

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup WNS slow %.1f ps" [worst_slack -corner slow -max]]
puts $summary [format "setup TNS slow %.1f ps" [total_negative_slack -corner slow -max]]
puts $summary [format "hold WNS fast %.1f ps" [worst_slack -corner fast -min]]
puts $summary [format "hold TNS fast %.1f ps" [total_negative_slack -corner fast -min]]
puts $summary "setup violations [sta::endpoint_violation_count max]"
puts $summary "hold violations [sta::endpoint_violation_count min]"
dict for {flavor count} $flavors {
    puts $summary [format "cells %sVT %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $summary
