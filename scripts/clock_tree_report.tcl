# clock tree report
# Reads a stage's database (TREE_DB, TREE_SDC in the variant's results), in
# a session of one corner (CORNERS), with the extracted SPEF of that corner
# (TREE_SPEF) or the flow's estimate (TREE_PARASITICS = placement, or
# global_routing on a database that holds its global route), and writes the
# spread table and the per-branch table of scripts/clock_tree_summary.tcl to
# TREE_REPORT. It runs as an ORFS run script.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_DB) $::env(TREE_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef -corner $corner $::env(TREE_SPEF)
} elseif {$::env(TREE_PARASITICS) eq "global_routing"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
} else {
    # clock wire estimated on M5, as the clock-tree and routing stages do
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
source [file join [file dirname [file normalize [info script]]] clock_tree_summary.tcl]
set summary [::clock_tree_summary::collect {rclk pclk sclk}]
set out [open $::env(TREE_REPORT) w]
puts $out "# clock trees of $::env(TREE_DB) at $corner, parasitics:\
    [expr {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne "" ? $::env(TREE_SPEF) : $::env(TREE_PARASITICS)}]"
::clock_tree_summary::write_spread $out $summary
puts $out ""
::clock_tree_summary::write_branches $out $summary
close $out
