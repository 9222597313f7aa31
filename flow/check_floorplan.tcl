set failures {}
set notes {}

# flow settings
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        lappend failures "settings: $name is not set in $::env(CHECK_SETTINGS)"
        dict set settings $name 0
    }
}

# layout
# A test case can change the layout before it is checked.
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# starting utilization
# Cells after scan replacement and the macros over the core, read from the
# floorplan before taps and repair buffers are added.
if {[info exists ::env(CHECK_FLOORPLAN_DB)] && [file exists $::env(CHECK_FLOORPLAN_DB)]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(CHECK_FLOORPLAN_DB)
    set start_block [[$start_db getChip] getBlock]
} else {
    set start_block $block
}
set cell_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_core [$start_block getCoreArea]
set core_area [expr {[microns [$start_core dx]] * [microns [$start_core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - 46.0) > 1.0} {
    lappend failures [format "utilization: %.1f%% at the start, planned 46%% within a point" $utilization]
}
set outline [list 0.0 0.0 197.325 168.326]
set drawn [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach planned $outline value $drawn {
    if {abs($planned - $value) > 0.001} {
        lappend failures [format "outline: die %s um, planned %s um" $drawn $outline]
        break
    }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {max($core_width / $core_height, $core_height / $core_width)}]
if {$aspect > 1.2} {
    lappend failures [format "outline: core %.1f x %.1f um has aspect %.2f, above 1.2" $core_width $core_height $aspect]
}
lappend notes [format "outline: core %.1f x %.1f um (aspect %.2f), die %.1f x %.1f um, start utilization %.1f%%" \
    $core_width $core_height $aspect [microns [$die dx]] [microns [$die dy]] $utilization]

# macros, channels and keep-outs
# R0 puts the pins on the west edge and MY on the east edge. The 6 um
# channel on that side must hold no macro and carry a placement blockage.
set channel [expr {round(6.0 * $dbu)}]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    lappend failures "macros: [llength $macros] found, 12 planned"
}
# A macro stands against an edge when it is less than a row away from it.
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set north 0
set south 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend failures "macros: $name has orientation $orient"
        continue
    }
    if {[$box yMax] <= [$core yMax] && [$box yMax] > [$core yMax] - $row} {
        incr north
    } elseif {[$box yMin] >= [$core yMin] && [$box yMin] < [$core yMin] + $row} {
        incr south
    } else {
        lappend failures "macros: $name is against neither the north nor the south core edge"
    }
    if {$orient eq "R0"} {
        set channel_box [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set channel_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    lassign $channel_box x1 y1 x2 y2
    if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
        lappend failures "macros: the pin channel of $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x2 && $x1 < [$other_box xMax] && [$other_box yMin] < $y2 && $y1 < [$other_box yMax]} {
            lappend failures "macros: [$other getName] stands in the pin channel of $name"
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[$blockage_box xMin] <= $x1 && [$blockage_box xMax] >= $x2 && [$blockage_box yMin] <= $y1 && [$blockage_box yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend failures "macros: no placement blockage covers the pin channel of $name"
    }
}
if {$north != 6 || $south != 6} {
    lappend failures "macros: $north in the north row and $south in the south row, six planned in each"
}

set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo_x && [$macro_box xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$macro_box yMax] + $halo_y && [$macro_box yMin] - $halo_y < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                lappend failures "keep-out: [$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    lappend failures "keep-out: $intruders cells in all lie within a macro keep-out"
}

# pin sides and layers
set positions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        n_* - sb_data_in* { set side north }
        s_* - sb_data_out* { set side south }
        e_* { set side east }
        default { set side west }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend failures "pins: $name is not placed"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMin] == [$die xMin]} {
        set found west
    } elseif {[$shape xMax] == [$die xMax]} {
        set found east
    } elseif {[$shape yMin] == [$die yMin]} {
        set found south
    } elseif {[$shape yMax] == [$die yMax]} {
        set found north
    } else {
        set found inside
    }
    if {$found ne $side} {
        lappend failures "pins: $name is on the $found edge, planned $side"
    }
    if {$side in {east west} && $layer ni {M4 M6}} {
        lappend failures "pins: $name is on $layer, east and west pins use M4 and M6"
    }
    if {$side in {north south} && $layer ni {M5 M7}} {
        lappend failures "pins: $name is on $layer, north and south pins use M5 and M7"
    }
    dict set positions $name [list $layer $x $y]
}

# pin spans
# The north and south mesh pins lie east of the SRAM rows, the sample bus in
# its band from 66 to 96 um, and each pair of stream lanes beside its row.
set rows_east [$core xMin]
set north_row [$core yMax]
set south_row [$core yMin]
foreach inst $macros {
    set box [$inst getBBox]
    set rows_east [expr {max($rows_east, [$box xMax])}]
    if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} {
        set north_row [expr {min($north_row, [$box yMin])}]
    } else {
        set south_row [expr {max($south_row, [$box yMax])}]
    }
}
set band_from [expr {[$core xMin] + round(66.0 * $dbu)}]
set band_to [expr {[$core xMin] + round(96.0 * $dbu)}]
dict for {name position} $positions {
    lassign $position layer x y
    if {[regexp {^[ns]_} $name] && $x <= $rows_east} {
        lappend failures "pins: $name lies over the SRAM rows"
    }
    if {[regexp {^sb_} $name] && ($x < $band_from || $x > $band_to)} {
        lappend failures "pins: $name lies outside the sample bus band"
    }
    if {[regexp {^ls_(in|out)_(\w+)\[(\d+)\]$} $name -> direction signal bit]} {
        set lane [expr {$bit / ($signal eq "tdata" ? 64 : ($signal in {tdest tid} ? 6 : 1))}]
        if {($lane < 2 && $y < $north_row) || ($lane >= 2 && $y > $south_row)} {
            lappend failures "pins: $name of stream lane $lane is not beside its SRAM row"
        }
    }
}

# mirrored pins
# Each mesh and sample-bus pin faces its partner on the opposite edge, on the
# same layer and at the same coordinate.
set mirrored 0
dict for {name position} $positions {
    if {[regexp {^(w|n|sb)_(.*)_(in|out)(\[\d+\])?$} $name -> port signal direction bit]} {
        set opposite [dict get {w e n s sb sb} $port]
        set partner "${opposite}_${signal}_[expr {$direction eq "in" ? "out" : "in"}]$bit"
        if {$port eq "sb" && $direction eq "out"} continue
        if {![dict exists $positions $partner]} {
            lappend failures "mirror: $name has no partner $partner"
            continue
        }
        lassign $position layer x y
        lassign [dict get $positions $partner] partner_layer partner_x partner_y
        set along [expr {$port eq "w" ? abs($y - $partner_y) : abs($x - $partner_x)}]
        if {$layer ne $partner_layer || $along != 0} {
            lappend failures "mirror: $name and $partner are not opposite each other"
        } else {
            incr mirrored
        }
    }
}
lappend notes "pins: [dict size $positions] placed, $mirrored mirrored pairs"

# scan
set scan_flops 0
set plain_flops 0
set open_inputs 0
set tied 0
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
            incr open_inputs
        } elseif {[$net getFirstOutput] ne "NULL" && [string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
            incr tied
        } else {
            incr stitched
        }
    } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    lappend failures "scan: $plain_flops flops are not scan flops"
}
if {$open_inputs} {
    lappend failures "scan: $open_inputs scan flops have an open SI or SE"
}
if {$stitched && $tied} {
    lappend failures "scan: $stitched scan inputs are stitched and $tied still tied"
}
if {$stitched} {
    set chains 0
    foreach bterm [$block getBTerms] {
        if {[string match "scan_in*" [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
            incr chains
        }
    }
    if {$chains != 18} {
        lappend failures "scan: $chains chains start at scan_in, 18 planned"
    }
    lappend notes "scan: $scan_flops scan flops on $chains chains"
} else {
    lappend notes "scan: $scan_flops scan flops, chains not stitched yet, $tied SI pins tied low"
}

# routing layers
# Signals route on M1 to M7, and M8 and M9 carry only the supply straps
# and the supply pins.
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    lappend failures "layers: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], M7 planned"
}
if {[dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
    lappend failures "layers: MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]"
}
set supply_layers {}
foreach net [$block getNets] {
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$power} {
                dict set supply_layers $layer 1
            } elseif {$layer in {M8 M9}} {
                lappend failures "layers: signal net [$net getName] has a wire on $layer"
            }
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $supply_layers $layer]} {
        lappend failures "layers: no supply strap on $layer"
    }
}
foreach bterm [$block getBTerms] {
    set power [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$power && $layer ne "M9"} {
                lappend failures "layers: supply pin [$bterm getName] is on $layer, M9 planned"
            } elseif {!$power && $layer in {M8 M9}} {
                lappend failures "layers: signal pin [$bterm getName] is on $layer"
            }
        }
    }
}

foreach note $notes {
    puts "NOTE $note"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "check-floorplan: outline, macros, keep-outs, pins, scan and layers as planned"
