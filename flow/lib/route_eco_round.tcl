source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/block_diodes.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl
source flow/lib/eco_buffer.tcl
set_thread_count $threads

# One round of the route ECO (route_eco.tcl runs up to three, each in a session of its own, since
# a second global_route -start_incremental in one session fails to rebuild the routed nets' trees,
# RSZ-0074). Round 1 starts from route repair's database, and each later round from the last.
set round $::env(ROUTE_ECO_ROUND)
set input [expr {$round == 1 ? "$build/5_2_repair.odb" : "$build/5_3_eco.odb"}]
load_corners {slow fast}
read_db $input
read_built_constraints
source flow/lib/rc.tcl
source flow/soroti/repair.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use

# the routed database is extracted in a session of its own, so that its wires keep their patches
# here; a later round reads the extraction that the round before it made of its database
#
# Nets that repair changes are estimated again from their placement (Steiner trees with the layer
# values of rc.tcl); before route-13 no estimate was set up here, and repair timed each net that it
# touched with no wire at all (EST-0027, "Using wire load models"), so that sizing a cell on a long
# net cleared the net's wire on paper: route-12's second round read +0.162 ns on paper and -0.278 ns
# on its new routes. The extraction is read over the estimates, so untouched nets keep it.
estimate_parasitics -placement
if {$round == 1} {
    set ::env(EXTRACT_DB) $input
    set ::env(EXTRACT_SPEF) $build/5_3_eco_in.spef
    exec openroad -no_init -threads $threads -exit flow/lib/extract_db.tcl >@ stdout 2>@ stderr
    set spef $build/5_3_eco_in.spef
    read_extracted $spef
    report_stage eco_in
    set electrical $reports/eco_in_electrical.txt
} else {
    set spef $build/5_3_eco.spef
    read_extracted $spef
    set electrical $reports/route_eco_electrical.txt
}

# Sizing in every round, which route_eco.tcl runs again where a miss is left on the new routes'
# extraction, and buffers on long nets where sizing leaves a miss. Repair's own rebuffering is not
# used: with a widened margin, rebuffering on the routed database stopped with RSZ-0074 (no global
# route tree for a net of station K's cache, route-9g), and at a margin of 0.03 ns it inserted none
# (route-9f). On route-9's layout
# sizing met the target on the routed wires' parasitics (+0.036 ns) and missed by 0.071 ns once the 43 changed nets were
# routed again, on station K's tag path, where an o21ai_1 (no larger size) drives 75 fF at a slew
# of 1.13 ns. Slew and load are repaired in every round: after route repair had routed every net
# again, a memory's read-enable pin (station C's screen, A_REN) read 0.632 ns against its limit of
# 0.595 (signoff-14), which repair_design reported and left. The drivers of such pins off the pads,
# as the stage's last report lists them, are sized up to the next drive of their kind.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set eco_setup_margin 0.03
set eco_electrical_margin 10
puts "route_eco: round $round"
# pins of the electrical report's misses, the pads' board-facing pins left out
proc electrical_misses {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line] && ![string match pad_* [string trim $line]]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

# the driver of a pin's net, sized up to the next drive of its kind in the library that isn't
# barred; a driver that can't be sized is named and left
proc size_up_driver {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "route_eco: no instance $name in the database"
        }
        set master [[$inst getMaster] getName]
        set sized 0
        if {[regexp {^(.*)_(\d+)$} $master -> kind drive] && ![$inst isDoNotTouch]} {
            foreach larger {2 4 8 16} {
                set candidate ${kind}_$larger
                if {$larger <= $drive || [[ord::get_db] findMaster $candidate] eq "NULL"} {
                    continue
                }
                set barred 0
                foreach pattern $::dont_use {
                    if {[string match $pattern $candidate]} {
                        set barred 1
                    }
                }
                if {!$barred} {
                    replace_cell [$inst getName] $candidate
                    puts "route_eco: $name sized from $master to $candidate for the slew or load at $pin_name"
                    set sized 1
                    break
                }
            }
        }
        if {!$sized} {
            puts "route_eco: $name ($master) drives $pin_name and has no larger drive to take"
        }
    }
}

# cells and net pins as routed
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [[ord::get_db_block] getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# The last setup misses after route repair are a few tens of ps on long cache paths, so cells on
# them are sized, with no new buffer, and only their nets are routed again.
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
foreach pin [electrical_misses $electrical] {
    size_up_driver $pin
}
# A later round adds to its margin what the last round lost between the slack that repair reported
# on the old parasitics and the slack on its new routes' extraction: in route-9f's second round
# sizing reported +0.033 ns and the new routes gave -0.076 ns, since repair estimates the nets it
# changes from global routes.
set margin $eco_setup_margin
if {$round > 1} {
    set file [open $build/5_3_eco_round.txt]
    lassign [read $file] last_wns - last_paper
    close $file
    set margin [expr {$eco_setup_margin + max(0.0, $last_paper - $last_wns)}]
    puts "route_eco: setup margin [format %.3f $margin] ns, after a loss of [format %.3f [expr {$last_paper - $last_wns}]] ns in the last round"
}
# A resized cell keeps its pins' names and, until it is legalized, its place, so its nets' extracted
# wires still hold. Each pass of repair therefore ends by reading the extraction again, which
# replaces the estimates of the nets that it touched by their routed wires, and the next pass starts
# from the slack on those wires. Pins are not swapped, since a swapped pin's net no longer matches
# its extraction. On route-12's layout (round 2's database), the placement estimate of the
# net that station C's tag path loses most on (nor3_2 _103829_, 378 um) is 0.08 pF against 0.16 pF
# extracted.
set paper [worst_slack -max -scene slow]
for {set pass 1} {$pass <= 4} {incr pass} {
    set before_pass $paper
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -verbose
    set estimated [worst_slack -max -scene slow]
    read_extracted $spef
    set paper [worst_slack -max -scene slow]
    puts "route_eco: pass $pass, setup wns [format %.3f $estimated] ns on the estimates, [format %.3f $paper] ns on the extraction (tns [format %.3f [total_negative_slack -max -scene slow]] ns)"
    # a pass that gains less than a picosecond ends the sizing (route-13's first round: -0.164 ns
    # after its first pass and after each of three more)
    if {$paper >= $margin || $paper < $before_pass + 0.001} {
        break
    }
}
# where sizing leaves a miss, the long nets on the missing paths get buffers (eco_buffer.tcl), and
# the cells are sized again; the new nets are timed on their placement estimates
if {$paper < $margin} {
    set inserted [buffer_long_drivers $margin 200 sg13g2_buf_8]
    puts "route_eco: $inserted buffers on long nets"
    if {$inserted > 0} {
        repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal -skip_pin_swap -verbose
        set paper [worst_slack -max -scene slow]
        puts "route_eco: setup wns [format %.3f $paper] ns after the buffers (tns [format %.3f [total_negative_slack -max -scene slow]] ns)"
    }
}
repair_timing -hold -hold_margin 0.03 -repair_tns 100 -verbose

# a diode for each block pin that the repair gave a new cell
block_diodes

# only resized and new cells may move while they are legalized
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

# nets of changed or moved cells, and nets whose pins changed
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
puts "route_eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_route_eco.rpt
detailed_route -output_drc $reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1

for {set antenna_round 0} {$antenna_round < 3 && [check_antennas -report_file $reports/route_eco_antennas.txt]} {incr antenna_round} {
    repair_antennas_released sg13g2_antennanp -iterations 1
    detailed_route -output_drc $reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/route_eco_antennas.txt
global_connect
check_placement -verbose

# extracted in a session of its own, as at the start, so that the wires here keep their patches
write_db $build/5_3_eco.odb
set ::env(EXTRACT_DB) $build/5_3_eco.odb
set ::env(EXTRACT_SPEF) $build/5_3_eco.spef
exec openroad -no_init -threads $threads -exit flow/lib/extract_db.tcl >@ stdout 2>@ stderr
read_extracted $build/5_3_eco.spef
report_stage route_eco
set misses [electrical_misses $reports/route_eco_electrical.txt]
set file [open $build/5_3_eco_round.txt w]
puts $file [format "%.4f %d %.4f %.4f" [worst_slack -max -scene slow] [llength $misses] $paper \
    [total_negative_slack -max -scene slow]]
close $file
puts "route_eco: round $round, setup wns [format %.3f [worst_slack -max -scene slow]] ns, [llength $misses] slew, load or fanout misses off the pads"
