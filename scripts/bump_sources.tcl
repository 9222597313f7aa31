# feed points of the supply bumps for the sign-off configuration
# Prints the [power] sources of signoff/houndfish.toml from the M9 straps of
# a database with its power grid: each bump feeds the straps of its net
# within 8 um of its centre, at its centre and 6 um above and below it.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set bumps [dict create VDD {25 25} VSS {50 50}]

foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        }
    }
    set straps [lsort -real -unique $straps]
    lassign [dict get $bumps $net] first_x first_y
    set points {}
    for {set x $first_x} {$x + 8 <= [$die xMax] / double($micron)} {incr x 50} {
        for {set y $first_y} {$y + 8 <= [$die yMax] / double($micron)} {incr y 50} {
            foreach strap $straps {
                if {abs($strap - $x) > 8} continue
                foreach offset {-6 0 6} {
                    lappend points [format {["M9", %.3f, %.1f]} $strap [expr {$y + $offset}]]
                }
            }
        }
    }
    puts "sources.$net = \["
    for {set i 0} {$i < [llength $points]} {incr i 4} {
        puts "    [join [lrange $points $i [expr {$i + 3}]] {, }],"
    }
    puts "\]"
}
