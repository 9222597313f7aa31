set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# register files by master
# Each lane has one injection buffer and a low and a high ejection buffer.
# Lane and role are read from the instance path, whatever the unit names.
set slots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [$inst getName]
    set lanes [regexp -all -inline {\[(\d+)\\?\]} $name]
    if {![llength $lanes]} {
        utl::error FLW 911 "macros.tcl: no lane number in $name"
    }
    set lane [lindex $lanes end]
    if {[regexp -nocase {inject} $name]} {
        set role 0
    } elseif {[regexp -nocase {eject.*(low|_lo\M)} $name]} {
        set role 1
    } elseif {[regexp -nocase {eject.*(high|_hi\M)} $name]} {
        set role 2
    } else {
        utl::error FLW 912 "macros.tcl: cannot tell the use of $name"
    }
    dict set slots $lane $role $inst
}
if {[dict size $slots] != 4} {
    utl::error FLW 913 "macros.tcl: expected 4 lanes of register files, found [dict keys $slots]"
}

# two rows of six against the north and south core edges
# Pins are on the west edge, so in R0 each macro has its pin channel to the
# west. Lanes 0 and 1 stand in the north row and lanes 2 and 3 in the south
# row, the injection buffer of each lane first from the west.
set row_start 10.0
set channel 6.0
foreach lane {0 1 2 3} {
    for {set role 0} {$role < 3} {incr role} {
        set inst [dict get $slots $lane $role]
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set slot [expr {3 * ($lane % 2) + $role}]
        set x [expr {$core_x + $row_start + $channel + $slot * ($channel + $width)}]
        if {$lane < 2} {
            set y [expr {$core_top - $height}]
        } else {
            set y $core_bottom
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0

        # place_macro puts the M4 pins on tracks, which can lift a north macro
        # past the core edge by part of a track. Such a macro goes down one.
        if {[[$inst getBBox] yMax] > [$core yMax]} {
            lassign [$inst getLocation] placed_x placed_y
            $inst setPlacementStatus PLACED
            $inst setLocation $placed_x [expr {$placed_y - [[[$block getTech] findLayer M4] getPitch]}]
        }
        $inst setPlacementStatus FIRM

        # The placer keeps logic out of the pin channel, but repair buffers may
        # still land there next to the pins that need them.
        set box [$inst getBBox]
        set blockage [odb::dbBlockage_create $block \
            [expr {[$box xMin] - round($channel * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
        $blockage setSoft
    }
}
