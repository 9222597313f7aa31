set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set micron [$block getDbUnitsPerMicron]

# clock leaves
# The tree builder clusters the sinks of a gated branch by buffer load only
# and leaves the leaf buffers at the taps of the branch's own H-tree. On
# ejection lane 3 one leaf buffer stood 35 um east of its 13 flops, which
# gave 105 ps of clock slew at TT against 60. Every leaf buffer is therefore
# moved to the centre of its sinks, and a leaf whose sinks span more than
# 25 um is split along its longer side into bands of at most 25 um, each
# driven by its own copy of the leaf buffer from the same parent net.
set leaf_span [expr {25 * $micron}]
set leaf_offset [expr {10 * $micron}]
set moved_leaves 0
set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver NULL
    set sinks {}
    set leaf 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } elseif {[[$pin getMTerm] getName] eq "CLK" && [[[$pin getInst] getMaster] isSequential]} {
            lappend sinks $pin
        } else {
            set leaf 0
        }
    }
    if {!$leaf || ![llength $sinks] || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set xs [lmap pin $sinks {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $sinks {lindex [[$pin getInst] getLocation] 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {max($dx, $dy)}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set low [tcl::mathfunc::min {*}[expr {$axis ? $ys : $xs}]]
    set bands [expr {max(1, int(ceil($span / double($leaf_span))))}]
    set width [expr {$span / double($bands) + 1}]
    set groups [dict create]
    foreach pin $sinks {
        set coordinate [lindex [[$pin getInst] getLocation] $axis]
        dict lappend groups [expr {int(($coordinate - $low) / $width)}] $pin
    }

    set parent [[$driver findITerm A] getNet]
    set first 1
    foreach band [lsort -integer [dict keys $groups]] {
        set pins [dict get $groups $band]
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        if {$first} {
            set buffer $driver
            set first 0
            lassign [$driver getLocation] driver_x driver_y
            if {$bands == 1 && abs($driver_x - $x) + abs($driver_y - $y) <= $leaf_offset} break
            incr moved_leaves
        } else {
            set buffer [odb::dbInst_create $block [$driver getMaster] "clock_leaf_split_$split_buffers"]
            set band_net [odb::dbNet_create $block "clock_leaf_split_net_$split_buffers"]
            $band_net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $band_net
            foreach pin $pins {
                $pin disconnect
                $pin connect $band_net
            }
            incr split_buffers
        }
        $buffer setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
        $buffer setPlacementStatus PLACED
    }
    if {$bands > 1} {
        incr split_leaves
    }
}
utl::info FLW 935 "Clock leaf buffers moved to their sinks: $moved_leaves. Leaves over 25 um split: $split_leaves, with $split_buffers added buffers."

# register file clocks onto the register tree
# Hung straight on the nearest leaf net, a macro's clock pins sat 30 to 40 um
# from the leaf buffer and were clocked 130 ps after the registers at FF.
# Each macro gets its own copy of the nearest leaf buffer instead, beside its
# clock pins and driven from the same net as that leaf buffer.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$leaf getName]]} continue
    set net $leaf
    set driver NULL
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
        set buffer [lindex [lmap pin [$leaf getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
        lassign [$buffer getLocation] x y
        dict set leaves [$leaf getName] [list $x $y $buffer]
    }
}

set macro_clocks {}
foreach entry $::register_file_clocks {
    lassign $entry macro pin
    dict lappend macro_clocks [$macro getName] $pin
}
dict for {name pins} $macro_clocks {
    set macro [$block findInst $name]
    set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    dict for {leaf_name leaf} $leaves {
        lassign $leaf x y buffer
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $buffer]
        }
    }
    set leaf_buffer [lindex $best 1]

    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${name}_clock_buffer"]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }

    # The buffer is centred in the 2 um of rows in the pin channel, 3 um
    # out from the macro's pin edge.
    set box [$macro getBBox]
    set half_width [expr {[[$buffer getMaster] getWidth] / 2}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 3 * $micron - $half_width}]
    } else {
        set x [expr {[$box xMax] + 3 * $micron - $half_width}]
    }
    $buffer setLocation [expr {$x / $site_width * $site_width}] $pin_y
    $buffer setPlacementStatus PLACED
}
utl::info FLW 932 "Register file clock pins hung on the register tree: [llength $::register_file_clocks], on [dict size $macro_clocks] buffers."

source [file join [file dirname [info script]] scan_reorder.tcl]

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
        set buffer [odb::dbInst_create $block $master "pclk_delay_buffer_$::pclk_delays"]
        set net [odb::dbNet_create $block "pclk_delay_$::pclk_delays"]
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

# Each measurement times the whole design, so buffers go in by rounds. The
# first round is one buffer, which gives the delay of a buffer, and each
# later round is rounded down, so that pclk does not overtake rclk.
set rclk_arrival [mean_clock_arrival rclk slow]
set pclk_arrival [mean_clock_arrival pclk slow]
set count [expr {$rclk_arrival - $pclk_arrival > 10 ? 1 : 0}]
for {set round 0} {$round < 4 && $count > 0} {incr round} {
    add_pclk_delay $count
    set previous $pclk_arrival
    set pclk_arrival [mean_clock_arrival pclk slow]
    set step_delay [expr {max(5.0, ($pclk_arrival - $previous) / $count)}]
    set count [expr {int(($rclk_arrival - $pclk_arrival) / $step_delay)}]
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
