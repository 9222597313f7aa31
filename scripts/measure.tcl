source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures {}
set warnings {}
set rows {}
proc row {name value {note ""}} {
    global rows
    lappend rows [list $name $value $note]
}

# limits
# The specification's limits and the plan's SLVT target, in percent and ps.
# A test case can replace them.
set limit(start_utilization_min) 45.0
set limit(start_utilization_max) 47.0
set limit(slvt_max) 32.0
set limit(slvt_target) 28.0
set limit(rclk_period) 925.926
set limit(rclk_uncertainty) 27.778
set limit(sclk_period) 1017.253
set limit(sclk_uncertainty) 30.518
if {[info exists ::env(MEASURE_LIMITS)] && $::env(MEASURE_LIMITS) ne ""} {
    source $::env(MEASURE_LIMITS)
}

# databases
set results $::env(MEASURE_RESULTS)
if {[info exists ::env(MEASURE_DB)] && $::env(MEASURE_DB) ne ""} {
    set database $::env(MEASURE_DB)
} else {
    set database ""
    foreach stage {6_final 5_route 5_2_route 5_1_grt 4_cts 3_place} {
        if {[file exists $results/$stage.odb]} {
            set database $results/$stage.odb
            break
        }
    }
}
if {$database eq "" || ![file exists $database]} {
    puts "FAIL measure: no placed or routed database in $results"
    exit 1
}
set floorplan $results/2_floorplan.odb
if {[info exists ::env(MEASURE_FLOORPLAN_DB)] && $::env(MEASURE_FLOORPLAN_DB) ne ""} {
    set floorplan $::env(MEASURE_FLOORPLAN_DB)
}
if {![file exists $floorplan]} {
    puts "FAIL measure: the floorplan database $floorplan is missing"
    exit 1
}
row database [file tail $database]

proc cell_kind {master} {
    if {[$master getType] eq "BLOCK"} {
        return macro
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return physical
    }
    return cell
}

proc utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[cell_kind $master] eq "physical"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [expr {100.0 * $area / $core_area}]
}

# starting utilization
# Cells after scan replacement and the macros, over the core, as the
# floorplan leaves them. Taps count as neither.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan
set start_utilization [utilization [[$start_db getChip] getBlock]]
odb::dbDatabase_destroy $start_db
row "starting utilization" [format "%.1f%%" $start_utilization] \
    [format "%s, %.0f to %.0f%%" [file tail $floorplan] $limit(start_utilization_min) $limit(start_utilization_max)]
if {$start_utilization < $limit(start_utilization_min) || $start_utilization > $limit(start_utilization_max)} {
    lappend failures [format "starting utilization %.1f%% lies outside %.0f to %.0f%%" \
        $start_utilization $limit(start_utilization_min) $limit(start_utilization_max)]
}

read_db $database
set block [ord::get_db_block]
row utilization [format "%.1f%%" [utilization $block]] "cells and macros over the core"

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL measure: $database holds no standard cells"
    exit 1
}
set slvt_share [expr {100.0 * $slvt / $cells}]
row "SLVT share" [format "%.1f%%" $slvt_share] [format "%d of %d cells, limit %.0f%%, target %.0f%%" $slvt $cells $limit(slvt_max) $limit(slvt_target)]
if {$slvt_share > $limit(slvt_max)} {
    lappend failures [format "SLVT share %.1f%% is over the limit of %.0f%%" $slvt_share $limit(slvt_max)]
} elseif {$slvt_share > $limit(slvt_target)} {
    lappend warnings [format "SLVT share %.1f%% is over the target of %.0f%%" $slvt_share $limit(slvt_target)]
}

# timing setup
# Functional mode with scan_en and test_mode at 0, as sign-off times it.
set ::env(FREE_TEST_PINS) 0
set ::SIGNOFF_MODE func
read_sdc $::env(MEASURE_SDC)

set spef [file rootname $database].spef
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    set spef $::env(MEASURE_SPEF)
}
if {[file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted ([file tail $spef])"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
row parasitics $parasitics

# A clock port that drives its registers directly has no tree yet.
set trees {}
foreach clock {rclk pclk sclk} {
    set net [[$block findBTerm $clock] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] <= 16} {
        lappend trees $clock
    }
}
if {[llength $trees]} {
    set_propagated_clock [get_clocks $trees]
}

proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# clock trees
# Insertion delay is the clock's arrival at its registers and macros, from
# report_clock_latency for rising edges. Skew is the worst of
# report_clock_skew, for setup at the slow corner and hold at the fast one.
set skew_text {}
foreach corner {slow fast} {
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    dict set skew_text $corner [captured [list report_clock_skew -$check -scenes $corner -digits 1]]
}
set clock_rows {}
foreach clock {rclk pclk sclk} {
    if {$clock ni $trees} {
        set net [[$block findBTerm $clock] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
        lappend clock_rows [list $clock - - - - - "no tree, the port drives $loads pins"]
        if {[string match 6_final* [file tail $database]]} {
            lappend failures "$clock has no clock tree in [file tail $database]"
        }
        continue
    }
    foreach corner {slow fast} {
        set text [captured [list report_clock_latency -clocks $clock -scenes $corner -digits 1]]
        if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n\s*([-\d.]+)\s+skew} $text -> early late spread]} {
            lappend failures "report_clock_latency gave no rising latency for $clock at $corner"
            continue
        }
        set check [expr {$corner eq "slow" ? "setup" : "hold"}]
        if {![regexp "Clock $clock\\n.*?\\n\\s*(\[-\\d.\]+) $check skew" [dict get $skew_text $corner] -> skew]} {
            lappend failures "report_clock_skew gave no $check skew for $clock at $corner"
            continue
        }
        lappend clock_rows [list $clock $corner $early $late $spread "$skew ($check)" ""]
    }
}

# mesh and sample bus port pairs
# Abutting copies receive their clocks at the same time at their pins, so a
# wire between them carries one path from a register of one copy to a
# register of the other. The output half runs from the clock edge at the
# pin through the launching register to the output pin. The input half runs
# from the input pin to the capturing register, with its setup time, less
# the clock's arrival there. The two must fit in one period less the setup
# uncertainty. The port budgets of the constraints are set to 0 here, so
# that both halves are read from the clock edge at the pin.
proc port_group {prefix direction} {
    return [get_ports -quiet -filter "direction == $direction" $prefix]
}

proc worst_half {direction ports} {
    set option [expr {$direction eq "output" ? "-to" : "-from"}]
    set worst ""
    set worst_port ""
    foreach end [sta::find_timing_paths $option $ports -path_delay max -scenes slow \
                     -group_path_count 5 -endpoint_path_count 1] {
        if {$direction eq "output"} {
            set cost [sta::time_sta_ui [$end data_arrival_time]]
            set port [get_full_name [$end pin]]
        } else {
            set cost [sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]]
            set port [get_full_name [[[$end path] start_path] pin]]
        }
        if {$worst eq "" || $cost > $worst} {
            set worst $cost
            set worst_port $port
        }
    }
    return [list $worst $worst_port]
}

set pairs {
    N->S rclk n_* s_*
    S->N rclk s_* n_*
    E->W rclk e_* w_*
    W->E rclk w_* e_*
    sample sclk sb_* sb_*
}
foreach {name clock outputs inputs} $pairs {
    set_output_delay 0 -clock $clock [port_group $outputs output]
    set_input_delay 0 -clock $clock [port_group $inputs input]
}

set pair_rows {}
foreach {name clock outputs inputs} $pairs {
    set available [expr {$limit(${clock}_period) - $limit(${clock}_uncertainty)}]
    set output_ports [port_group $outputs output]
    set input_ports [port_group $inputs input]
    if {![llength $output_ports] || ![llength $input_ports]} {
        lappend failures "$name: no ports match $outputs and $inputs"
        continue
    }
    lassign [worst_half output $output_ports] output_delay output_port
    lassign [worst_half input $input_ports] input_delay input_port
    if {$output_delay eq "" || $input_delay eq ""} {
        lappend failures "$name: no timed path through $outputs outputs or $inputs inputs"
        continue
    }
    set total [expr {$output_delay + $input_delay}]
    set margin [expr {$available - $total}]
    lappend pair_rows [list $name $output_port $output_delay $input_port $input_delay $total $available $margin]
    if {$margin < 0} {
        lappend failures [format "%s: %.1f ps out and %.1f ps in make %.1f ps, over %.1f ps" \
            $name $output_delay $input_delay $total $available]
    }
}

# report
set lines {}
foreach item $rows {
    lappend lines [format "%-22s %-12s %s" {*}$item]
}
lappend lines ""
lappend lines [format "%-6s %-7s %10s %10s %10s %16s  %s" clock corner "insert min" "insert max" spread "path skew" ""]
foreach item $clock_rows {
    lappend lines [format "%-6s %-7s %10s %10s %10s %16s  %s" {*}$item]
}
lappend lines ""
lappend lines [format "%-7s %-22s %8s %-22s %8s %8s %9s %8s" pair "worst output" ps "worst input" ps total available margin]
foreach item $pair_rows {
    lappend lines [format "%-7s %-22s %8.1f %-22s %8.1f %8.1f %9.1f %8.1f" {*}$item]
}
lappend lines ""
foreach warning $warnings {
    lappend lines "WARN measure: $warning"
}
foreach failure $failures {
    lappend lines "FAIL measure: $failure"
}
if {![llength $failures]} {
    lappend lines "PASS measure: [file tail $database], utilization, SLVT share and port pairs within their limits"
}

file mkdir [file dirname $::env(MEASURE_REPORT)]
set report [open $::env(MEASURE_REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
if {[llength $failures]} {
    exit 1
}
