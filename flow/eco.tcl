source $::env(SCRIPTS_DIR)/load.tcl

# constraints
# A revision at another clock period brings its own SDC, copied into this
# variant's results. Its port budgets count from the mean clock arrival,
# which needs the extracted parasitics, so it is read after them, with the
# clock tree built. The database is loaded under an empty SDC first.
set revision [expr {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""}]
set sdc ../$::env(ECO_BASE)/6_final.sdc
if {$revision} {
    set sdc empty.sdc
    close [open $::env(RESULTS_DIR)/$sdc w]
}
load_design ../$::env(ECO_BASE)/6_final.odb $sdc
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/../$::env(ECO_BASE)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
if {$revision} {
    set ::clock_tree_built 1
    read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# test pins
# The flow leaves scan_en and test_mode free and times them on rclk, so that
# shift paths get hold repair. Sign-off holds them at 0 in func and times
# them at the 10 ns shift period, so their setup paths at the rclk period
# exist only here and are not repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# net names
# The clock tree stage gave its own buffers and their output nets the same
# names (pclk_delay_*, *_clock). A Verilog netlist cannot declare a net and an
# instance of one name, so each such net is renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed
}
utl::info FLW 954 "ECO: $renamed nets renamed that shared an instance's name."

# ECO_REPAIR=0 keeps the routed base as it is, with only the nets renamed.
if {$::env(ECO_REPAIR)} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The resizer swaps masters through the global router's callbacks, which
    # need its incremental mode even when nothing is routed again.
    global_route -start_incremental

    # threshold voltage swaps
    # A cell and its other flavours have the same outline and pins in this
    # kit, so a swap needs no legalization and no new wires. Setup misses at
    # SS take faster flavours and hold misses at FF slower ones, one cell at a
    # time along each failing path, while the other check at that cell keeps
    # its margin. The paths are read as names first, since a swap invalidates
    # them.
    # Setup is repaired to ECO_SETUP_MARGIN at SS. The port budgets count
    # from the register clock pin nearest the mean arrival over the corners
    # loaded: sign-off loads SS, TT and FF and the flow only SS and FF, so
    # the two may pick different pins. In the 1.1 release run sign-off's pin
    # arrived 1.1 ps later at SS than the flow's (348.1 against 347.0 ps), and
    # the revision's input paths, repaired to 10 ps here, signed off at
    # +9.2 ps. The revision therefore repairs to 12 ps. In the 1.1.2 release
    # run the base, repaired to 10 ps here (+10.2 ps in the flow's final
    # report), signed off at +7.2 ps on an input path (n_data_in[4]), so the
    # base repairs to 14 ps.
    set setup_margin $::env(ECO_SETUP_MARGIN)
    set hold_margin 5
    # The base keeps SLVT at or below 28% of its cells and a revision at 32%,
    # and a revision changes at most 4% of the instances.
    set instances [llength [get_cells -quiet -hierarchical *]]
    set slvt_cap [expr {int($::env(ECO_SLVT_SHARE) * $instances)}]
    set ::change_cap [expr {int($::env(ECO_CHANGE_SHARE) * $instances)}]
    set ::slvt_cells [llength [get_cells -quiet -hierarchical -filter "ref_name =~ *_75t_SL"]]
    set ::swap_direction {}

    proc flavor_of {master} {
        if {[regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavor]} {
            return [list $base $flavor]
        }
        return {}
    }

    proc pin_or_port {name} {
        if {[string first / $name] >= 0} {
            return [get_pins $name]
        }
        return [get_ports $name]
    }

    proc failing_paths {check corner margin} {
        set found {}
        foreach path_end [find_timing_paths -path_delay $check -corner $corner -slack_max $margin \
                -group_path_count 5000 -endpoint_path_count 1] {
            # An input path's launch runs through the clock tree to its
            # reference register, whose buffers are never swapped.
            set outputs {}
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                if {[get_property $pin direction] ne "output" || [string first / $name] < 0} continue
                set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
                lappend outputs $name
            }
            lappend found [list [get_full_name [$path_end pin]] $outputs]
        }
        return $found
    }

    proc swap_along {check corner margin other_margin steps cap} {
        set slack_here [expr {$check eq "max" ? "slack_max" : "slack_min"}]
        set slack_other [expr {$check eq "max" ? "slack_min" : "slack_max"}]
        set swapped 0
        foreach entry [failing_paths $check $corner $margin] {
            lassign $entry end_name outputs
            set end_pin [pin_or_port $end_name]
            if {$check eq "min"} {
                set outputs [lreverse $outputs]
            }
            foreach pin_name $outputs {
                if {[get_property $end_pin $slack_here] >= $margin} break
                set pin [get_pins $pin_name]
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set parts [flavor_of $master]
                if {![llength $parts] || ![dict exists $steps [lindex $parts 1]]} continue

                # A driver of many pins, such as the scan enable tree, moves
                # every path through its net and is left alone.
                if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 16} continue

                # A cell swapped one way for one check is never swapped back
                # for the other, which would undo the first.
                set cell_name [get_full_name $cell]
                if {[dict exists $::swap_direction $cell_name]} {
                    if {[dict get $::swap_direction $cell_name] ne $check} continue
                } elseif {[dict size $::swap_direction] >= $::change_cap} {
                    continue
                }

                set flavor [dict get $steps [lindex $parts 1]]
                if {$flavor eq "SL" && $::slvt_cells >= $cap} continue
                set target [lindex $parts 0]_ASAP7_75t_$flavor
                if {![llength [get_lib_cells -quiet */$target]]} continue
                set before [get_property $end_pin $slack_here]
                set here_before [get_property $pin $slack_here]
                set other_before [get_property $pin $slack_other]
                replace_cell $cell $target

                # The swap stays if it helps the path and leaves every path
                # through the cell no worse in either check.
                if {[get_property $end_pin $slack_here] <= $before
                        || [get_property $pin $slack_here] < min($margin, $here_before)
                        || [get_property $pin $slack_other] < min($other_margin, $other_before)} {
                    replace_cell $cell $master
                } else {
                    incr swapped
                    dict set ::swap_direction $cell_name $check
                    incr ::slvt_cells [expr {($flavor eq "SL") - ([lindex $parts 1] eq "SL")}]
                }
            }
        }
        return $swapped
    }

    # worst_slack can read a stale figure after many swaps, so the
    # decisions below count failing endpoints from fresh paths instead.
    proc swap_rounds {setup_margin hold_margin cap} {
        for {set round 0} {$round < 4} {incr round} {
            set setup_swaps [swap_along max slow $setup_margin $hold_margin {R L L SL} $cap]
            set hold_swaps [swap_along min fast $hold_margin $setup_margin {SL L L R} $cap]
            utl::info FLW 955 "ECO round $round: $setup_swaps swaps for setup, $hold_swaps for hold,\
                [llength [failing_paths max slow 0]] setup and [llength [failing_paths min fast 0]] hold endpoints failing."
            if {$setup_swaps + $hold_swaps == 0} break
        }
    }
    swap_rounds $setup_margin $hold_margin $slvt_cap

    # clock tree cells
    # The clock-tree stage balances the tree itself, so the three clock
    # buffer steps below only report, unless ECO_CLOCK_SWAPS=1. A revision
    # keeps the base's clock tree, its cells' masters included ([frozen]
    # clock_tree in the revision's configuration), and never swaps them.
    set clock_cells_free [expr {!$revision && $::env(ECO_CLOCK_SWAPS)}]

    # late capture clocks
    # Hold misses on input ports whose data path holds only the slowest
    # flavours come from capture registers clocked well after the port's
    # reference register, behind a slow branch of the tree. The leaf buffer
    # and the buffer above it on such a register's clock path take the faster
    # flavour where that helps the miss and adds no failing endpoint in
    # either check. A register file's clock pins share one net, so its read
    # clock stands for both. A swap keeps the outline and the wires of the
    # tree.
    proc clock_buffers_of {pin_name} {
        set buffers {}
        set cell [get_cells -of_objects [get_pins $pin_name]]
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {![llength $pin]} {
            set pin [get_pins -quiet -of_objects $cell -filter "name == rclk"]
        }
        for {set level 0} {$level < 2 && [llength $pin]} {incr level} {
            set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {![llength $driver_pin]} break
            set driver [get_cells -of_objects $driver_pin]
            if {![string match BUF* [get_property $driver ref_name]]} break
            lappend buffers $driver
            set pin [get_pins -quiet -of_objects $driver -filter "direction == input"]
        }
        return $buffers
    }

    set clock_swaps 0
    set tried {}
    set hold_entries [failing_paths min fast 0]
    if {!$clock_cells_free} {
        set hold_entries {}
    }
    foreach entry $hold_entries {
        set end_name [lindex $entry 0]
        if {[string first / $end_name] < 0} continue
        foreach cell [clock_buffers_of $end_name] {
            set buffer [get_full_name $cell]
            if {[dict exists $tried $buffer]} continue
            dict set tried $buffer 1
            set master [get_property $cell ref_name]
            set parts [flavor_of $master]
            if {![llength $parts] || [lindex $parts 1] eq "SL"} continue
            set target [lindex $parts 0]_ASAP7_75t_[dict get {R L L SL} [lindex $parts 1]]
            set end_pin [get_pins $end_name]
            set before [get_property $end_pin slack_min]
            set setup_before [llength [failing_paths max slow 0]]
            set hold_before [llength [failing_paths min fast 0]]
            replace_cell $cell $target
            if {[get_property $end_pin slack_min] <= $before
                    || [llength [failing_paths max slow 0]] > $setup_before
                    || [llength [failing_paths min fast 0]] > $hold_before} {
                replace_cell $cell $master
            } else {
                incr clock_swaps
                incr ::slvt_cells [expr {[string match *_SL $target] - [string match *_SL $master]}]
            }
        }
    }
    utl::info FLW 958 "ECO: $clock_swaps clock buffers swapped to a faster flavour,\
        [llength [failing_paths max slow 0]] setup and [llength [failing_paths min fast 0]] hold endpoints failing."

    # A hold miss that the capture side cannot clear may take a later launch
    # clock, from the slower flavour of the launch register's leaf buffer and
    # the buffer above it, under the same conditions.
    set launch_swaps 0
    set tried {}
    set hold_entries [failing_paths min fast 0]
    if {!$clock_cells_free} {
        set hold_entries {}
    }
    foreach entry $hold_entries {
        lassign $entry end_name outputs
        if {[string first / $end_name] < 0} continue
        set launch {}
        foreach pin_name $outputs {
            set launch [clock_buffers_of $pin_name]
            if {[llength $launch]} break
        }
        foreach cell $launch {
            set buffer [get_full_name $cell]
            if {[dict exists $tried $buffer]} continue
            dict set tried $buffer 1
            set master [get_property $cell ref_name]
            set parts [flavor_of $master]
            if {![llength $parts] || [lindex $parts 1] eq "R"} continue
            set target [lindex $parts 0]_ASAP7_75t_[dict get {SL L L R} [lindex $parts 1]]
            set end_pin [get_pins $end_name]
            set before [get_property $end_pin slack_min]
            set setup_before [llength [failing_paths max slow 0]]
            set hold_before [llength [failing_paths min fast 0]]
            replace_cell $cell $target
            if {[get_property $end_pin slack_min] <= $before
                    || [llength [failing_paths max slow 0]] > $setup_before
                    || [llength [failing_paths min fast 0]] > $hold_before} {
                replace_cell $cell $master
            } else {
                incr launch_swaps
                incr ::slvt_cells [expr {[string match *_SL $target] - [string match *_SL $master]}]
            }
        }
    }
    utl::info FLW 959 "ECO: $launch_swaps launch clock buffers swapped to a slower flavour,\
        [llength [failing_paths max slow 0]] setup and [llength [failing_paths min fast 0]] hold endpoints failing."

    # port register skew
    # The specification's clock limits hold the registers on port paths
    # within 5% of the period of the mean clock arrival at every corner, and
    # the slow corner binds. On the rebuilt base the gated branches of a few
    # lanes (the beat clock of injection lane 3, the data clock of west lane
    # 3, part of the head clock of ejection lane 3) reach their registers up
    # to 54 ps before the mean, from the root buffer under their clock gate.
    # A slower flavour of that root buffer, and then of its leaves, delays
    # the whole branch evenly (9 and 7 ps at SS for BUFx12). A buffer is
    # taken only if every port register below it arrives before the mean,
    # so a branch is never pushed past the mean, and the swap stays if no
    # endpoint starts failing in either check. Times are read at the slow
    # corner, midway between early and late, as the port budgets count them.
    # The mean arrival comes from the same procedure that sets the port
    # budgets in constraints/houndfish.sdc, which the written SDC leaves out.
    if {[info commands ::clock_arrival::measure] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set port_pins {}
    set inputs [get_ports -quiet [lsearch -all -inline -not -regexp \
        [lmap port [all_inputs] {get_full_name $port}] {^(rclk|pclk|sclk)$}]]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
    }

    # the slow corner's arrival at each clock pin of a clock, and their mean
    proc slow_arrivals {clock} {
        lassign [::clock_arrival::measure $clock] name pins means
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners slow]} {
                dict set times $pin [sta::time_sta_ui [dict get $corners slow]]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / max(1, [dict size $times])}]
        return [list $times $mean]
    }

    # the buffers above a clock pin, leaf first, up to the first other cell
    proc clock_chain {pin} {
        set chain {}
        for {set level 0} {$level < 12} {incr level} {
            set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {![llength $driver_pin]} break
            set driver [get_cells -of_objects $driver_pin]
            if {![string match BUF* [get_property $driver ref_name]]} break
            lappend chain [get_full_name $driver]
            set pin [get_pins -quiet -of_objects $driver -filter "direction == input"]
        }
        return $chain
    }

    set port_margin 6
    set skew_swaps 0
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set limit [expr {0.05 * [get_property [get_clocks $clock] period] - $port_margin}]
        set tried {}
        for {set round 0} {$round < 4} {incr round} {
            lassign [slow_arrivals $clock] times mean
            set below {}
            set early {}
            dict for {pin time} $times {
                set cell_name [get_full_name [get_cells -of_objects $pin]]
                if {![dict exists $port_pins $cell_name]} continue
                set chain [clock_chain $pin]
                foreach buffer $chain {
                    dict lappend below $buffer $time
                }
                if {$time < $mean - $limit} {
                    lappend early [list $time $cell_name $chain]
                }
            }
            utl::info FLW 961 "ECO: $clock round $round, [llength $early] port registers more than\
                [format %.1f $limit] ps before the mean of [format %.1f $mean] ps."
            if {![llength $early]} break

            # the buffer nearest the root whose port registers all arrive
            # before the mean and that has a slower flavour left
            set candidates {}
            foreach entry [lsort -real -index 0 $early] {
                foreach buffer [lreverse [lindex $entry 2]] {
                    if {[dict exists $tried $buffer]} continue
                    if {[tcl::mathfunc::max {*}[dict get $below $buffer]] >= $mean} continue
                    set parts [flavor_of [get_property [get_cells $buffer] ref_name]]
                    if {![llength $parts] || [lindex $parts 1] eq "R"} continue
                    if {$buffer ni $candidates} {
                        lappend candidates $buffer
                    }
                    break
                }
            }
            if {!$clock_cells_free} {
                set candidates {}
            }
            if {![llength $candidates]} break
            set swapped 0
            foreach buffer $candidates {
                dict set tried $buffer 1
                set cell [get_cells $buffer]
                set master [get_property $cell ref_name]
                set target [lindex [flavor_of $master] 0]_ASAP7_75t_[dict get {SL L L R} [lindex [flavor_of $master] 1]]
                set setup_before [llength [failing_paths max slow 0]]
                set hold_before [llength [failing_paths min fast 0]]
                replace_cell $cell $target
                if {[llength [failing_paths max slow 0]] > $setup_before
                        || [llength [failing_paths min fast 0]] > $hold_before} {
                    replace_cell $cell $master
                    utl::info FLW 962 "ECO: $buffer kept as $master, $target fails timing."
                } else {
                    incr swapped
                    incr skew_swaps
                    incr ::slvt_cells [expr {[string match *_SL $target] - [string match *_SL $master]}]
                    utl::info FLW 963 "ECO: $buffer $master to $target for port register skew."
                }
            }
            if {!$swapped} break
        }
    }
    utl::info FLW 964 "ECO: $skew_swaps clock buffers swapped to a slower flavour for port register skew,\
        [llength [failing_paths max slow 0]] setup and [llength [failing_paths min fast 0]] hold endpoints failing."
    swap_rounds $setup_margin $hold_margin $slvt_cap

    # slew by driver flavour
    # A faster flavour of a net's driver drives harder, so a slew miss on
    # its net can go without new cells. The swap stays if the net's slew
    # misses fall and no endpoint starts failing.
    proc slew_pins {} {
        set report [file join $::env(REPORTS_DIR) 6_eco_slew.rpt]
        report_check_types -max_slew -violators > $report
        set pins {}
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[string match *VIOLATED* $line]} {
                lappend pins [lindex $line 0]
            }
        }
        close $channel
        return [lsort -unique $pins]
    }
    proc slew_swap_rounds {clock_cells_free} {
    set slew_swaps 0
    for {set round 0} {$round < 2} {incr round} {
        set drivers {}
        foreach pin_name [slew_pins] {
            set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
            if {[llength $driver_pin]} {
                dict set drivers [get_full_name [get_cells -of_objects $driver_pin]] [get_cells -of_objects $driver_pin]
            }
        }
        set swapped 0
        dict for {name cell} $drivers {
            if {!$clock_cells_free && [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} {
                set output_net [sta::sta_to_db_net [get_nets -of_objects \
                    [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]]
                if {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} continue
            }
            set master [get_property $cell ref_name]
            set parts [flavor_of $master]
            if {![llength $parts] || [lindex $parts 1] eq "SL"} continue
            set target [lindex $parts 0]_ASAP7_75t_[dict get {R L L SL} [lindex $parts 1]]
            set misses_before [llength [slew_pins]]
            set setup_before [llength [failing_paths max slow 0]]
            set hold_before [llength [failing_paths min fast 0]]
            replace_cell $cell $target
            if {[llength [slew_pins]] >= $misses_before
                    || [llength [failing_paths max slow 0]] > $setup_before
                    || [llength [failing_paths min fast 0]] > $hold_before} {
                replace_cell $cell $master
            } else {
                incr swapped
                incr ::slvt_cells [expr {[string match *_SL $target] - [string match *_SL $master]}]
            }
        }
        incr slew_swaps $swapped
        if {!$swapped} break
    }
    return $slew_swaps
    }
    set slew_swaps [slew_swap_rounds $clock_cells_free]
    utl::info FLW 960 "ECO: $slew_swaps drivers swapped to a faster flavour for slew, [llength [slew_pins]] slew misses left."

    # buffers and sizing
    # Slew and capacitance need drivers sized up or buffers, and only what
    # the swaps leave of setup and hold goes that way too, because every new
    # or resized cell is legalized and its nets routed again.
    # ECO_SIZING=0 stops after the swaps.
    # Any new cell sends the whole die to the router again (below), which
    # moved slew on the scan enable nets of a lane buffer from within the
    # limit to 11% over it on the 1.1 base. Slew and capacitance are
    # therefore repaired with a margin of 20% whenever cells are to be added.
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set to_size [expr {$electrical + [llength [failing_paths max slow 0]] \
        + [llength [failing_paths min fast $hold_margin]]}]
    set fillers_removed 0
    if {$to_size && $::env(ECO_SIZING)} {
        remove_fillers
        set fillers_removed 1
        repair_design -slew_margin 20 -cap_margin 20 -verbose
    }
    set setup_failing [llength [failing_paths max slow 0]]
    set hold_failing [llength [failing_paths min fast 0]]
    utl::info FLW 956 "ECO: $electrical slew and capacitance violations after the swaps,\
        $setup_failing setup and $hold_failing hold endpoints failing after sizing."
    # Hold is repaired up to its margin here, since sign-off read the FF
    # corner 0.7 ps below the flow's report on release 1.0.
    set hold_short [llength [failing_paths min fast $hold_margin]]
    if {$setup_failing + $hold_short && $::env(ECO_SIZING)} {
        if {!$fillers_removed} {
            remove_fillers
            set fillers_removed 1
        }
        set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
        if {$setup_failing} {
            repair_timing -setup -setup_margin 0 {*}$moves
        }
        if {$hold_short} {
            # New cells send the whole die to the router again (below),
            # which moves every path's slack by a few ps, and sign-off read
            # the 1.1 base's input paths 2.4 ps below the flow's report. Hold
            # is therefore repaired to twice the margin here; the swaps
            # after the route keep the margin itself.
            set sizing_hold_margin [expr {2 * $hold_margin}]
            set_dont_use [get_lib_cells *_ASAP7_75t_SL]
            unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
            repair_timing -hold -hold_margin $sizing_hold_margin {*}$moves

            # endpoints that the resizer leaves within the margin
            source [file join [file dirname [info script]] hold_cells.tcl]
            set delay_cells [hold_delay_cells $sizing_hold_margin $setup_margin]
            utl::info FLW 967 "ECO: $delay_cells delay cells at register pins, [llength [failing_paths min fast 0]] hold\
                endpoints failing, [llength [failing_paths min fast $sizing_hold_margin]] within $sizing_hold_margin ps."
        }
    }

    # changed cells
    # A new cell, or one whose outline changed, is placed and routed again.
    set changed {}
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            dict set changed $name $inst
        } elseif {[dict get $masters $name] ne $master} {
            set old [flavor_of [dict get $masters $name]]
            set new [flavor_of $master]
            if {[llength $old] && [lindex $old 0] eq [lindex $new 0]} {
                incr swapped
            } else {
                dict set changed $name $inst
            }
        }
    }
    utl::info FLW 951 "ECO: $swapped threshold voltage swaps, [dict size $changed] cells added or resized."

    if {[dict size $changed]} {
        # legalize
        # Unchanged cells are locked, so only new and resized cells move. A
        # site of padding on each side keeps them from abutting the cells
        # around them, whose pin access the router would otherwise lose.
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set moved [get_cells [lmap name [dict keys $changed] {string map {[ \\[ ] \\]} $name}]]
        set_placement_padding -instances $moved -left 1 -right 1
        detailed_placement
        set_placement_padding -instances $moved -left 0 -right 0
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }

        # route
        # On the 1.1 base an ECO route that kept the routed wires stopped
        # with DRT-1231 (a pin without access point) on flops that had not
        # changed, on new pins in each of three attempts that routed the
        # named cells' nets again, while the base's own route of the same
        # die never met it. The wires of every signal and clock net are
        # therefore removed and the whole die is routed again, from the
        # global route's guides, which the incremental global route renews
        # for the changed cells' nets, with the arguments of the base's
        # detailed route.
        set rerouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
        global_route -end_incremental
        utl::info FLW 952 "ECO: wires of $rerouted nets removed, the die is routed again."
        set route_args {}
        append_env_var route_args dbProcessNode -db_process_node 1
        append_env_var route_args OR_SEED -or_seed 1
        append_env_var route_args OR_K -or_k 1
        append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
        append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
        append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
        append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
        append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
        detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$route_args \
            -verbose 1 -drc_report_iter_step 5
        # The routed die is kept before anything else reads it.
        write_db $::env(RESULTS_DIR)/6_eco_route.odb

        # swaps on the new wires
        # The new route moves every net's parasitics a little. The routed die
        # is extracted as the final report extracts it, and the swap rounds
        # and the slew swaps run once more on it: a swap keeps outline, pins
        # and wires. The extraction runs in a session of its own: in this
        # one it encoded every wire again, without the router's patches,
        # and the GDS then broke the V1 enclosure and M2 and M3 corner
        # spacing rules some 23,000 times in sign-off's drc windows.
        set route_spef $::env(RESULTS_DIR)/6_eco_route.spef
        file delete $route_spef
        exec env EXTRACT_DB=$::env(RESULTS_DIR)/6_eco_route.odb EXTRACT_SPEF=$route_spef \
            openroad -no_init -no_splash -threads [ord::thread_count] -exit \
            [file join [file dirname [info script]] eco_extract.tcl] \
            >& $::env(LOG_DIR)/6_eco_extract.log
        if {![file exists $route_spef]} {
            error "ECO: the extraction of the routed die wrote no SPEF"
        }
        read_spef -corner slow $route_spef
        read_spef -corner fast $route_spef
        swap_rounds $setup_margin $hold_margin $slvt_cap
        set slew_swaps [slew_swap_rounds $clock_cells_free]
        utl::info FLW 960 "ECO: $slew_swaps drivers swapped to a faster flavour for slew after the new route,\
            [llength [slew_pins]] slew misses left."
        utl::info FLW 969 "ECO: after the new route, [llength [failing_paths max slow 0]] setup and\
            [llength [failing_paths min fast 0]] hold endpoints failing,\
            [llength [failing_paths min fast $hold_margin]] within $hold_margin ps in hold."
    }

    # fill
    if {$fillers_removed} {
        filler_placement $::env(FILL_CELLS)
    }
}

# write
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
