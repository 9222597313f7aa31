source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_BASE)/6_final.odb ../$::env(ECO_BASE)/6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/../$::env(ECO_BASE)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set_dont_use $::env(DONT_USE_CELLS)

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
    # repair
    # Only sizing, buffering and threshold voltage swaps, so the netlist keeps
    # its gates and flops. Fillers come out first to make room.
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # hold cells on setup paths
    # Hold repair before routing estimated the clock skew of some mesh input
    # registers at FF higher than it came out, so a few setup paths carry more
    # hold cells than hold needs. Each HB cell on a failing setup path steps down
    # one size at a time while hold after it keeps 5 ps.
    # The paths are read first, since a swap invalidates them.
    set hold_cells {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
            -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set pin_name [get_full_name $pin]
            if {![string match */Y $pin_name]} continue
            set cell [get_cells -of_objects $pin]
            if {[regexp {^HB[2-4]xp67_} [get_property $cell ref_name]]} {
                dict set hold_cells [get_full_name $cell] $pin_name
            }
        }
    }
    set smaller 0
    dict for {cell_name pin_name} $hold_cells {
        set cell [get_cells $cell_name]
        regexp {^HB([2-4])xp67_(ASAP7_75t_[RL])$} [get_property $cell ref_name] -> size flavor
        while {$size > 1} {
            set master [get_property $cell ref_name]
            incr size -1
            replace_cell $cell HB${size}xp67_$flavor
            if {[get_property [get_pins $pin_name] slack_min] < 5} {
                replace_cell $cell $master
                break
            }
            incr smaller
        }
    }
    utl::info FLW 953 "ECO: $smaller steps down in hold cell size on failing setup paths."

    set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
    repair_design -verbose
    repair_timing -setup -setup_margin 0 {*}$moves
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 5 {*}$moves

    # changed cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    utl::info FLW 951 "ECO: [dict size $changed] cells added or resized."

    # legalize and reroute
    # Unchanged cells are locked, so only new and resized cells move, and the
    # nets on their pins lose their wires and are routed again.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # neighbours of changed cells
    # An ECO route stopped in its third iteration with DRT-1231 on the scan
    # enable pin of an untouched flop, whose pin access had changed with a
    # resized neighbour. The nets of every cell within 0.5 um of a changed
    # cell are routed again too.
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    set boxes {}
    dict for {name inst} $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set touched $changed
    foreach inst [$block getInsts] {
        if {[dict exists $touched [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                dict set touched [$inst getName] $inst
                break
            }
        }
    }

    set rerouted {}
    dict for {name inst} $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set rerouted [$net getName] 1
        }
    }
    global_route -end_incremental
    if {[dict size $rerouted]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    }
    utl::info FLW 952 "ECO: [dict size $rerouted] nets rerouted."

    # fill
    filler_placement $::env(FILL_CELLS)
}

# write
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
