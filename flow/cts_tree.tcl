set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set micron [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. scripts clock_tree_summary.tcl]

# leaf merge
# Inside a gated branch the tree builder halves the 64 registers of a gate
# down to at most 15 sinks a region, which gives eight leaf buffers of eight
# registers each (BUFx12, which drives far more), so a gated branch holds
# nine buffers. Two leaves on one parent net are merged where they hold at
# most CTS_LEAF_SINKS sinks together and these span at most CTS_LEAF_SPAN um
# along either side: the second leaf's registers move to the first leaf's
# net and the second buffer goes. The leaves are then moved to their sinks
# below. Fewer leaf buffers draw less clock power; the leaf delay grows a
# little and the gated branch balance below takes it up.
set leaf_sinks [expr {[info exists ::env(CTS_LEAF_SINKS)] ? $::env(CTS_LEAF_SINKS) : 16}]
set leaf_merge_span [expr {([info exists ::env(CTS_LEAF_SPAN)] ? $::env(CTS_LEAF_SPAN) : 20) * $micron}]

# the register clock pins of a leaf net, or {} if the net drives anything else
proc leaf_sinks_of {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set master [[$pin getInst] getMaster]
        if {[[$pin getMTerm] getName] ne "CLK" || ![$master isSequential] || [string match ICG* [$master getName]]} {
            return {}
        }
        lappend sinks $pin
    }
    return $sinks
}

set parents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set sinks [leaf_sinks_of $net]
    if {![llength $sinks]} continue
    set driver NULL
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} continue
    # only leaves below a clock gate: the free registers' tree is balanced
    # leaf by leaf by the tree builder, and merged leaves there spread it
    set gated 0
    foreach link [::clock_tree_summary::chain_of [lindex $sinks 0]] {
        if {[string match ICG* [[[lindex $link 0] getMaster] getName]]} {
            set gated 1
            break
        }
    }
    if {!$gated} continue
    dict lappend parents [$parent getName] [list [$net getName] [$driver getName]]
}
set merged_leaves 0
dict for {parent leaves} $parents {
    # leaves as {net buffer sinks box}, the largest first
    set entries {}
    foreach leaf $leaves {
        lassign $leaf net_name buffer_name
        set sinks [leaf_sinks_of [$block findNet $net_name]]
        set xs [lmap pin $sinks {lindex [[$pin getInst] getLocation] 0}]
        set ys [lmap pin $sinks {lindex [[$pin getInst] getLocation] 1}]
        lappend entries [list $net_name $buffer_name [llength $sinks] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    set entries [lsort -integer -decreasing -index 2 $entries]
    set done {}
    for {set i 0} {$i < [llength $entries]} {incr i} {
        lassign [lindex $entries $i] net_a buffer_a count_a x0 y0 x1 y1
        if {[dict exists $done $net_a]} continue
        # the nearest partner that keeps the merged leaf within bounds
        set best {}
        for {set j [expr {$i + 1}]} {$j < [llength $entries]} {incr j} {
            lassign [lindex $entries $j] net_b buffer_b count_b u0 v0 u1 v1
            if {[dict exists $done $net_b] || $count_a + $count_b > $leaf_sinks} continue
            set dx [expr {max($x1, $u1) - min($x0, $u0)}]
            set dy [expr {max($y1, $v1) - min($y0, $v0)}]
            if {max($dx, $dy) > $leaf_merge_span} continue
            if {![llength $best] || $dx + $dy < [lindex $best 0]} {
                set best [list [expr {$dx + $dy}] $j]
            }
        }
        if {![llength $best]} continue
        lassign [lindex $entries [lindex $best 1]] net_b buffer_b count_b u0 v0 u1 v1
        set target [$block findNet $net_a]
        set source [$block findNet $net_b]
        foreach pin [leaf_sinks_of $source] {
            $pin disconnect
            $pin connect $target
        }
        odb::dbInst_destroy [$block findInst $buffer_b]
        odb::dbNet_destroy $source
        dict set done $net_a 1
        dict set done $net_b 1
        incr merged_leaves
    }
}
utl::info FLW 937 "Clock leaves merged in pairs on one parent net: $merged_leaves."

# trunk flavour
# The tree is built of BUFx12 LVT. Buffers that drive only other clock
# buffers, clock gates or macros (the trunk, the roots of the gated branches
# and the tree builder's delay buffers, about a sixth of the tree) take the
# SLVT flavour of their size, which is faster by about 5 ps a level at SS;
# the leaf buffers, which are most of the clock power, stay LVT.
set trunk_flavour [expr {[info exists ::env(CTS_TRUNK_FLAVOUR)] ? $::env(CTS_TRUNK_FLAVOUR) : "SL"}]
set trunk_swaps 0
set leaf_swaps 0
# With CTS_TRUNK_SCOPE = free, only buffers whose whole subtree is free
# registers take the trunk flavour; buffers above or below a clock gate keep
# theirs, so that the gated branches are the late ones and the branch
# balance below speeds them up rather than delaying them.
set trunk_scope [expr {[info exists ::env(CTS_TRUNK_SCOPE)] ? $::env(CTS_TRUNK_SCOPE) : "all"}]
set gate_trees {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    dict set gate_trees [$inst getName] 1
    foreach link [::clock_tree_summary::chain_of [$inst findITerm CLK]] {
        dict set gate_trees [[lindex $link 0] getName] 1
    }
}
set leaf_master [expr {[info exists ::env(CTS_LEAF_BUF)] ? $::env(CTS_LEAF_BUF) : ""}]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK" || [$input getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach pin [$output getITerms] {
        if {[$pin isOutputSignal]} continue
        set load [[$pin getInst] getMaster]
        if {[$load isSequential] && ![string match ICG* [$load getName]]} {
            set trunk 0
            break
        }
    }
    if {[llength [$output getITerms]] < 2} continue
    if {$trunk && $trunk_scope eq "free"} {
        set input_pin [$inst findITerm A]
        if {[dict exists $gate_trees [$inst getName]]} {
            set trunk 2
        } else {
            foreach link [::clock_tree_summary::chain_of $input_pin] {
                if {[string match ICG* [[[lindex $link 0] getMaster] getName]]} {
                    set trunk 2
                    break
                }
            }
        }
    }
    if {$trunk == 1 && $flavour ne $trunk_flavour} {
        $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$trunk_flavour]
        incr trunk_swaps
    } elseif {!$trunk && $leaf_master ne "" && $master_name ne $leaf_master} {
        $inst swapMaster [$db findMaster $leaf_master]
        incr leaf_swaps
    }
}
utl::info FLW 938 "Clock trunk buffers to the $trunk_flavour flavour: $trunk_swaps; leaf buffers to $leaf_master: $leaf_swaps."

# clock leaves
# The tree builder clusters the sinks of a gated branch by buffer load only
# and leaves the leaf buffers at the taps of the branch's own H-tree. On
# ejection lane 3 one leaf buffer stood 35 um east of its 13 flops, which
# gave 105 ps of clock slew at TT against 60. Every leaf buffer is therefore
# moved to the centre of its sinks, and a leaf whose sinks span more than
# 25 um is split along its longer side into bands of at most 25 um, each
# driven by its own copy of the leaf buffer from the same parent net.
set leaf_span [expr {25 * $micron}]
set leaf_offset [expr {10 * $micron}]
set moved_leaves 0
set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver NULL
    set sinks {}
    set leaf 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } elseif {[[$pin getMTerm] getName] eq "CLK" && [[[$pin getInst] getMaster] isSequential]} {
            lappend sinks $pin
        } else {
            set leaf 0
        }
    }
    if {!$leaf || ![llength $sinks] || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set xs [lmap pin $sinks {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $sinks {lindex [[$pin getInst] getLocation] 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {max($dx, $dy)}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set low [tcl::mathfunc::min {*}[expr {$axis ? $ys : $xs}]]
    set bands [expr {max(1, int(ceil($span / double($leaf_span))))}]
    set width [expr {$span / double($bands) + 1}]
    set groups [dict create]
    foreach pin $sinks {
        set coordinate [lindex [[$pin getInst] getLocation] $axis]
        dict lappend groups [expr {int(($coordinate - $low) / $width)}] $pin
    }

    set parent [[$driver findITerm A] getNet]
    set first 1
    foreach band [lsort -integer [dict keys $groups]] {
        set pins [dict get $groups $band]
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        if {$first} {
            set buffer $driver
            set first 0
            lassign [$driver getLocation] driver_x driver_y
            if {$bands == 1 && abs($driver_x - $x) + abs($driver_y - $y) <= $leaf_offset} break
            incr moved_leaves
        } else {
            set buffer [odb::dbInst_create $block [$driver getMaster] "clock_leaf_split_$split_buffers"]
            set band_net [odb::dbNet_create $block "clock_leaf_split_net_$split_buffers"]
            $band_net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $band_net
            foreach pin $pins {
                $pin disconnect
                $pin connect $band_net
            }
            incr split_buffers
        }
        $buffer setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
        $buffer setPlacementStatus PLACED
    }
    if {$bands > 1} {
        incr split_leaves
    }
}
utl::info FLW 935 "Clock leaf buffers moved to their sinks: $moved_leaves. Leaves over 25 um split: $split_leaves, with $split_buffers added buffers."

# register file clocks onto the register tree
# Hung straight on the nearest leaf net, a macro's clock pins sat 30 to 40 um
# from the leaf buffer and were clocked 130 ps after the registers at FF.
# Each macro gets a buffer of its own instead, beside its clock pins and
# driven from the same net as the nearest leaf buffer.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$leaf getName]]} continue
    set net $leaf
    set driver NULL
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "rclk"} {
        set buffer [lindex [lmap pin [$leaf getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
        lassign [$buffer getLocation] x y
        dict set leaves [$leaf getName] [list $x $y $buffer]
    }
}

set macro_clocks {}
foreach entry $::register_file_clocks {
    lassign $entry macro pin
    dict lappend macro_clocks [$macro getName] $pin
}
dict for {name pins} $macro_clocks {
    set macro [$block findInst $name]
    set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    dict for {leaf_name leaf} $leaves {
        lassign $leaf x y buffer
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $buffer]
        }
    }
    set leaf_buffer [lindex $best 1]

    # BUFx12 of the trunk's flavour, since a macro's two clock pins load it
    # more than a leaf's registers (copies of a BUFx6f leaf came 33 to 64 ps
    # after the rclk mean at SS)
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_$trunk_flavour] "${name}_clock_buffer"]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }

    # The buffer is centred in the 2 um of rows in the pin channel, 3 um
    # out from the macro's pin edge.
    set box [$macro getBBox]
    set half_width [expr {[[$buffer getMaster] getWidth] / 2}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 3 * $micron - $half_width}]
    } else {
        set x [expr {[$box xMax] + 3 * $micron - $half_width}]
    }
    $buffer setLocation [expr {$x / $site_width * $site_width}] $pin_y
    $buffer setPlacementStatus PLACED
}
utl::info FLW 932 "Register file clock pins hung on the register tree: [llength $::register_file_clocks], on [dict size $macro_clocks] buffers."

# clock arrivals
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# gated branch balance
# The tree builder hangs the clock gates on a tree of their own, which it
# balances against the free registers' tree with delay buffers and with the
# insertion delay below each gate. Gates then reach their registers over
# five to seven buffers above the gate, and whole gated branches arrive up to
# 40 ps before or 45 ps after the free registers (placement parasitics, SS).
# Each branch is moved towards the mean arrival of the free registers: a
# late gate is hung one buffer higher, on the input net of the buffer that
# drives it (a buffer left without loads is removed); an early gate gets a
# delay buffer in front of its clock pin. A move stays only if it brings the
# branch nearer the free mean, and rounds repeat while branches lie more than
# CTS_BRANCH_TOLERANCE ps from it. Arrivals are the flow's own, midway
# between early and late, at the slow corner.
source [file join [file dirname [info script]] .. scripts clock_tree_summary.tcl]
set branch_tolerance [expr {[info exists ::env(CTS_BRANCH_TOLERANCE)] ? $::env(CTS_BRANCH_TOLERANCE) : 8.0}]
set branch_delay_master [[ord::get_db] findMaster \
    [expr {[info exists ::env(CTS_BRANCH_DELAY_BUF)] ? $::env(CTS_BRANCH_DELAY_BUF) : "BUFx4f_ASAP7_75t_SL"}]]

# the first clock gate above a clock pin, or NULL
proc gate_above {iterm} {
    foreach link [::clock_tree_summary::chain_of $iterm] {
        if {[string match ICG* [[[lindex $link 0] getMaster] getName]]} {
            return [lindex $link 0]
        }
    }
    return NULL
}

# {gate_name mean ...} of rclk at the slow corner, with free for the free
# registers
proc branch_means {} {
    lassign [::clock_arrival::measure rclk] name pins means
    set sums {}
    set counts {}
    dict for {pin corners} $pins {
        set gate [gate_above [sta::sta_to_db_pin $pin]]
        set key [expr {$gate eq "NULL" ? "free" : [$gate getName]}]
        dict incr counts $key
        set time [sta::time_sta_ui [dict get $corners slow]]
        dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $time}]
    }
    return [dict map {key sum} $sums {expr {$sum / [dict get $counts $key]}}]
}

set ::branch_undo {}
set branch_moves_up 0
set branch_delays 0
set branch_delay_index 0
set branch_tried {}
for {set round 0} {$round < 6} {incr round} {
    set means [branch_means]
    set target [dict get $means free]
    set moves 0
    dict for {gate_name mean} $means {
        if {$gate_name eq "free"} continue
        set offset [expr {$mean - $target}]
        if {abs($offset) <= $branch_tolerance || [dict exists $branch_tried $gate_name]} continue
        set gate [$block findInst $gate_name]
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set driver [::clock_tree_summary::driver_of $net]
        if {$offset > 0} {
            # late: hang the gate on the driving buffer's input net
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                dict set branch_tried $gate_name 1
                continue
            }
            set buffer [$driver getInst]
            set upper [[$buffer findITerm A] getNet]
            if {$upper eq "NULL" || [llength [$upper getBTerms]]} {
                dict set branch_tried $gate_name 1
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $upper
            lappend ::branch_undo [list up $gate_name [$net getName] [$buffer getName]]
            incr moves
        } else {
            # early: a delay buffer in front of the clock pin
            set buffer [odb::dbInst_create $block $branch_delay_master "clock_branch_delay_$branch_delay_index"]
            set delay_net [odb::dbNet_create $block "clock_branch_delay_net_$branch_delay_index"]
            incr branch_delay_index
            $delay_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delay_net
            $clock_pin disconnect
            $clock_pin connect $delay_net
            lassign [$gate getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend ::branch_undo [list delay $gate_name [$net getName] [$buffer getName]]
            incr moves
        }
    }
    if {!$moves} break
    estimate_parasitics -placement
    # keep a move only where the branch came nearer the free mean; buffers
    # left without loads go once every move of the round is settled
    set after [branch_means]
    set new_target [dict get $after free]
    set emptied {}
    foreach move $::branch_undo {
        lassign $move kind gate_name net_name buffer_name
        set before_offset [expr {abs([dict get $means $gate_name] - $target)}]
        set after_offset [expr {abs([dict get $after $gate_name] - $new_target)}]
        if {$after_offset < $before_offset} {
            if {$kind eq "up"} {
                incr branch_moves_up
                dict set emptied $buffer_name 1
            } else {
                incr branch_delays
            }
            continue
        }
        dict set branch_tried $gate_name 1
        set gate [$block findInst $gate_name]
        set clock_pin [$gate findITerm CLK]
        if {$kind eq "delay"} {
            set buffer [$block findInst $buffer_name]
            set delay_net [[$buffer findITerm Y] getNet]
            $clock_pin disconnect
            $clock_pin connect [$block findNet $net_name]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delay_net
        } else {
            $clock_pin disconnect
            $clock_pin connect [$block findNet $net_name]
        }
    }
    foreach buffer_name [dict keys $emptied] {
        set buffer [$block findInst $buffer_name]
        set output_net [[$buffer findITerm Y] getNet]
        if {[llength [$output_net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
        }
    }
    set ::branch_undo {}
    estimate_parasitics -placement
}
set means [branch_means]
set offsets [lmap {gate_name mean} $means {expr {$gate_name eq "free" ? [continue] : $mean - [dict get $means free]}}]
utl::info FLW 936 [format "Gated branches: %d hung one buffer higher, %d delay buffers; branch means from the free mean %+.1f to %+.1f ps at SS." \
    $branch_moves_up $branch_delays [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# leaf trim
# What is left of the spread lies between single leaves, free ones above
# all: the tree builder balances the free registers' tree to about 35 ps, and
# the leaf moves above add to it. A leaf whose registers arrive more than
# CTS_LEAF_TOLERANCE ps after the mean of all registers takes the faster
# flavour of its buffer, one more than that before the mean the slower one
# (BUFx12 at SS: about 5 ps from LVT to SLVT, 8 ps from LVT to RVT). A swap
# stays where it brings the leaf nearer the mean.
set leaf_tolerance [expr {[info exists ::env(CTS_LEAF_TOLERANCE)] ? $::env(CTS_LEAF_TOLERANCE) : 10.0}]
proc leaf_means {} {
    lassign [::clock_arrival::measure rclk] name pins means
    set sums {}
    set counts {}
    set all 0.0
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [dict get $corners slow]]
        set all [expr {$all + $time}]
        set driver [::clock_tree_summary::driver_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq "NULL"} continue
        set key [[$driver getInst] getName]
        dict incr counts $key
        dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $time}]
    }
    return [list [expr {$all / max(1, [dict size $pins])}] [dict map {key sum} $sums {expr {$sum / [dict get $counts $key]}}]]
}
set leaf_faster 0
set leaf_slower 0
for {set round 0} {$round < 2} {incr round} {
    lassign [leaf_means] mean leaves
    set swaps {}
    dict for {buffer_name leaf_mean} $leaves {
        set offset [expr {$leaf_mean - $mean}]
        if {abs($offset) <= $leaf_tolerance} continue
        set buffer [$block findInst $buffer_name]
        if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] -> size flavour]} continue
        set target [dict get [expr {$offset > 0 ? {R L L SL SL {}} : {SL L L R R {}}}] $flavour]
        if {$target eq ""} continue
        $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_$target]
        lappend swaps [list $buffer_name $flavour $offset]
    }
    if {![llength $swaps]} break
    estimate_parasitics -placement
    lassign [leaf_means] new_mean new_leaves
    foreach swap $swaps {
        lassign $swap buffer_name flavour offset
        set buffer [$block findInst $buffer_name]
        if {abs([dict get $new_leaves $buffer_name] - $new_mean) < abs($offset)} {
            if {$offset > 0} { incr leaf_faster } else { incr leaf_slower }
            continue
        }
        regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_} [[$buffer getMaster] getName] -> size
        $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_$flavour]
    }
    estimate_parasitics -placement
}
utl::info FLW 939 "Clock leaves more than $leaf_tolerance ps from the mean: $leaf_faster to a faster flavour, $leaf_slower to a slower one."

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# pclk root delay
# pclk is rclk divided by two outside the block, with rising edges aligned
# at the pins. Its tree is small, so buffers go in at its root until its
# mean arrival meets that of rclk, which keeps the crossing paths free of
# skew.
set ::pclk_delays 0
proc add_pclk_delay {count} {
    set block [ord::get_db_block]
    set port [$block findBTerm pclk]
    set root [$port getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {[[$block getCoreArea] xMin] + 2 * [$block getDbUnitsPerMicron]}]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $master "pclk_delay_buffer_$::pclk_delays"]
        set net [odb::dbNet_create $block "pclk_delay_$::pclk_delays"]
        $net setSigType CLOCK
        foreach pin [$root getITerms] {
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        incr ::pclk_delays
    }
    estimate_parasitics -placement
}

# Each measurement times the whole design, so buffers go in by rounds. The
# first round is one buffer, which gives the delay of a buffer, and each
# later round is rounded down, so that pclk does not overtake rclk.
set rclk_arrival [mean_clock_arrival rclk slow]
set pclk_arrival [mean_clock_arrival pclk slow]
set count [expr {$rclk_arrival - $pclk_arrival > 10 ? 1 : 0}]
for {set round 0} {$round < 4 && $count > 0} {incr round} {
    add_pclk_delay $count
    set previous $pclk_arrival
    set pclk_arrival [mean_clock_arrival pclk slow]
    set step_delay [expr {max(5.0, ($pclk_arrival - $previous) / $count)}]
    set count [expr {int(($rclk_arrival - $pclk_arrival) / $step_delay)}]
}
utl::info FLW 933 [format "pclk root delay: %d buffers, pclk %.1f ps after rclk at the slow corner." \
    $::pclk_delays [expr {$pclk_arrival - $rclk_arrival}]]

