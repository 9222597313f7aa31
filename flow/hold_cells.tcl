# delay cells at register pins
# repair_timing -hold can leave endpoints within its margin (RSZ-0064). On
# the 1.1 base they were mesh inputs, whose capture registers are clocked
# up to about 40 ps after the ports' reference register at FF, with about
# 100 ps of setup to spare. Each such pin gets a delay cell of its own, the
# smallest of HB1xp67 to HB4xp67 (RVT) that clears the hold margin while the
# pin keeps its setup margin, or none where even the smallest breaks setup.
# The caller legalizes and routes the new cells.
proc hold_delay_cells {hold_margin setup_margin} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
            -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [get_full_name [$path_end pin]]
    }
    set added 0
    foreach end_name [lsort -unique $ends] {
        if {[string first / $end_name] < 0} continue
        set end_pin [get_pins $end_name]
        set hold_before [get_property $end_pin slack_min]
        set setup_before [get_property $end_pin slack_max]
        if {$hold_before >= $hold_margin} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
        set location [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / $units}}]
        # The tool appends a number to the names that it is given.
        set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $end_pin \
            -location $location -buffer_name hold_cell_ -net_name hold_cell_net_]
        set name [get_full_name $cell]
        set kept {}
        foreach master {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
            replace_cell [get_cells $name] $master
            if {[get_property $end_pin slack_max] < min($setup_margin, $setup_before)
                    || [get_property $end_pin slack_min] <= $hold_before} break
            set kept $master
            if {[get_property $end_pin slack_min] >= $hold_margin} break
        }
        if {$kept eq ""} {
            remove_buffers [list $name]
            utl::info FLW 966 "No delay cell fits $end_name: hold [format %.1f $hold_before] ps,\
                setup [format %.1f $setup_before] ps."
            continue
        }
        replace_cell [get_cells $name] $kept
        incr added
        utl::info FLW 965 "$kept at $end_name: hold [format %.1f $hold_before] to\
            [format %.1f [get_property $end_pin slack_min]] ps, setup [format %.1f $setup_before] to\
            [format %.1f [get_property $end_pin slack_max]] ps."
    }
    return $added
}
