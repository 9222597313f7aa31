# clock insertion spread at the slow corner
# Arrivals at every register clock pin of the final database with its
# extracted parasitics, per clock and split into gated and free branches.
source $::env(SPREAD_LIBS)
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(SPREAD_DB)
read_spef $::env(SPREAD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
set_propagated_clock [all_clocks]

proc gated {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc summary {label times} {
    if {![llength $times]} {
        return [format "%-14s %6d" $label 0]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%-14s %6d  %7.1f  %7.1f  %7.1f  %7.1f" $label [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

set out [open $::env(SPREAD_REPORT) w]
puts $out [format "%-14s %6s  %7s  %7s  %7s  %7s" clock pins min max mean spread]
foreach clock {rclk pclk sclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set all {}
    set gated_times {}
    set free_times {}
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        lappend all $time
        if {[gated $pin]} {
            lappend gated_times $time
        } else {
            lappend free_times $time
        }
    }
    puts $out [summary $clock $all]
    puts $out [summary "$clock gated" $gated_times]
    puts $out [summary "$clock free" $free_times]
}
close $out
