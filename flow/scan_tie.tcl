set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# tie the open scan inputs by location
# check_setup reports an open SI as an unconstrained endpoint but accepts a
# tied one. Until the chains are stitched, the scan flops of each 5 um tile
# of the global placement share one tie cell at their centre, which keeps
# the tie nets short. The detailed placer legalizes the tie cells.
set tile [expr {round(5.0 * $dbu)}]
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" $inst
}

set ties 0
set tied 0
dict for {key flops} $groups {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$ties"]
    set tie_net [odb::dbNet_create $block "scan_tie_net_$ties"]
    [$tie findITerm L] connect $tie_net
    set x_sum 0
    set y_sum 0
    foreach flop $flops {
        [$flop findITerm SI] connect $tie_net
        lassign [$flop getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr tied
    }
    $tie setLocation [expr {$x_sum / [llength $flops]}] [expr {$y_sum / [llength $flops]}]
    $tie setPlacementStatus PLACED
    incr ties
}

utl::info FLW 903 "Scan inputs tied: $tied through $ties tie cells."
