source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set views $::env(HANDOFF_DIR)
set corner $::env(CORNERS)
read_db $results/6_final.odb
read_spef $results/6_final.spef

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
write_timing_model -library_name houndfish_$corner -cell_name houndfish $views/houndfish_$corner.lib

# physical view, netlist, parasitics, constraints and layout
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/houndfish.lef
    write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $views/houndfish.v
    file copy -force $results/6_final.spef $views/houndfish.spef
    file copy -force $results/6_final.gds $views/houndfish.gds
    file copy -force $::env(HANDOFF_SDC) $views/houndfish.sdc
}
