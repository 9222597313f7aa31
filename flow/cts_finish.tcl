set db [ord::get_db]
set block [ord::get_db_block]

# register file clocks onto the register tree
# Each macro's clock pins join the leaf net of the nearest ungated rclk
# register to its pin edge, so the macro and its interface registers share
# a leaf buffer.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set leaf $net
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "rclk"} {
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $leaf]
    }
}

foreach entry $::register_file_clocks {
    lassign $entry macro pin
    set box [$macro getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    [$macro findITerm $pin] connect [lindex $best 1]
}
utl::info FLW 932 "Register file clock pins hung on the register tree: [llength $::register_file_clocks]."

# clock arrivals
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# pclk root delay
# pclk is rclk divided by two outside the block, with rising edges aligned
# at the pins. Its tree is small, so buffers go in at its root until its
# mean arrival meets that of rclk, which keeps the crossing paths free of
# skew.
set ::pclk_delays 0
proc add_pclk_delay {count} {
    set block [ord::get_db_block]
    set port [$block findBTerm pclk]
    set root [$port getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {[[$block getCoreArea] xMin] + 2 * [$block getDbUnitsPerMicron]}]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    for {set step 0} {$step < $count} {incr step} {
        set name "pclk_delay_$::pclk_delays"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        foreach pin [$root getITerms] {
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        incr ::pclk_delays
    }
    estimate_parasitics -placement
}

# Each measurement times the whole design, so buffers go in by rounds, each
# sized by the delay per buffer of the round before.
set rclk_arrival [mean_clock_arrival rclk slow]
set pclk_arrival [mean_clock_arrival pclk slow]
set step_delay 20.0
for {set round 0} {$round < 4 && $rclk_arrival - $pclk_arrival > 10} {incr round} {
    set count [expr {max(1, round(($rclk_arrival - $pclk_arrival) / $step_delay))}]
    add_pclk_delay $count
    set previous $pclk_arrival
    set pclk_arrival [mean_clock_arrival pclk slow]
    set step_delay [expr {max(5.0, ($pclk_arrival - $previous) / $count)}]
}
utl::info FLW 933 [format "pclk root delay: %d buffers, pclk %.1f ps after rclk at the slow corner." \
    $::pclk_delays [expr {$pclk_arrival - $rclk_arrival}]]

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
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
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
puts $summary [format "setup WNS slow %.1f ps" [worst_slack -corner slow -max]]
puts $summary [format "setup TNS slow %.1f ps" [total_negative_slack -corner slow -max]]
puts $summary [format "hold WNS fast %.1f ps" [worst_slack -corner fast -min]]
puts $summary [format "hold TNS fast %.1f ps" [total_negative_slack -corner fast -min]]
close $summary
