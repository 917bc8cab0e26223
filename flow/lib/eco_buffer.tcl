# Buffers for the long nets of the paths that miss setup, for the route ECO (route_eco_round.tcl).
#
# On route-12's routed layout, station C's band cache tag path loses 1.24 ns in one stage: a
# nor3_2, the largest nor3, drives a 378 um net of 0.16 pF at a slew of 1.53 ns, and sizing the
# other cells of the path stopped 0.164 ns short. A strong buffer next to such a driver takes the
# wire off it. For each path that misses setup by more than the margin, every driver on its data
# path (up to the launching register's clock pin) whose net runs further than reach um to a load
# gets the buffer next to it, unless the driver is already a buffer of drive 4 or more or a pad.
# Returns the number of buffers inserted.
# the database's instance of a timing cell, whose name there may escape its brackets
proc eco_find_inst {cell} {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_buffer: no instance $name in the database"
    }
    return $inst
}

proc buffer_long_drivers {margin reach buffer} {
    set done [dict create]
    set count 0
    foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 \
            -endpoint_path_count 1 -slack_max $margin] {
        # the path's pins, from the endpoint back to the clock source, of which the data path ends
        # at the launching register's clock pin, where there is one
        set pins [[$path_end path] pins]
        if {[get_full_name [lindex $pins 0]] ne [get_full_name [get_property $path_end endpoint]]} {
            set pins [lreverse $pins]
        }
        set last [expr {[llength $pins] - 1}]
        for {set i 0} {$i < [llength $pins]} {incr i} {
            if {[get_property [lindex $pins $i] is_register_clock]} {
                set last [expr {$i - 1}]
                break
            }
        }
        foreach pin [lrange $pins 0 $last] {
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set net_name [get_full_name $net]
            if {[dict exists $done $net_name]} {
                continue
            }
            dict set done $net_name 1
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive >= 4 || [string match sg13g2_IOPad* $master]} {
                continue
            }
            set inst [eco_find_inst $cell]
            lassign [$inst getLocation] x0 y0
            set far 0.0
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set load_inst [eco_find_inst [get_cells -of_objects $load]]
                lassign [$load_inst getLocation] x1 y1
                set far [expr {max($far, [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
            }
            if {$far > $reach} {
                insert_buffer -net $net -buffer_cell $buffer -location [list [um $x0] [um $y0]] \
                    -buffer_name eco_buffer -net_name eco_net
                puts "route_eco: $buffer after [get_full_name $cell] ($master), whose net runs [format %.0f $far] um, slack [format %.3f [get_property $path_end slack]] ns"
                incr count
            }
        }
    }
    return $count
}
