source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
set_thread_count $threads

load_corners {slow fast}
read_db $build/4_cts.odb
source flow/lib/rc.tcl
source flow/soroti/repair.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use

# scan mode on the built tree, where the functional stages that follow leave shift paths alone
set ::clock_tree_built 1
read_sdc $sdc(scan)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage scan_tree

repair_timing -hold -hold_margin 0.03 -repair_tns 100 -verbose
detailed_placement

# Shift paths between the CLK tree and the TILE_CLK tree (behind the clock mux) lost 0.07 ns of
# hold after this stage (signoff-4: -0.043 ns at the fast corner), because later repair sees the two
# clocks only as asynchronous. Their SCD pins get a margin, as do SCD pins driven from a port; no
# functional path passes them.
set scan_in_margin 0.2

# registers on the TILE_CLK tree: the mux output's fanout through buffers, inverters and gates
proc tree_registers {net} {
    set registers [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp|dly)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set registers [$inst getName] 1
            }
        }
    }
    return $registers
}
set mux_output [[[ord::get_db_block] findInst u_core.u_tile_clock_mux.u_cell] findITerm X]
set tile_registers [tree_registers [$mux_output getNet]]
puts "scan_hold: [dict size $tile_registers] registers on the TILE_CLK tree"
if {![dict size $tile_registers]} {
    error "scan_hold: no register found behind the TILE_CLK mux"
}

proc instance_of {pin} {
    return [[[sta::sta_to_db_pin $pin] getInst] getName]
}

# repair_timing stops (RSZ-0064) with a few endpoints still short; each gets delay cells of its
# own, one a round, until both corners hold
set delayed 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $scan_in_margin] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set from_port [expr {[string first / [get_full_name $start]] < 0}]
        set across [expr {!$from_port && [dict exists $tile_registers [instance_of $start]] != [dict exists $tile_registers [instance_of $end]]}]
        if {[get_property $path slack] < 0.0 || (($from_port || $across) && [get_property $end name] eq "SCD")} {
            lappend paths $path
        }
    }
    puts "scan_hold: round $round, [llength $paths] endpoints short"
    if {![llength $paths]} {
        break
    }
    foreach path $paths {
        set pin [get_property $path endpoint]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        incr delayed
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [location $inst] \
            -buffer_name scan_hold_$delayed -net_name scan_hold_$delayed
    }
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_stage scan_hold
write_db $build/4_scan.odb
