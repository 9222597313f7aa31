# clock cells and clock wire
# Reads a routed database (CLOCK_DB) and prints the drivers of its clock
# nets by master and the routed wire of those nets by layer, summed from the
# wire segments of each net's route (vias and patches not counted). Run as
# openroad -no_init -exit scripts/clock_wire.tcl.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set masters {}
array set by_layer {}
set total 0.0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr masters([[[$iterm getInst] getMaster] getName])
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last {}
        }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0])
                    + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                set total [expr {$total + $length}]
                if {![info exists by_layer($layer)]} {
                    set by_layer($layer) 0.0
                }
                set by_layer($layer) [expr {$by_layer($layer) + $length}]
            }
            set last $point
        }
    }
}
foreach master [lsort [array names masters]] {
    puts "driver $master $masters($master)"
}
foreach layer [lsort [array names by_layer]] {
    puts [format "wire %s %.1f um" $layer $by_layer($layer)]
}
puts [format "clock wire %.1f um, %d clock nets without a route" $total $unrouted]
