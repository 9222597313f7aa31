# clock tree summary
# Procedures that read the clock trees of the loaded design with whatever
# parasitics the session holds (placement or global-route estimates, or an
# extracted SPEF): the arrival at every register clock pin, split into the
# branches behind each clock gate and the free branch, and for each branch
# the buffers, levels, clock wire and where the insertion delay goes (root
# to clock gate, the gate itself, gate to leaf buffer, leaf buffer, leaf
# wire). Arrivals are midway between early and late, as the port budgets
# count them (::clock_arrival from /opt/signoff/sdc.tcl). The flow's stage
# gates and scripts/clock_tree_report.tcl both use them.
if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}

namespace eval ::clock_tree_summary {
    variable pin_times
    array set pin_times {}

    # {corner ps} at an STA pin, for the clock's rising edge at the source
    proc pin_time {pin clock} {
        variable pin_times
        set name [sta::get_full_name $pin]
        if {![info exists pin_times($name)]} {
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            set times {}
            if {[dict exists $found $clock]} {
                dict for {corner seconds} [dict get $found $clock] {
                    dict set times $corner [sta::time_sta_ui $seconds]
                }
            }
            set pin_times($name) $times
        }
        return $pin_times($name)
    }

    proc sta_pin {iterm} {
        return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }

    # the driving instance terminal of a net, or NULL
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # the clock input of a tree cell: A of a buffer or inverter, CLK of a gate
    proc clock_input {inst} {
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
        return NULL
    }

    # The cells from a sink up to the clock port, nearest first, each as
    # {instance input_iterm output_iterm}.
    proc chain_of {iterm} {
        set chain {}
        set net [$iterm getNet]
        for {set level 0} {$level < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr level} {
            set output [driver_of $net]
            if {$output eq "NULL"} break
            set inst [$output getInst]
            set input [clock_input $inst]
            lappend chain [list $inst $input $output]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        return $chain
    }

    # the half-perimeter of a net's pins, routed or not
    proc net_wire_um {net} {
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        set box [$net getTermBBox]
        return [list hpwl [expr {([$box dx] + [$box dy]) / double($micron)}]]
    }

    proc stats {values} {
        if {![llength $values]} {
            return {0 0 0 0 0}
        }
        set min [tcl::mathfunc::min {*}$values]
        set max [tcl::mathfunc::max {*}$values]
        return [list [llength $values] $min $max [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
            [expr {$max - $min}]]
    }

    # The per-clock figures as a dict: for each clock and corner the sink
    # statistics of all, gated and free sinks, and per branch the sink
    # count, buffers, levels, wire and mean delay components.
    proc collect {clocks} {
        variable pin_times
        array unset pin_times
        array set pin_times {}
        set result {}
        foreach clock $clocks {
            lassign [::clock_arrival::measure $clock] name pins means
            set corners [dict keys $means]
            set branches {}
            set nets {}
            dict for {pin corner_times} $pins {
                set iterm [sta::sta_to_db_pin $pin]
                set chain [chain_of $iterm]
                set gate ""
                set gate_index -1
                set buffers 0
                set index 0
                foreach link $chain {
                    set master [[[lindex $link 0] getMaster] getName]
                    if {[string match ICG* $master] && $gate eq ""} {
                        set gate [[lindex $link 0] getName]
                        set gate_index $index
                    }
                    if {[string match BUF* $master] || [string match INV* $master]} {
                        incr buffers
                    }
                    incr index
                }
                # Nets up to a gate's output belong to its branch, nets
                # above a gate to the trunk, shared with the free branch.
                set index 0
                foreach link $chain {
                    set net_name [[[lindex $link 2] getNet] getName]
                    if {$gate_index >= 0 && $index > $gate_index} {
                        dict set nets $net_name trunk
                    } elseif {$gate_index >= 0} {
                        dict set nets $net_name $gate
                    } elseif {![dict exists $nets $net_name] || [dict get $nets $net_name] ne "trunk"} {
                        dict set nets $net_name free
                    }
                    incr index
                }
                set branch [expr {$gate eq "" ? "free" : $gate}]
                dict lappend branches $branch [list $pin $corner_times $chain $gate_index $buffers]
            }
            dict set result $clock corners $corners
            dict set result $clock means $means
            set trunk_wire 0.0
            set trunk_nets 0
            dict for {net_name label} $nets {
                if {$label ne "trunk"} continue
                lassign [net_wire_um [[ord::get_db_block] findNet $net_name]] kind length
                set trunk_wire [expr {$trunk_wire + $length}]
                incr trunk_nets
            }
            dict set result $clock trunk [list $trunk_nets $trunk_wire]

            # branch figures
            dict for {branch entries} $branches {
                set figures {}
                set levels {}
                set leaf_buffers {}
                set tree_cells {}
                foreach entry $entries {
                    lassign $entry pin corner_times chain gate_index buffers
                    lappend levels $buffers
                    # cells of the branch: below and including its gate,
                    # or every cell up to the port for the free branch
                    set top [expr {$gate_index >= 0 ? $gate_index : [llength $chain] - 1}]
                    foreach link [lrange $chain 0 $top] {
                        dict set tree_cells [[lindex $link 0] getName] [[[lindex $link 0] getMaster] getName]
                    }
                    set leaf [lindex $chain 0]
                    if {[llength $leaf]} {
                        dict set leaf_buffers [[lindex $leaf 0] getName] 1
                    }
                    foreach corner $corners {
                        set sink_time [dict get $corner_times $corner]
                        set sink_time [sta::time_sta_ui $sink_time]
                        dict lappend figures $corner,sink $sink_time
                        if {![llength $leaf] || [lindex $leaf 1] eq "NULL"} continue
                        set leaf_in [pin_time [sta_pin [lindex $leaf 1]] $clock]
                        set leaf_out [pin_time [sta_pin [lindex $leaf 2]] $clock]
                        if {![dict exists $leaf_in $corner] || ![dict exists $leaf_out $corner]} continue
                        set leaf_in [dict get $leaf_in $corner]
                        set leaf_out [dict get $leaf_out $corner]
                        dict lappend figures $corner,leaf_wire [expr {$sink_time - $leaf_out}]
                        dict lappend figures $corner,leaf_cell [expr {$leaf_out - $leaf_in}]
                        if {$gate_index >= 0} {
                            set gate_link [lindex $chain $gate_index]
                            set gate_in [pin_time [sta_pin [lindex $gate_link 1]] $clock]
                            set gate_out [pin_time [sta_pin [lindex $gate_link 2]] $clock]
                            if {[dict exists $gate_in $corner] && [dict exists $gate_out $corner]} {
                                set gate_in [dict get $gate_in $corner]
                                set gate_out [dict get $gate_out $corner]
                                dict lappend figures $corner,root_to_gate $gate_in
                                dict lappend figures $corner,gate_cell [expr {$gate_out - $gate_in}]
                                dict lappend figures $corner,gate_to_leaf [expr {$leaf_in - $gate_out}]
                            }
                        } else {
                            dict lappend figures $corner,root_to_leaf $leaf_in
                        }
                    }
                }
                set wire 0.0
                set wire_kind ""
                set branch_nets 0
                dict for {net_name label} $nets {
                    if {$label ne $branch} continue
                    lassign [net_wire_um [[ord::get_db_block] findNet $net_name]] wire_kind length
                    set wire [expr {$wire + $length}]
                    incr branch_nets
                }
                set masters {}
                dict for {cell master} $tree_cells {
                    dict incr masters $master
                }
                dict set result $clock branches $branch [dict create sinks [llength $entries] \
                    leaves [dict size $leaf_buffers] levels [stats $levels] masters $masters \
                    wire $wire wire_kind $wire_kind nets $branch_nets figures $figures]
            }
        }
        return $result
    }

    proc mean {values} {
        if {![llength $values]} {
            return 0.0
        }
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }

    # the sink times of one corner, of all branches, the gated ones or the free one
    proc sink_times {summary clock corner which} {
        set times {}
        dict for {branch data} [dict get $summary $clock branches] {
            if {$which eq "gated" && $branch eq "free"} continue
            if {$which eq "free" && $branch ne "free"} continue
            set figures [dict get $data figures]
            if {[dict exists $figures $corner,sink]} {
                lappend times {*}[dict get $figures $corner,sink]
            }
        }
        return $times
    }

    # short table: per clock and corner, all / gated / free sinks
    proc write_spread {channel summary} {
        puts $channel [format "%-6s %-6s %-6s %6s %8s %8s %8s %8s" clock corner sinks count min max mean spread]
        dict for {clock data} $summary {
            foreach corner [dict get $data corners] {
                foreach which {all gated free} {
                    lassign [stats [sink_times $summary $clock $corner $which]] count min max mean spread
                    puts $channel [format "%-6s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" \
                        $clock $corner $which $count $min $max $mean $spread]
                }
                set gap [expr {[mean [sink_times $summary $clock $corner gated]] - [mean [sink_times $summary $clock $corner free]]}]
                lassign [dict get $data trunk] trunk_nets trunk_wire
                puts $channel [format "%-6s %-6s trunk above the gates: %d nets, %.1f um of pin half-perimeter" $clock $corner $trunk_nets $trunk_wire]
                if {[llength [sink_times $summary $clock $corner gated]] && [llength [sink_times $summary $clock $corner free]]} {
                    puts $channel [format "%-6s %-6s gated-free gap %+.1f ps" $clock $corner $gap]
                }
            }
        }
    }

    # long table: one row per branch and corner
    proc write_branches {channel summary} {
        puts $channel [format "%-6s %-44s %-6s %6s %6s %9s %8s %8s %8s %8s %8s %8s %8s %8s %8s %s" \
            clock branch corner sinks leaves levels wire_um min mean max \
            root_gate gate gate_leaf leaf_buf leaf_wire masters]
        dict for {clock data} $summary {
            dict for {branch figures_all} [dict get $data branches] {
                set figures [dict get $figures_all figures]
                lassign [dict get $figures_all levels] count level_min level_max
                foreach corner [dict get $data corners] {
                    lassign [stats [dict get $figures $corner,sink]] count min max mean spread
                    set parts {}
                    foreach key {root_to_gate gate_cell gate_to_leaf leaf_cell leaf_wire} {
                        if {$branch eq "free" && $key eq "root_to_gate"} {
                            set key root_to_leaf
                        }
                        if {[dict exists $figures $corner,$key]} {
                            lappend parts [format %.1f [mean [dict get $figures $corner,$key]]]
                        } else {
                            lappend parts -
                        }
                    }
                    set masters [join [lmap {master number} [dict get $figures_all masters] {
                        expr {"${number}x[regsub {_ASAP7_75t_} $master _]"}}] ,]
                    puts $channel [format "%-6s %-44s %-6s %6d %6d %9s %8.1f %8.1f %8.1f %8.1f %8s %8s %8s %8s %8s %s" \
                        $clock $branch $corner [dict get $figures_all sinks] [dict get $figures_all leaves] \
                        $level_min-$level_max [dict get $figures_all wire] $min $mean $max {*}$parts $masters]
                }
            }
        }
    }
}
