# clock tree trial
# Builds the clock trees on the placed database as the clock-tree stage does
# (flow/cts_prepare.tcl, the tree builder with CTS_ARGS, flow/cts_tree.tcl),
# writes the result to TRIAL_DB and the tables of clock_tree_summary.tcl to
# TRIAL_REPORT, without timing repair. It runs as an ORFS run script on the
# stage's 3_place.odb:
#   make -C $FLOW_HOME DESIGN_CONFIG=... FLOW_VARIANT=... run \
#       RUN_SCRIPT=scripts/clock_tree_trial.tcl CTS_ARGS="..." TRIAL_DB=... TRIAL_REPORT=...
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set scripts [file dirname [file normalize [info script]]]
set flow [file join $scripts .. flow]
source $flow/cts_prepare.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
source $flow/cts_tree.tcl
write_db $::env(TRIAL_DB)

source $scripts/clock_tree_summary.tcl
set summary [::clock_tree_summary::collect {rclk pclk sclk}]
set out [open $::env(TRIAL_REPORT) w]
::clock_tree_summary::write_spread $out $summary
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|ICG)} $master]} continue
    set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    dict incr masters $master
}
puts $out "clock cells: $masters"
puts $out [format "setup WNS slow %.1f ps (no repair)" [worst_slack -corner slow -max]]
puts $out [format "hold WNS fast %.1f ps (no repair)" [worst_slack -corner fast -min]]
puts $out ""
::clock_tree_summary::write_branches $out $summary
close $out
