# the builder hangs every clock gate on the memories' tree as a sink and then builds each gate's own
# branch alone, with 0 to 5 buffer levels by the gate's fanout. Nothing balances those branches
# against each other, so a gate with one to sixteen flip-flops clocks them 0.3 to 0.7 ns ahead of
# a gate with a hundred (route-6), and hold repair pads the paths from the first to the second.
# Each gate whose flip-flops come early gets buffers at its clock input, one a round, until their
# mean is within 0.08 ns of the ungated flip-flops' mean. Gates whose flip-flops come late keep
# their branch, since delay can only be added.

proc gate_of {pin} {
    for {set level 0} {$level < 12} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp_* $master]} {
            return $cell
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return ""
}

# flip-flops by gate
set gated [dict create]
set free {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        continue
    }
    set gate [gate_of $pin]
    if {$gate ne ""} {
        dict lappend gated $gate $pin
    } elseif {[clock_source $pin] eq "free"} {
        lappend free $pin
    }
}
if {![dict size $gated] || ![llength $free]} {
    error "clock_balance: no gated or no ungated flip-flops found ([dict size $gated] gates, [llength $free] free)"
}

# one buffer a round at the clock input of every early gate
set delays 0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $free]
    set early {}
    dict for {gate pins} $gated {
        if {$target - [mean_arrival $pins] > 0.08} {
            lappend early $gate
        }
    }
    puts [format "clock_balance: round %d, ungated flip-flops at %.3f ns, %d of %d gates early" $round \
        $target [llength $early] [dict size $gated]]
    if {![llength $early]} {
        break
    }
    foreach gate $early {
        foreach pin [get_pins -of_objects $gate -filter "direction==input"] {
            if {[get_property $pin name] eq "CLK"} {
                set clock_pin $pin
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -location [location [sta::sta_to_db_inst $gate]] \
            -buffer_name gate_delay_$delays -net_name gate_delay_$delays
        incr delays
    }
}
puts "clock_balance: $delays buffers ahead of clock gates"
