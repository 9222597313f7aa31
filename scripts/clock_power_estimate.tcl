# clock power estimate
# Power of the clock cells of a database by class (leaf buffers, trunk
# buffers, dummy loads, clock gates, pclk delay buffers) at TT, with
# OpenSTA's default activities and placement parasitics, or the SPEF in
# POWER_SPEF. An estimate for comparing trees: sign-off's figure comes from
# the workload's activity. POWER_DB, POWER_SDC and POWER_REPORT name the
# files; run with openroad -exit.
set dir $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $dir/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_*.lib*]] {
    read_liberty $lib
}
read_liberty $dir/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set classes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set class ""
    if {[string match clkload* $name]} {
        set class dummy
    } elseif {[string match ICG* $master]} {
        set class gate
    } elseif {[string match pclk_delay* $name]} {
        set class pclk_delay
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"
                || [[$input getNet] getSigType] ne "CLOCK"} continue
        if {[$output getNet] eq "NULL"} {
            set class dummy
        } else {
            set class trunk
            foreach pin [[$output getNet] getITerms] {
                set load [[$pin getInst] getMaster]
                if {![$pin isOutputSignal] && [$load isSequential] && ![string match ICG* [$load getName]]} {
                    set class leaf
                }
            }
        }
    }
    if {$class ne ""} {
        dict lappend classes $class $name
    }
}

set out [open $::env(POWER_REPORT) w]
set scratch [file join [file dirname $::env(POWER_REPORT)] power_scratch_[pid].txt]
report_power > $scratch
set channel [open $scratch]
puts $out [read $channel]
close $channel
dict for {class names} $classes {
    report_power -digits 8 -instances [lmap name $names {sta::find_instance $name}] > $scratch
    set channel [open $scratch]
    set sums {0.0 0.0 0.0 0.0}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
            set sums [lmap sum $sums value [lrange $line 0 3] {expr {$sum + $value}}]
        }
    }
    close $channel
    puts $out [format "%-11s %5d cells  internal %.2f  switching %.2f  leakage %.3f  total %.2f mW" \
        $class [llength $names] {*}[lmap value $sums {expr {$value * 1e3}}]]
}
file delete $scratch
close $out
