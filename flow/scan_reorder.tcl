set block [ord::get_db_block]

# driver of a scan input
# Returns the flop or scan_in port behind a net, through any buffers that
# placement repair put on the net, and collects those buffers.
proc scan_source {net buffers_name} {
    upvar $buffers_name buffers
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $driver
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

proc clock_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] getName]
        }
    }
    return [$net getName]
}

# chains as stitched
set buffers {}
set next {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict set next [scan_source [[$inst findITerm SI] getNet] buffers] $inst
}

# reorder by clock leaf
# Neighbours on a chain that hang on different leaf buffers see the skew
# between them, so most of their SI paths needed a hold buffer. Each chain
# keeps its flops and its start, and the flops of one leaf are put next to
# each other, the leaves in the order in which the chain first meets them.
set chains {}
set count 0
for {set chain 0} {$chain < 18} {incr chain} {
    set flops {}
    set source [$block findBTerm "scan_in\[$chain\]"]
    while {[dict exists $next $source]} {
        set source [dict get $next $source]
        lappend flops $source
    }
    set groups {}
    foreach flop $flops {
        dict lappend groups [clock_leaf $flop] $flop
    }
    set order [concat {*}[dict values $groups]]
    if {[string match *_reset.rst_stage* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    dict set chains $chain $order
    incr count [llength $order]
}
if {$count != [dict size $next]} {
    utl::error FLW 935 "scan_reorder.tcl: the chains hold $count of [dict size $next] scan flops"
}

# The port cells stay in place. The first flop takes the net that fed the
# old first flop, and the AND in front of scan_out takes the new last flop.
set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
puts $report [format "%-6s %6s %7s %7s" chain flops leaves changes]
dict for {chain order} $chains {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set end $scan_out
    set net [$scan_out getNet]
    while {1} {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 1 || $driver eq "NULL" || ![regexp {^(BUF|AND2)} [[$driver getMaster] getName]]} break
        set end [$driver findITerm A]
        set net [$end getNet]
    }

    set previous [[[lindex $order 0] findITerm SI] getNet]
    foreach flop $order {
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $end disconnect
    $end connect $previous

    set leaves {}
    set changes 0
    set last ""
    foreach flop $order {
        set leaf [clock_leaf $flop]
        dict set leaves $leaf 1
        if {$last ne "" && $leaf ne $last} {
            incr changes
        }
        set last $leaf
    }
    puts $report [format "%-6d %6d %7d %7d" $chain [llength $order] [dict size $leaves] $changes]
}
close $report

# buffers left without loads
# Buffers were collected from the SI pin backwards, so each one is checked
# before the buffer that drives it.
set removed 0
set seen {}
foreach buffer $buffers {
    if {[dict exists $seen $buffer]} continue
    dict set seen $buffer 1
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
}
utl::info FLW 934 "Scan chains reordered by clock leaf, $removed unused buffers removed, see 4_scan_chains.txt."
