# clock wires on M5
# The platform estimates clock nets at 51 ohm/um, where M5 has 19, so the
# tree builder would otherwise size for much longer delays.
set_wire_rc -clock -layer M5

# register file clocks
# The tree builder puts macro clock pins on a tree of their own, which
# clocks the register files well before their interface registers. The
# clock pins are taken off here and hung on the register tree afterwards.
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::register_file_clocks [list $inst $pin [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 931 "Register file clock pins taken off the tree: [llength $::register_file_clocks]."
