# ORFS sources this file inside a procedure, so the procedures below share
# these through the global namespace.
global block tech dbu die track_grids
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# The SRAM rows are one macro tall, and the stream lanes beside them take the
# same span of the west edge.
set register_file [[ord::get_db] findMaster fakeregfile_128x64]
set row_height [expr {double([$register_file getHeight]) / $dbu}]

proc bits {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc interleave {first second} {
    set names {}
    foreach a $first b $second {
        lappend names $a $b
    }
    return $names
}

# One mesh port in edge order: the data lanes with their valid, last and
# credit bits, then the request and response channels and link-up.
proc mesh_port {port} {
    set names {}
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend names {*}[interleave [bits ${port}_data_out [expr {64 * $lane}] 64] \
                                     [bits ${port}_data_in [expr {64 * $lane}] 64]]
        foreach signal {valid last credit} {
            lappend names "${port}_${signal}_out\[$lane\]" "${port}_${signal}_in\[$lane\]"
        }
    }
    lappend names {*}[interleave [bits ${port}_req_out 0 14] [bits ${port}_req_in 0 14]]
    lappend names {*}[interleave [bits ${port}_rsp_out 0 3] [bits ${port}_rsp_in 0 3]]
    foreach signal {req_valid req_credit rsp_valid rsp_credit link_up} {
        lappend names ${port}_${signal}_out ${port}_${signal}_in
    }
    return $names
}

proc stream_lane {lane} {
    set names [interleave [bits ls_in_tdata [expr {64 * $lane}] 64] [bits ls_out_tdata [expr {64 * $lane}] 64]]
    lappend names {*}[interleave [bits ls_in_tdest [expr {6 * $lane}] 6] [bits ls_out_tid [expr {6 * $lane}] 6]]
    foreach signal {ls_in_tvalid ls_in_tready ls_in_tlast ls_out_tvalid ls_out_tready ls_out_tlast ls_out_tuser} {
        lappend names "$signal\[$lane\]"
    }
    return $names
}

# The partner of a mesh pin is the pin of the opposite port that abuts it in
# the next tile, so an output faces the matching input.
proc partner {name from to} {
    if {![regsub "^${from}_" $name "${to}_" name]} {
        error "pins.tcl: $name is not on port $from"
    }
    if {[regsub {_out(\[|$)} $name {_in\1} swapped]} {
        return $swapped
    }
    regsub {_in(\[|$)} $name {_out\1} swapped
    return $swapped
}

proc snap {layer coordinate} {
    global block tech dbu track_grids
    if {![info exists track_grids($layer)]} {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
        } else {
            set tracks [$grid getGridX]
        }
        set track_grids($layer) [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    }
    lassign $track_grids($layer) origin step
    set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    return [expr {double($origin + $index * $step) / $dbu}]
}

# Spreads names evenly from one coordinate to another along an edge, the
# layers taking turns, and returns each name with its layer and coordinate.
proc spread {names layers from to} {
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    set placed {}
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set coordinate [snap $layer [expr {$from + ($index + 0.5) * $pitch}]]
        lappend placed [list $name $layer $coordinate]
        incr index
    }
    return $placed
}

proc place_on_edge {edge placed} {
    global die dbu tech
    set left [expr {double([$die xMin]) / $dbu}]
    set right [expr {double([$die xMax]) / $dbu}]
    set bottom [expr {double([$die yMin]) / $dbu}]
    set top [expr {double([$die yMax]) / $dbu}]
    foreach pin $placed {
        lassign $pin name layer coordinate
        set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
        switch $edge {
            west  { set location [list $left $coordinate]; set size [list 0.4 $width] }
            east  { set location [list $right $coordinate]; set size [list 0.4 $width] }
            south { set location [list $coordinate $bottom]; set size [list $width 0.4] }
            north { set location [list $coordinate $top]; set size [list $width 0.4] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
    }
}

proc mirror {placed from to} {
    set mirrored {}
    foreach pin $placed {
        lassign $pin name layer coordinate
        if {[string match "${from}_*" $name]} {
            lappend mirrored [list [partner $name $from $to] $layer $coordinate]
        }
    }
    return $mirrored
}

# west edge, north to south
set top [expr {$core_y + $core_height}]
set bottom $core_y
set north_lanes [concat [stream_lane 0] [stream_lane 1]]
set south_lanes [concat [stream_lane 2] [stream_lane 3]]
set middle [mesh_port w]
lappend middle rclk pclk sclk rrst_n prst_n srst_n scan_en test_mode
lappend middle {*}[interleave [bits scan_in 0 18] [bits scan_out 0 18]]
lappend middle {*}[bits axil_awaddr 0 12] axil_awvalid axil_awready
lappend middle {*}[bits axil_wdata 0 32] {*}[bits axil_wstrb 0 4] axil_wvalid axil_wready
lappend middle {*}[bits axil_bresp 0 2] axil_bvalid axil_bready
lappend middle {*}[bits axil_araddr 0 12] axil_arvalid axil_arready
lappend middle {*}[bits axil_rdata 0 32] {*}[bits axil_rresp 0 2] axil_rvalid axil_rready

set west [spread $north_lanes {M4 M6} $top [expr {$top - $row_height}]]
lappend west {*}[spread $middle {M4 M6} [expr {$top - $row_height}] [expr {$bottom + $row_height}]]
lappend west {*}[spread $south_lanes {M4 M6} [expr {$bottom + $row_height}] $bottom]
place_on_edge west $west

# east edge, mirrored on the west mesh port
place_on_edge east [mirror $west w e]

# north edge, west to east
# The sample bus crosses over the east end of the SRAM rows, and the north
# mesh port takes the edge east of them.
set sample_from [expr {$core_x + 66.0}]
set sample_to [expr {$core_x + 96.0}]
set mesh_from [expr {$core_x + 100.0}]
set mesh_to [expr {$core_x + $core_width}]
set north [spread [bits sb_data_in 0 260] {M5 M7} $sample_from $sample_to]
lappend north {*}[spread [mesh_port n] {M5 M7} $mesh_from $mesh_to]
place_on_edge north $north

# south edge, mirrored on the north edge
place_on_edge south [mirror $north n s]
place_on_edge south [mirror $north sb sb]

# The place stage runs its own pin placer, which leaves firm pins alone.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
