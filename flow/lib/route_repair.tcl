source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/block_diodes.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
source flow/lib/decap.tcl
set_thread_count $threads

load_corners {slow fast}
read_db $build/5_route.odb
read_built_constraints
source flow/lib/rc.tcl
source flow/soroti/repair.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use

# extraction as sign-off makes it: the kit's rules with its resistance per cut
proc extract {spef} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef

    # sign-off scales the kit's typical extraction by 1.12 at the slow corner and 0.88 at the fast
    # one (the C_UNIT of its SPEF files), so repair reads the same
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $spef]
        set text [read $in]
        close $in
        set out [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

extract $build/5_route.spef
report_stage routed

# cells and net pins as routed, to find what repair adds, resizes, moves or reconnects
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

global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -repair_tns 100 -verbose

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

# where a row has no room left, the neighbours move too, and their nets count as touched below
if {!$legal} {
    detailed_placement
}
top_up_decap

# every net on a changed cell, and every net whose pins changed, is routed again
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
# In a new session the router does not take the wires that it reads from the database as its own:
# on route-3 it routed nearly every net again over them (1.4 million violations after its first
# pass), and before that it stopped on its wires to the memories' and pads' off-grid pins
# (DRT-1010). So the touched nets get new global routes, and then every signal wire is removed and
# the whole chip is routed again on the kept guides.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route_repair: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "route_repair: wires of $removed nets removed, every signal net is routed again"

detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1

# the diodes for the new routes, at most three rounds (route-6: one round left 1 of 9 nets)
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/route_repair_antennas.txt]} {incr round} {
    repair_antennas_released sg13g2_antennanp -iterations 1
    detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/route_repair_antennas.txt
global_connect
check_placement -verbose

# The database is written before extraction, which left every net's wire without the router's
# patches (route-6: 0 patch shapes in the written nets against 240,681 in route-5, and 28,213
# Min_Area markers at sign-off).
write_db $build/5_2_repair.odb
extract $build/5_2_repair.spef
report_stage route_repair
