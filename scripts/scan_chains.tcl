set failures {}
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir

proc has_chains {block} {
    set bterm [$block findBTerm "scan_in\[0\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    return [expr {[llength [[$bterm getNet] getITerms]] > 0}]
}

# database
# Without SCAN_DB the latest stage of the flow whose chains are stitched is
# taken. Stage files sort by name, 6_final after 5_* after 4_* and so on.
if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
    set chosen $::env(SCAN_DB)
    if {![file exists $chosen]} {
        puts "FAIL check-scan: $chosen does not exist"
        exit 1
    }
} else {
    set chosen ""
    foreach candidate [lsort -decreasing [glob -nocomplain $::env(SCAN_RESULTS)/\[0-9\]_*.odb]] {
        set probe [odb::dbDatabase_create]
        odb::read_db $probe $candidate
        set stitched [has_chains [[$probe getChip] getBlock]]
        odb::dbDatabase_destroy $probe
        if {$stitched} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        puts "FAIL check-scan: no database in $::env(SCAN_RESULTS) has stitched chains"
        exit 1
    }
}
puts "database: $chosen"
read_db $chosen
set block [ord::get_db_block]
if {![has_chains $block]} {
    puts "FAIL check-scan: scan_in\[0\] of $chosen drives nothing"
    exit 1
}

proc passes_through {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc inverts {master} {
    return [regexp {^(INV|CKINV)} $master]
}

# scan path from a net
# The path is followed through buffers and inverters, which may also feed
# functional logic after repair, and through the AND that holds scan_out at
# 0 in functional mode, whose other input is the scan enable. It returns each SI pin or scan_out port
# reached, with the number of inverters on the way.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {([passes_through $master] || [string match AND2* $master]) && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [inverts $master]}]]
                }
            }
        }
    }
    return $found
}

# clock of a flop
# The clock pin is traced back through buffers, inverters and clock gates
# to a port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[passes_through $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return "$master"
        }
    }
    return "undriven"
}

# chains
set planned_clocks [concat [lrepeat 16 rclk] pclk sclk]
set on_chain {}
set chain_file [open $out_dir/chains.txt w]
puts [format "%-6s %-6s %7s %11s  %s" chain clock length inversions "first and last flop"]
for {set chain 0} {$chain < 18} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend failures "chain $chain: scan_in\[$chain\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set inversions 0
    set flops {}
    set clocks {}
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names {}
            foreach load $loads {
                lassign $load kind object
                lappend names [expr {$kind eq "port" ? $object : [$object getName]}]
            }
            set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
            if {[llength $loads] == 0} {
                lappend failures "chain $chain: the scan path ends after $from"
            } else {
                lappend failures "chain $chain: $from feeds [llength $loads] scan inputs ([join [lrange $names 0 3] {, }])"
            }
            break
        }
        lassign [lindex $loads 0] kind object through
        incr inversions $through
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            lappend failures "chain $chain: [$object getName] is reached a second time"
            break
        }
        dict set on_chain [$object getName] $chain
        lappend flops $object
        dict incr clocks [clock_port $object]
        set output [$object findITerm QN]
        incr inversions
        set net [$output getNet]
        if {$net eq "NULL"} {
            lappend failures "chain $chain: QN of [$object getName] is open"
            break
        }
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain: scan_in\[$chain\] reaches $end"
        continue
    }
    set length [llength $flops]
    if {$length == 0} {
        lappend failures "chain $chain: scan_in\[$chain\] drives scan_out\[$chain\] with no flop between"
        continue
    }
    set planned [lindex $planned_clocks $chain]
    if {[dict size $clocks] != 1} {
        lappend failures "chain $chain: flops on several clocks ([join [dict keys $clocks] {, }])"
    } elseif {[dict keys $clocks] ne $planned} {
        lappend failures "chain $chain: flops on [dict keys $clocks], planned on $planned"
    }
    set clock [join [dict keys $clocks] +]
    puts [format "%-6d %-6s %7d %11d  %s ... %s" $chain $clock $length $inversions \
        [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
    puts $chain_file "$chain $clock $length $inversions"
}
close $chain_file

# flops left off the chains
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr loose
        if {$loose <= 3} {
            lappend failures "scan: [$inst getName] is on no chain"
        }
    }
}
if {$loose > 3} {
    lappend failures "scan: $loose scan flops in all are on no chain"
}
puts "scan flops on chains: [dict size $on_chain]"

# netlist for the shift simulation
write_verilog $out_dir/houndfish_scan.v

foreach failure $failures {
    puts "FAIL check-scan $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "traced: 18 chains"
