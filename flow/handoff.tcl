source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set views $::env(HANDOFF_VIEWS)

# read-back of a written SDC
# The SDC is read with the netlist view alone, as a tool at chip level reads
# it. It must give no message, and the clock periods that the stepping's SDC
# gave in the session that wrote it.
if {[info exists ::env(HANDOFF_CHECK)]} {
    set mode $::env(HANDOFF_CHECK)
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $views/houndfish.v
    link_design houndfish
    tee -quiet -variable messages "read_sdc $views/houndfish_$mode.sdc"
    if {$messages ne ""} {
        error "houndfish_$mode.sdc does not read back cleanly:\n$messages"
    }

    set in [open $::env(REPORTS_DIR)/handoff_$mode.clocks]
    set periods [read $in]
    close $in
    if {[llength [all_clocks]] != [dict size $periods]} {
        error "houndfish_$mode.sdc defines [llength [all_clocks]] clocks, the stepping's SDC [dict size $periods]"
    }
    dict for {name period} $periods {
        set clock [get_clocks -quiet $name]
        if {$clock eq "" || abs([get_property $clock period] - $period) > 0.001} {
            error "houndfish_$mode.sdc does not give $name its period of $period ps"
        }
    }
    puts "houndfish_$mode.sdc reads back cleanly with the periods [list {*}$periods]"
    exit
}

read_db $results/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
}

# constraints of one mode
# Both corners are loaded, so that each port delay refers to the register
# nearest the mean clock arrival at both.
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $views/houndfish_$mode.sdc

    # write_sdc states no units, and the kit's Liberty is in ps and fF.
    set in [open $views/houndfish_$mode.sdc]
    set text [read $in]
    close $in
    set out [open $views/houndfish_$mode.sdc w]
    puts $out "set_units -time ps -capacitance fF"
    puts -nonewline $out $text
    close $out

    set out [open $::env(REPORTS_DIR)/handoff_$mode.clocks w]
    foreach clock [all_clocks] {
        puts $out "[get_name $clock] [get_property $clock period]"
    }
    close $out
    exit
}

# constraints of the func mode
# write_timing_model counts the driving cell of the clock ports into every
# arc, which made a top read hold from a block about 23 ps too optimistic,
# so the views are written from the SDC without set_driving_cell.
set in [open $::env(HANDOFF_SDC)]
set text [read $in]
close $in
regsub -all -line {^set_driving_cell .*$} $text {} text
set out [open $results/6_handoff.sdc w]
puts $out $text
close $out
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $results/6_handoff.sdc

# timing view
# One corner is loaded per session. With both loaded, the fast view took the
# slow clock-to-output delays.
set corner $::env(CORNERS)
write_timing_model -library_name houndfish_$corner -cell_name houndfish $views/houndfish_$corner.lib
if {$corner ne "slow"} {
    exit
}

# physical view, netlist and layout
write_abstract_lef -bloat_occupied_layers $views/houndfish.lef
write_verilog -remove_cells [find_physical_only_masters] $views/houndfish.v
file copy -force $results/6_final.gds $views/houndfish.gds

# parasitics of the sign-off extraction, one file per corner
set design [[ord::get_db_block] getName]
foreach corner {SS FF TT} {
    set spef $::env(HANDOFF_SPEF)/$corner.spef
    if {![file exists $spef]} {
        error "$spef is missing, make signoff extracts it"
    }
    set in [open $spef]
    set named ""
    for {set row 0} {$row < 20 && $named eq "" && [gets $in text] >= 0} {incr row} {
        regexp {^\*DESIGN\s+"([^"]*)"} $text -> named
    }
    close $in
    if {$named ne $design} {
        error "$spef is for design '$named', the database holds $design"
    }
    file copy -force $spef $views/houndfish_$corner.spef
}
