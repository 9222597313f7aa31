# static drop of one supply net, for comparing power grids before routing
# The instance powers come from a sign-off power report (instances.tsv), each
# register file gets the configuration's macro addend on top, and the net is
# fed only at the bump points of the sign-off configuration. DROP_SCALE
# multiplies layer resistances, for example "M8 0.01 M9 0.01", to show how
# much of the drop a layer carries. Only sign-off's figure counts.
read_db $::env(DROP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# resistance per square and per cut, as the extraction rules give them
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
set scale [expr {[info exists ::env(DROP_SCALE)] ? $::env(DROP_SCALE) : {}}]
dict for {layer value} $ohms {
    if {[dict exists $scale $layer]} {
        set value [expr {$value * [dict get $scale $layer]}]
    }
    [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power
set watts [dict create]
set report [open $::env(DROP_POWER)]
gets $report
while {[gets $report line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    dict set watts $name $total
}
close $report
set macro_watts [expr {$::env(DROP_MACRO_MW) / 1000.0}]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} continue
    set power [dict get $watts $name]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set power [expr {$power + $macro_watts}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
}

# bump points
# The net's pins become plain wires, and a pin of 1.6 um squares at the
# configuration's feed points becomes the only source.
set config [open $::env(DROP_CONFIG)]
set text [read $config]
close $config
regexp "sources\\.$::env(DROP_NET) = \\\[(.*?)\\n\\\]" $text -> list
set net [$block findNet $::env(DROP_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net bump]
}
set pin [odb::dbBPin_create $port]
set half [expr {round(0.8 * $micron)}]
set points 0
foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list] {
    set x [expr {round($x * $micron)}]
    set y [expr {round($y * $micron)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr points
}
$pin setPlacementStatus FIRM
utl::info FLW 940 "$::env(DROP_NET) fed at $points points."
analyze_power_grid -net $::env(DROP_NET) -voltage_file $::env(DROP_OUT).voltage.csv
