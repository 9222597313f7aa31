# e_data_in[5] on the north edge, where it has no partner and breaks the
# east edge's mirror of the west port
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {double([$die xMax] - [$die xMin]) / $dbu / 2}]
set y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name {e_data_in[5]} -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
