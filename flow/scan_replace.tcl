set db [ord::get_db]
set block [ord::get_db_block]

# Synthesis buffers are removed before the core is sized, so that the
# starting utilization counts the netlist that placement starts from.
# Placement buffers it afresh against real wire loads.
remove_buffers

# scan enable net
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# swap every flop for its scan twin
# SDFH and SDFL have the pins of DFFHQN and DFFLQN plus SE and SI, so the
# flop is rebuilt under its own name with CLK, D and QN on their nets. SI is
# connected after global placement, in scan_stitch.tcl, by location.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(SL|L|R)$} $master -> edge size flavor]} {
        lappend flops [list $inst "SDF${edge}x${size}_ASAP7_75t_$flavor"]
    } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
        utl::error FLW 901 "[$inst getName] ($master) has no scan twin"
    }
}

foreach flop $flops {
    lassign $flop inst twin_name
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 902 "Scan replacement: $swapped flops swapped to scan flops."
