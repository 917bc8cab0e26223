# the request port's output registers, REQ_CLK's divider among them, go to the row in front of
# their pads, so that the forwarded clock and its data reach the pads over equal wires; placement
# leaves them about 1 mm inside the core, which uses up the port's 1.4 ns window
proc pad_source {pad} {
    set moved {}
    set driver [net_driver [pin_net [[ord::get_db_block] findInst $pad] c2p]]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        lappend moved $inst
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        set driver [net_driver [pin_net $inst A]]
    }
    return $moved
}

set core [[ord::get_db_block] getCoreArea]
set registers {}
set isolated 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^pad_REQ_(CLK|VALID|DATA_[0-9]+)$} $name]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set moved [pad_source $name]
    foreach cell $moved {
        $cell setLocation $x [expr {[$core yMin] + [dbu 4.0]}]
        $cell setPlacementStatus PLACED
    }
    lappend registers [list [lindex $moved end] [expr {[llength $moved] > 1 ? [lindex $moved end-1] : $inst}]]
}
detailed_placement

# the other loads of each moved register, now 1 mm away, go behind a buffer beside it
foreach entry $registers {
    lassign $entry register pad_side
    set output [get_pins -of_objects [get_cells [$register getName]] -filter "direction==output"]
    set keep [get_full_name [get_cells [$pad_side getName]]]
    set far {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        if {[get_full_name [get_cells -of_objects $pin]] ne $keep} {
            lappend far $pin
        }
    }
    if {[llength $far]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far -location [location $register] \
            -buffer_name port_isolation_[incr isolated] -net_name port_isolation_$isolated
    }
}
estimate_parasitics -placement
repair_design
detailed_placement

# the forwarded clocks return with the constraints once the tree is built; left in, they would
# make the divider flops' output nets clock nets of their own, to be buffered as trees
delete_generated_clock [get_clocks {REQ_CLK PIX_CLK_*}]

# CLK with its gated branches and the memories, TILE_CLK behind its mux, and TCK; the kit's fanout
# limit of 8 binds clock nets too. The builder puts the clock gates on its tree for macros, which
# it clusters by fours over 800 um, so they are clustered like flip-flops instead.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
    -distance_between_buffers 150 -repair_clock_nets -apply_ndr none
report_cts -out_file $reports/cts.txt

# the builder gives the root buffer of a small gated branch all 16 of its flip-flops, twice the
# kit's fanout limit; such loads go behind buffers of eight at their centre
set split 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [pin_net $inst X]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
        continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [location [$iterm getInst]] load_x load_y
            set x [expr {$x + $load_x / [llength $group]}]
            set y [expr {$y + $load_y / [llength $group]}]
        }
        set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name clock_split_$split -net_name clock_split_$split
        incr split
    }
}
puts "clock: $split buffers under clock nets of more than eight loads"

read_built_constraints

# the builder does not count the branches below the clock gates, so the flip-flops behind gates
# come about 0.35 ns after the others; the register tree gets that delay at its root, one buffer
# at a time
proc clock_source {pin} {
    for {set level 0} {$level < 40} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            return other
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_slgcp_* $master]} {
            return gated
        }
        if {[string match clkbuf_regs_*_CLK [get_full_name $cell]]} {
            return free
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return other
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return other
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set sinks(gated) {}
set sinks(free) {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set source [clock_source $pin]
        if {$source ne "other"} {
            lappend sinks($source) $pin
        }
    }
}
set register_root [get_full_name [get_cells clkbuf_regs_*_CLK]]
set root_location [location [[ord::get_db_block] findInst $register_root]]
for {set k 0} {$k < 8} {incr k} {
    estimate_parasitics -placement
    set lag [expr {[mean_arrival $sinks(gated)] - [mean_arrival $sinks(free)]}]
    puts [format "clock: flip-flops behind gates %.3f ns after the others (%d and %d)" $lag \
        [llength $sinks(gated)] [llength $sinks(free)]]
    if {$lag < 0.08} {
        break
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $register_root/A] -location $root_location \
        -buffer_name clock_balance_$k -net_name clock_balance_$k
}
