# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "houndfish.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set rclk_period 10000.0
    set pclk_period 10000.0
    set sclk_period 10000.0
} else {
    set rclk_period 925.926
    set pclk_period 1851.852
    set sclk_period 1017.253
}
create_clock -name rclk -period $rclk_period [get_ports rclk]
create_clock -name pclk -period $pclk_period -waveform [list 0 [expr {$pclk_period / 2}]] [get_ports pclk]
create_clock -name sclk -period $sclk_period [get_ports sclk]

# uncertainty
if {$mode eq "shift"} {
    set_clock_uncertainty -setup 300 [all_clocks]
} else {
    set_clock_uncertainty -setup 27.778 [get_clocks rclk]
    set_clock_uncertainty -setup 55.556 [get_clocks pclk]
    set_clock_uncertainty -setup 30.518 [get_clocks sclk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
# The flow sets FREE_TEST_PINS so that one run times capture and shift
# together and repairs hold on the scan paths. Sign-off fixes both pins, and
# then no path joins sclk to the other clocks.
if {[info exists ::env(FREE_TEST_PINS)] && $::env(FREE_TEST_PINS)} {
    # The free scan_en, timed on rclk, reaches the SE pins of the sclk flops,
    # which have no timing relation to rclk.
    set_clock_groups -asynchronous -group {rclk pclk} -group {sclk}

    # scan_en reaches scan_out only through the ANDs that hold scan_out at 0
    # in func, so the path exists in shift alone, where sign-off times it at
    # the shift period. At the func periods it would join the rclk budget of
    # scan_en to the pclk budget of scan_out[16], which no path can meet.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
} else {
    # scan_en and test_mode are 0 in func and 1 in shift
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [get_ports -filter "direction == output" {ls_* axil_*}]
set_load 4 [get_ports -filter "direction == output" {n_* e_* s_* w_* sb_* scan_out*}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has only a typical view, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets
source /opt/signoff/sdc.tcl

proc houndfish_port_budget {clock share patterns} {
    set delay [expr {$share * [get_property [get_clocks $clock] period]}]
    set reference [at_mean_arrival $clock]
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

set mesh_share 0.65
set stream_share 0.45
set register_share 0.50
set sample_share 0.55
set other_share 0.35
if {$mode eq "shift"} {
    set mesh_share 0.35
    set stream_share 0.35
    set register_share 0.35
    set sample_share 0.35
}

# mesh ports
# Both ends of a mesh wire lie in copies of this tile, and the two inside
# shares must fit in one period. Each side therefore keeps 35% and gives
# 65% to the outside, which is tighter than the specification's budget.
houndfish_port_budget rclk $mesh_share {n_* e_* s_* w_*}

# local stream port
houndfish_port_budget rclk $stream_share {ls_*}

# register port
houndfish_port_budget pclk $register_share {axil_*}

# sample bus
# The same holds between two copies on the sample bus, at 45% inside.
houndfish_port_budget sclk $sample_share {sb_*}

# resets and test
# Every reset is synchronous to its own clock and is timed like data.
houndfish_port_budget rclk $other_share {rrst_n scan_en test_mode}
houndfish_port_budget pclk $other_share {prst_n}
houndfish_port_budget sclk $other_share {srst_n}

# scan chains
# Chains 0 to 15 hold rclk flops, chain 16 pclk flops and chain 17 sclk flops.
for {set chain 0} {$chain < 18} {incr chain} {
    set clock [lindex {rclk pclk sclk} [expr {max(0, $chain - 15)}]]
    houndfish_port_budget $clock $other_share [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
