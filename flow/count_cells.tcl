read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count by unit
# A unit is the first level of the instance path. Cells at the top level are
# port and repair buffers, tie cells and taps.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [regsub -all {\\?\[\d+\\?\]} [lindex $path 0] {}] : "(top level)"}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set kind macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        set kind taps
    } elseif {[string match SDF* $name]} {
        set kind scan_flops
    } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $name]} {
        set kind plain_flops
    } elseif {[string match ICG* $name]} {
        set kind clock_gates
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        set kind buffers
    } else {
        set kind logic
    }
    foreach key [list $unit "(all)"] {
        incr count($key,$kind)
        set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
    }
}

set kinds {logic buffers plain_flops scan_flops clock_gates macros taps}
set out [open $::env(COUNT_REPORT) w]
puts $out [format "%-28s %8s %8s %8s %8s %8s %8s %6s %6s %10s" unit cells logic buffers plain scan gates macros taps area_um2]
foreach unit [lsort [array names area]] {
    set row {}
    set cells 0
    foreach kind $kinds {
        set number [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
        lappend row $number
        if {$kind ni {macros taps}} {
            incr cells $number
        }
    }
    puts $out [format "%-28s %8d %8d %8d %8d %8d %8d %6d %6d %10.1f" $unit $cells {*}$row $area($unit)]
}
close $out
