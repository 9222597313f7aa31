# clock power split of a sign-off run
# Sums sign-off's power/instances.tsv (the workload's activity at TT) over
# the clock cells of the database in POWER_DB, by class: leaf buffers (they
# drive registers), trunk buffers (they drive buffers, clock gates or
# macros), dummy loads, clock gates and pclk delay buffers. Each driver's
# switching power is that of its output net, wire and pins. Run with
# openroad -exit; POWER_REPORT names the output.
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set classes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set class ""
    if {[string match clkload* $name]} {
        set class dummy
    } elseif {[string match ICG* $master]} {
        set class gate
    } elseif {[string match pclk_delay* $name]} {
        set class pclk_delay
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"
                || [[$input getNet] getSigType] ne "CLOCK"} continue
        if {[$output getNet] eq "NULL"} {
            set class dummy
        } else {
            set class trunk
            foreach pin [[$output getNet] getITerms] {
                set load [[$pin getInst] getMaster]
                if {![$pin isOutputSignal] && [$load isSequential] && ![string match ICG* [$load getName]]} {
                    set class leaf
                }
            }
        }
    }
    if {$class ne ""} {
        dict set classes [string map {\\ {}} $name] $class
    }
}
set sums {}
set counts {}
set channel [open $::env(POWER_INSTANCES)]
gets $channel header
set missing 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set key [string map {\\ {}} $name]
    if {![dict exists $classes $key]} continue
    set class [dict get $classes $key]
    dict incr counts $class
    set old [expr {[dict exists $sums $class] ? [dict get $sums $class] : {0.0 0.0 0.0 0.0}}]
    dict set sums $class [lmap a $old b [list $internal $switching $leakage $total] {expr {$a + $b}}]
}
close $channel
set out [open $::env(POWER_REPORT) w]
set all {0.0 0.0 0.0 0.0}
dict for {class values} $sums {
    puts $out [format "%-11s %5d cells  internal %.2f  switching %.2f  leakage %.3f  total %.2f mW" \
        $class [dict get $counts $class] {*}[lmap value $values {expr {$value * 1e3}}]]
    set all [lmap a $all b $values {expr {$a + $b}}]
}
puts $out [format "%-11s %5d cells  internal %.2f  switching %.2f  leakage %.3f  total %.2f mW" \
    all [tcl::mathop::+ {*}[dict values $counts]] {*}[lmap value $all {expr {$value * 1e3}}]]
puts $out "classified clock cells not in the instance file: [expr {[dict size $classes] - [tcl::mathop::+ {*}[dict values $counts]]}]"
close $out
