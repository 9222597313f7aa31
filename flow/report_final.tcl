# parasitics by corner
# The final report reads its SPEF once for both corners, which leaves hold
# at the fast corner a few ps away from sign-off.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set reports $::env(REPORTS_DIR)

# paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -corner slow -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_setup_slow.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -corner fast -digits 1 > $reports/6_final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -setup -corner slow > $reports/6_final_skew.rpt
report_clock_skew -hold -corner fast >> $reports/6_final_skew.rpt

# cells, area and threshold voltage mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set flavors {}
set cells 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_WELLTAP"} {
        set used [expr {$used + $area}]
    }
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
        incr cells
    }
}

set summary [open $reports/6_final_summary.txt w]
puts $summary [format "setup WNS slow %.1f ps" [worst_slack -corner slow -max]]
puts $summary [format "setup TNS slow %.1f ps" [total_negative_slack -corner slow -max]]
puts $summary [format "hold WNS fast %.1f ps" [worst_slack -corner fast -min]]
puts $summary [format "hold TNS fast %.1f ps" [total_negative_slack -corner fast -min]]
puts $summary "setup violations [sta::endpoint_violation_count max]"
puts $summary "hold violations [sta::endpoint_violation_count min]"
puts $summary "cells $cells"
puts $summary [format "utilization %.1f%%" [expr {100.0 * $used / $core_area}]]
dict for {flavor count} $flavors {
    puts $summary [format "cells %sVT %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
foreach clock {rclk pclk sclk} {
    foreach corner {slow fast} {
        puts $summary [format "%s mean arrival %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $summary
