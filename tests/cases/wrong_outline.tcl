# the die of the first layout of dfaccc2, sized from its netlist
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
[ord::get_db_block] setDieArea [odb::new_Rect 0 0 [expr {int(round(197.679 * $dbu))}] [expr {int(round(168.627 * $dbu))}]]
