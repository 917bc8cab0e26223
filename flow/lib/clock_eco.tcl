source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/block_diodes.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl
source flow/lib/eco_buffer.tcl
set_thread_count $threads

# The clock ECO on the route ECO's database: a clock pin whose slew at the typical corner passes
# the limit less a margin gets a buffer halfway between it and its net's driver, and only the
# changed nets are routed again. Sign-off holds clock slew to 150 ps at the typical corner. On
# route-13's layout one pin missed it, station C's pixel_carry[0] at 185.95 ps: the clock tree left
# that flip-flop on an upper-level clock net (clknet_8_5_0_clk_regs, whose other loads are five
# leaf buffers), 632 um from the net's driver.
set clock_slew_limit 0.150
set clock_slew_margin 0.010

load_corners {slow fast}
read_db $build/5_3_eco.odb
read_built_constraints
source flow/lib/rc.tcl
source flow/soroti/repair.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use
estimate_parasitics -placement
read_extracted $build/5_3_eco.spef
report_stage clock_eco_in

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [[ord::get_db_block] getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# register clock pins over the limit less the margin at the typical corner (clock_slew.tcl, in a
# session of its own with the typical corner alone)
proc clock_slew_misses {db spef out} {
    set threshold [expr {$::clock_slew_limit - $::clock_slew_margin}]
    exec env CLOCK_SLEW_DB=$db CLOCK_SLEW_SPEF=$spef CLOCK_SLEW_THRESHOLD=$threshold CLOCK_SLEW_OUT=$out \
        openroad -no_init -threads $::threads -exit flow/lib/clock_slew.tcl >@ stdout 2>@ stderr
    set file [open $out]
    set misses [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    return $misses
}
set misses [clock_slew_misses $build/5_3_eco.odb $build/5_3_eco.spef $reports/clock_eco_slew_in.txt]
puts "clock_eco: [llength $misses] clock pins over [format %.0f [expr {1000 * ($clock_slew_limit - $clock_slew_margin)}]] ps at the typical corner"

global_route -start_incremental
set inserted 0
foreach miss $misses {
    lassign $miss pin_name slew
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} {
        puts "clock_eco: $pin_name is not a register's clock pin and is left"
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "clock_eco: the net of $pin_name has [llength $driver] drivers"
    }
    lassign [[eco_find_inst [get_cells -of_objects $driver]] getLocation] x0 y0
    lassign [[eco_find_inst [get_cells -of_objects $pin]] getLocation] x1 y1
    set x [um [expr {($x0 + $x1) / 2}]]
    set y [um [expr {($y0 + $y1) / 2}]]
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name clock_eco_buffer -net_name clock_eco_net
    set new_net [[[eco_find_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]] getNet]
    $new_net setSigType CLOCK
    puts "clock_eco: sg13g2_buf_8 at ([format %.1f $x], [format %.1f $y]) um before $pin_name ($slew ns), on [$new_net getName]"
    incr inserted
}

# Setup misses that the route ECO's sizing leaves: the capturing flip-flop's clock is delayed by a
# chain of buffers before its clock pin (useful skew), one buffer at a time while the miss stands
# and the paths that the flip-flop launches keep the margin, six at most. On route-14's layout sizing
# stopped at -0.404 ns in station Y's modulator, from delay_count through the zero test of its
# decrement chain, the first pixel edge and the skip count's update to skip[12], 51 cells whose
# last part crosses the station on long wires; the launching flip-flop's clock came 0.34 ns after
# the capturing one's. New clock pin nets have no wire yet and are timed without one; the stage's
# own extraction after routing reads them.
set skew_margin 0.03
set skew_buffer sg13g2_buf_2
set skew_limit 6
proc pin_slack {pin minmax} {
    set slack [get_property $pin slack_$minmax]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}
set skew_ends {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin direction] ne "input"} {
        puts "clock_eco: setup miss at [get_full_name $pin] ([format %.3f [get_property $path_end slack]] ns) is not at a flip-flop and is left"
        continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
        puts "clock_eco: setup miss at [get_full_name $pin] is not at a flip-flop and is left"
        continue
    }
    lappend skew_ends [list $pin $clock_pins]
}
puts "clock_eco: [llength $skew_ends] setup misses after the route ECO"
set skewed 0
foreach end $skew_ends {
    lassign $end pin clock_pin
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set before_slack [pin_slack $pin max]
    set count 0
    while {[pin_slack $pin max] < $skew_margin && $count < $skew_limit} {
        set launch_slack 1e30
        foreach out $outputs {
            set launch_slack [expr {min($launch_slack, [pin_slack $out max])}]
        }
        if {$launch_slack < [pin_slack $pin max] + 2 * $skew_margin} {
            break
        }
        lassign [[eco_find_inst $cell] getLocation] x y
        insert_buffer -load_pins [list $clock_pin] -buffer_cell $skew_buffer -location [list [um $x] [um $y]] \
            -buffer_name clock_skew_buffer -net_name clock_skew_net
        set new_net [[[eco_find_inst $cell] findITerm [get_property $clock_pin lib_pin_name]] getNet]
        $new_net setSigType CLOCK
        incr count
        incr inserted
    }
    if {$count > 0} {
        incr skewed
    }
    set launch_slack 1e30
    foreach out $outputs {
        set launch_slack [expr {min($launch_slack, [pin_slack $out max])}]
    }
    puts "clock_eco: [get_full_name $pin]: $count $skew_buffer before its clock pin, setup [format %.3f $before_slack] -> [format %.3f [pin_slack $pin max]] ns, its launched paths [format %.3f $launch_slack] ns"
}
puts "clock_eco: $skewed flip-flops with a later clock"

# the later clock of the flip-flops behind a new buffer is met by sizing, as in the route ECO, and
# hold by repair's hold buffers
if {$inserted > 0} {
    repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -verbose
    repair_timing -hold -hold_margin 0.03 -repair_tns 100 -verbose
}

# a diode for each block pin that the repair gave a new cell
block_diodes

# only new and resized cells may move while they are legalized
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set legal [expr {![catch detailed_placement]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {!$legal} {
    detailed_placement
}

# nets of changed or moved cells, and nets whose pins changed, are routed again
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "clock_eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_clock_eco.rpt
detailed_route -output_drc $reports/clock_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/clock_eco_antennas.txt]} {incr round} {
    repair_antennas_released sg13g2_antennanp -iterations 1
    detailed_route -output_drc $reports/clock_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/clock_eco_antennas.txt
global_connect
check_placement -verbose

# extracted in a session of its own, so that the wires here keep their patches
write_db $build/5_4_clock.odb
set ::env(EXTRACT_DB) $build/5_4_clock.odb
set ::env(EXTRACT_SPEF) $build/5_4_clock.spef
exec openroad -no_init -threads $threads -exit flow/lib/extract_db.tcl >@ stdout 2>@ stderr
read_extracted $build/5_4_clock.spef
report_stage clock_eco
set left [clock_slew_misses $build/5_4_clock.odb $build/5_4_clock.spef $reports/clock_eco_slew.txt]
puts "clock_eco: $inserted buffers; [llength $left] clock pins over [format %.0f [expr {1000 * ($clock_slew_limit - $clock_slew_margin)}]] ps at the typical corner on the new routes"
