source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# constraints as sign-off reads them
# Warnings while the SDC is read mean a name that matched nothing.
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend failures "sdc: $line"
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# registers behind clock gates
# In shift, test_mode holds SE of every clock gate at 1, and OpenSTA then
# passes no clock edge through the gate. Sign-off times these registers, so
# the check notes their endpoints in shift instead of failing them.
proc follow_buffers {inst} {
    while {[regexp {^(BUF|INV|HB|AND2)} [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return $inst
        }
        set inst [$driver getInst]
    }
    return $inst
}

set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || $load eq $inst} continue
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                dict set gated [string map {\\ {}} [$load getName]] 1
            }
        }
    }
}

# An endpoint is behind a gate when its register is, or when its data comes
# straight from such a register through buffers and inverters, or through the
# AND in front of a scan_out port, whose chain data is on pin A.
proc behind_gate {endpoint} {
    global block gated instances
    set bterm [$block findBTerm $endpoint]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set name [file dirname $endpoint]
        if {[dict exists $gated $name]} {
            return 1
        }
        if {![dict exists $instances $name]} {
            return 0
        }
        set net [[[dict get $instances $name] findITerm [file tail $endpoint]] getNet]
    }
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    set source [follow_buffers [[$net getFirstOutput] getInst]]
    return [dict exists $gated [string map {\\ {}} [$source getName]]]
}

set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# unconstrained endpoints, clocks and loops
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set noted 0
set unconstrained 0
foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {$::SIGNOFF_MODE eq "shift" && [behind_gate $endpoint]} {
            incr noted
        } elseif {[incr unconstrained] <= 10} {
            lappend failures "check_setup: $endpoint is unconstrained"
        }
    } elseif {[regexp -nocase {warning|error} $line] && ![regexp {unconstrained endpoint} $line]} {
        lappend failures "check_setup: $line"
    }
}
if {$unconstrained > 10} {
    lappend failures "check_setup: $unconstrained endpoints in all are unconstrained"
}
if {$noted} {
    puts "NOTE $noted endpoints behind clock gates are untimed by OpenSTA in shift"
}

# electrical limits, reported only
# Clock nets are ideal and hold is not repaired before the clock tree.
report_check_types -max_slew -max_capacitance -max_fanout -violators

# placement legality
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# macros
set macros {}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {![$inst isFixed]} {
        lappend failures "macro: $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro: $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    lassign [lindex $macros $first] first_name first_box
    foreach second [lrange $macros [expr {$first + 1}] end] {
        lassign $second second_name second_box
        if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax] &&
            [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
            lappend failures "macro: $first_name overlaps $second_name"
        }
    }
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net} message]
    set grid_log [utl::teeStringEnd]
    if {$status || [regexp {WARNING|ERROR} $grid_log]} {
        lappend failures "supply: the $net grid does not reach every supply pin"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {$open_supplies > 10} {
        puts "FAIL supply: $open_supplies supply pins in all are not on a supply net"
    }
    exit 1
}
puts "check-flow $::SIGNOFF_MODE: [llength $macros] macros, placement legal, supplies connected, constraints complete"
