read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Adds an amount per square micron over a box to the bins of a map.
proc spread {map x1 y1 x2 y2 amount} {
    upvar #0 $map grid
    set bin $grid(bin)
    for {set column [expr {$x1 / $bin}]} {$column <= min($grid(columns) - 1, $x2 / $bin)} {incr column} {
        set left [expr {max($x1, $column * $bin)}]
        set right [expr {min($x2, ($column + 1) * $bin)}]
        if {$right <= $left} continue
        for {set row [expr {$y1 / $bin}]} {$row <= min($grid(rows) - 1, $y2 / $bin)} {incr row} {
            set bottom [expr {max($y1, $row * $bin)}]
            set top [expr {min($y2, ($row + 1) * $bin)}]
            if {$top > $bottom} {
                set index [expr {$row * $grid(columns) + $column}]
                lset grid(values) $index [expr {[lindex $grid(values) $index] + $amount * ($right - $left) * ($top - $bottom)}]
            }
        }
    }
}

proc new_map {map microns initial} {
    global die dbu
    upvar #0 $map grid
    set grid(bin) [expr {round($microns * $dbu)}]
    set grid(columns) [expr {([$die dx] + $grid(bin) - 1) / $grid(bin)}]
    set grid(rows) [expr {([$die dy] + $grid(bin) - 1) / $grid(bin)}]
    set grid(values) [lrepeat [expr {$grid(columns) * $grid(rows)}] $initial]
}

# Writes a map as a grey image, north up, with values scaled to 0 to 255.
proc write_grey {map scale file} {
    upvar #0 $map grid
    set out [open $file w]
    puts $out "P2\n$grid(columns) $grid(rows)\n255"
    set peak 0.0
    for {set row [expr {$grid(rows) - 1}]} {$row >= 0} {incr row -1} {
        set line {}
        foreach value [lrange $grid(values) [expr {$row * $grid(columns)}] [expr {($row + 1) * $grid(columns) - 1}]] {
            set value [expr {$value * $scale}]
            set peak [expr {max($peak, $value)}]
            lappend line [expr {min(255, round(255 * $value))}]
        }
        puts $out $line
    }
    close $out
    puts [format "%s: peak %.0f%%" $file [expr {100 * $peak}]]
}

# units: each bin takes the colour of the last unit placed over it
new_map units 0.5 {0 0 0}
set palette {{230 25 75} {60 180 75} {255 225 25} {0 130 200} {245 130 48} {145 30 180}
    {70 240 240} {240 50 230} {210 245 60} {250 190 212} {0 128 128} {220 190 255}
    {170 110 40} {255 250 200} {128 0 0} {170 255 195} {128 128 0} {255 215 180}}
set colours {}
set legend [open $::env(MAP_LEGEND) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set path [split [$inst getName] /]
    if {[$master getType] eq "BLOCK"} {
        set unit "register files"
    } elseif {[llength $path] > 1} {
        set unit [regsub -all {\\?\[\d+\\?\]} [lindex $path 0] {}]
    } else {
        set unit "top level"
    }
    if {![dict exists $colours $unit]} {
        set colour [expr {$unit eq "register files" ? {128 128 128} : [lindex $palette [expr {[dict size $colours] % [llength $palette]}]]}]
        dict set colours $unit $colour
        puts $legend "$unit: $colour"
    }
    set colour [dict get $colours $unit]
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $units(bin)}]} {$column <= min($units(columns) - 1, ([$box xMax] - 1) / $units(bin))} {incr column} {
        for {set row [expr {[$box yMin] / $units(bin)}]} {$row <= min($units(rows) - 1, ([$box yMax] - 1) / $units(bin))} {incr row} {
            lset units(values) [expr {$row * $units(columns) + $column}] $colour
        }
    }
}
close $legend
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set column [expr {min($units(columns) - 1, [$box xMin] / $units(bin))}]
        set row [expr {min($units(rows) - 1, [$box yMin] / $units(bin))}]
        lset units(values) [expr {$row * $units(columns) + $column}] {255 255 255}
    }
}
set out [open $::env(MAP_UNITS) w]
puts $out "P3\n$units(columns) $units(rows)\n255"
for {set row [expr {$units(rows) - 1}]} {$row >= 0} {incr row -1} {
    puts $out [join [lrange $units(values) [expr {$row * $units(columns)}] [expr {($row + 1) * $units(columns) - 1}]]]
}
close $out

# placement density: cell area over bin area, macros at full density
new_map density 2.0 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    spread density [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0
}
write_grey density [expr {1.0 / $density(bin) / $density(bin)}] $::env(MAP_DENSITY)

# RUDY: each net spreads its bounding-box wire length evenly over the box
# Values are scaled to the signal tracks of M2 to M7 per micron, from the
# platform pitches.
new_map rudy 2.0 0.0
set pitch [expr {round(0.5 * $dbu)}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} continue
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [expr {max([tcl::mathfunc::max {*}$xs], $x1 + $pitch)}]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [expr {max([tcl::mathfunc::max {*}$ys], $y1 + $pitch)}]
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    spread rudy $x1 $y1 $x2 $y2 [expr {double($width + $height) / ($width * $height)}]
}
set tracks [expr {(2 / 0.036 + 2 / 0.048 + 2 / 0.064) / $dbu}]
write_grey rudy [expr {1.0 / $rudy(bin) / $rudy(bin) / $tracks}] $::env(MAP_RUDY)
