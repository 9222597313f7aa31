set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root clock of a register
# Follows the clock net back through clock gates and buffers to its port, so
# that a gated flop lands on the chain of the clock that feeds its gate.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                break
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# serpentine order
# The flops are cut by height into an even number of strips of about 2.5 um
# and the strips are walked west to east and back, so a chain starts and ends
# at the west edge, where the scan pins are.
proc serpentine {flops} {
    set points {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend points [list $flop $x $y]
    }
    set points [lsort -integer -index 2 $points]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {double([lindex $points end 2] - [lindex $points 0 2]) / $dbu}]
    set strips [expr {max(2, 2 * round($height / 5.0))}]
    set count [llength $points]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set row [lsort -integer -index 1 [lrange $points $first $last]]
        if {$strip % 2} {
            set row [lreverse $row]
        }
        foreach point $row {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# flops by root clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {rclk pclk sclk}} {
        utl::error FLW 921 "scan_stitch.tcl: [$inst getName] has no clock from rclk, pclk or sclk"
    }
    dict lappend domains $root $inst
}

# chains
# The rclk flops are cut by height into 16 bands of equal count. The top band
# goes to chain 0, whose pins are the northmost of the scan pins.
set rclk_flops {}
foreach flop [dict get $domains rclk] {
    lappend rclk_flops [list $flop [lindex [$flop getLocation] 1]]
}
set rclk_flops [lreverse [lsort -integer -index 1 $rclk_flops]]
set rclk_count [llength $rclk_flops]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $rclk_count / 16}]
    set last [expr {($chain + 1) * $rclk_count / 16 - 1}]
    dict set chains $chain [serpentine [lmap item [lrange $rclk_flops $first $last] {lindex $item 0}]]
}
dict set chains 16 [serpentine [dict get $domains pclk]]
dict set chains 17 [serpentine [dict get $domains sclk]]

# port cells
# A chain starts behind a buffer at its scan_in port. It ends in an AND with
# the scan enable and a buffer at its scan_out port, because the ports must be
# buffered and scan_out is 0 in functional mode.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
proc port_cell {master name input output port} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    if {[$master findMTerm B] ne "NULL"} {
        [$inst findITerm B] connect [lindex $output 1]
        set output [lindex $output 0]
    }
    [$inst findITerm Y] connect $output
    set core [$block getCoreArea]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The ANDs take the scan enable from a buffer of their own at the scan_en
# port. On the flops' SE net, the largest net of the block, the path from
# scan_en to scan_out missed the flow's timing by 266 ps.
set enable_port [$block findBTerm scan_en]
set enable [odb::dbNet_create $block "scan_out_enable"]
port_cell $buffer_master "scan_out_enable_buffer" [$enable_port getNet] $enable $enable_port

# stitch
# SDFH has only QN, so every flop inverts the chain's data. The scan_out
# ports are tied low in the RTL, and the tie cell goes before the port is
# driven through the AND and the buffer.
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report [format "%-6s %-5s %6s %10s  %s" chain clock flops wire_um "first / last"]
dict for {chain flops} $chains {
    # A chain must not end on the first stage of a reset synchronizer, whose
    # input is asynchronous to the shift path.
    if {[string match *_reset.rst_stage* [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL"} {
        foreach pin [$tie_net getITerms] {
            odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $tie_net
    }

    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $port_net
    }
    # A port buffer of the flow's own, left without loads, gives way.
    foreach pin [$port_net getITerms] {
        set inst [$pin getInst]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    port_cell $buffer_master "scan_in_buffer_$chain" $port_net $previous $scan_in
    set previous_x 0
    set previous_y [[[lindex [$scan_in getBPins] 0] getBBox] yMin]
    set wire 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        lassign [$flop getLocation] x y
        incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
            $output connect $previous
        }
    }
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    port_cell $gate_master "scan_out_gate_$chain" $previous [list $gated $enable] $scan_out
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    port_cell $buffer_master "scan_out_buffer_$chain" $gated $port_net $scan_out

    set clock [lindex {rclk pclk sclk} [expr {max(0, $chain - 15)}]]
    puts $report [format "%-6d %-5s %6d %10.0f  %s / %s" $chain $clock [llength $flops] \
        [expr {double($wire) / $dbu}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

utl::info FLW 922 "Scan chains: [dict size $chains] chains stitched, see 3_scan_chains.txt."
