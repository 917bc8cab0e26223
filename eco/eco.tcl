source flow/soroti/setup.tcl
source flow/lib/common.tcl
source eco/locate.tcl
set_thread_count $threads

set eco [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "$build/eco"}]
file mkdir $eco/reports

load_libraries slow
read_db $build/6_final.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# released cells and net pins, to show afterwards that only spare pins changed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# the global router follows every connection made from here on, and routes those nets again
global_route -start_incremental

spare_pool
if {[file exists $eco/avoid.txt]} {
    set file [open $eco/avoid.txt]
    set avoid [split [string trim [read $file]] \n]
    close $file
    foreach kind [array names spares] {
        set spares($kind) [lmap inst $spares($kind) {expr {[$inst getName] in $avoid ? [continue] : $inst}}]
    }
    puts "eco: spares left out after an earlier attempt: $avoid"
}
foreach kind [lsort [array names spares]] {
    puts "eco: [llength $spares($kind)] free spare $kind"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

# a spare's input leaves its tie cell for a net of the change. Spares and their tie nets are
# marked do not touch, which odb enforces on every edit, so the mark is lifted for the edit only.
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    $inst setDoNotTouch 1
}

# a spare gate of the change: its inputs, then a new net on its output
proc gate {kind point inputs name} {
    return [connect_gate [take_spare $kind $point] $inputs $name]
}

proc connect_gate {inst inputs name} {
    foreach {pin net} $inputs {
        attach $inst $pin $net
    }
    set output [new_net $name]
    $inst setDoNotTouch 0
    [$inst findITerm [[output_mterm $inst] getName]] connect $output
    $inst setDoNotTouch 1
    lappend ::used $inst
    return $output
}

# The long nets to the interrupt register are repeated by spare buffers, since a spare flip-flop
# alone would drive up to 1.6 mm at the slow corner. Each buffer is the free one that gets nearest
# the register within 170 um of the last, so that no gate sees more Metal3 and Metal4 than that.
# Spare groups lie about 160 um apart, and points at fixed fractions of the line took the same
# group twice and then hops of 350 um, over the antenna ratio.
proc repeat {net from to name} {
    set reach [dbu 170.0]
    set at $from
    set k 0
    while {[distance $at $to] > $reach} {
        if {$k == 16} {
            error "eco: $name needs more than 16 buffers"
        }
        set inst [take_repeater $at $to $reach]
        set net [connect_gate $inst [list A $net] ${name}_[incr k]]
        set at [center_of $inst]
    }
    return $net
}

# interrupt status bit 0 and the reset of the CLK domain
set status [flop_named {u_core.irq_status[0]}]
set status_point [center_of $status]
set status_input [[$status findITerm D] getNet]
puts "eco: IRQ_STATUS bit 0 in [$status getName], next state on [$status_input getName]"
set used {}

# one event a station, the OR of its two FIFOs' underruns, in a spare flip-flop at the station
set stations {c m y k}
set flags {}
for {set s 0} {$s < 4} {incr s} {
    set station [lindex $stations $s]
    set low {}
    set points {}
    for {set b 0} {$b < 2} {incr b} {
        # The underrun counters keep their names in the station, since synthesis keeps each
        # station's boundary until mapping (flattened, they took the names of their STATUS bits).
        set counter {}
        for {set k 0} {$k < 16} {incr k} {
            lappend counter [flop_named "u_core.u_station_$station.underrun_count$b\[$k\]"]
        }
        set terms [event_terms $counter]
        set point [center_of [driver_of [lindex $terms 0 0]]]
        lappend points $point
        puts "eco: station $station FIFO $b underrun is the AND of [lmap term $terms {string cat [[lindex $term 0] getName]=[lindex $term 1]}]"

        # the event, active low
        set inputs {}
        foreach term $terms {
            lassign $term net value
            lappend inputs $net $value
        }
        if {[llength $terms] == 1} {
            lassign $inputs net value
            lappend low [expr {$value ? [gate inv_1 $point [list A $net] eco_underrun_${station}${b}_n] : $net}]
        } else {
            set pins {}
            foreach {net value} $inputs pin {A B} {
                lappend pins $pin [expr {$value ? $net : [gate inv_1 $point [list A $net] eco_underrun_${station}${b}_[string tolower $pin]]}]
            }
            lappend low [gate nand2_1 $point $pins eco_underrun_${station}${b}_n]
        }
        set reset [[[lindex $counter 0] findITerm RESET_B] getNet]
    }

    lassign $points first second
    set middle [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
    set any [gate nand2_1 $middle [list A [lindex $low 0] B [lindex $low 1]] eco_underrun_${station}]
    set flop [take_spare dfrbpq_1 $middle]
    lappend used $flop
    attach $flop D $any
    set reset [nearest_reset $reset [center_of $flop]]
    attach $flop RESET_B $reset
    if {[[$flop findITerm CLK] getNet] eq "NULL"} {
        error "eco: spare flip-flop [$flop getName] has no clock"
    }
    set flag [new_net eco_underrun_any_${station}]
    $flop setDoNotTouch 0
    [$flop findITerm Q] connect $flag
    $flop setDoNotTouch 1
    puts "eco: station $station event registered in [$flop getName], reset from [$reset getName]"
    lappend flags [repeat $flag [center_of $flop] $status_point eco_underrun_any_${station}]
}

# IRQ_STATUS bit 0 next state: the released next state OR the four station flags. A mux2 with
# its second input on its select is an OR gate.
lassign $flags flag_c flag_m flag_y flag_k
set none_cm [gate nor2_1 $status_point [list A $flag_c B $flag_m] eco_underrun_none_cm]
set none_yk [gate nor2_1 $status_point [list A $flag_y B $flag_k] eco_underrun_none_yk]
set any [gate nand2_1 $status_point [list A $none_cm B $none_yk] eco_underrun_any]
set next [gate mux2_1 $status_point [list A0 $status_input A1 $any S $any] eco_irq_status_0_next]
[$status findITerm D] disconnect
[$status findITerm D] connect $next

# every cell stays where it was, with its master; only spare pins and the status flop's D change
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed $name
    }
}
if {[llength $changed] || [dict size $cells_before] != [llength [$block getInsts]]} {
    error "eco: cells added, moved or changed: [lrange $changed 0 9]"
}
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend touched $net
        foreach pin [net_pins $net] {
            set inst [lindex [split $pin /] 0]
            if {![string match spare_* $inst] && $inst ne [$status getName]
                    && ![dict exists $pins_before $name]} {
                error "eco: new net $name reaches released cell pin $pin"
            }
        }
    }
}
foreach name [dict keys $pins_before] {
    set net [$block findNet $name]
    foreach pin [dict get $pins_before $name] {
        lassign [split $pin /] inst
        if {$pin ni [net_pins $net] && ![string match spare_* $inst] && $inst ne [$status getName]} {
            error "eco: released pin $pin left net $name"
        }
    }
}
puts "eco: [llength $used] spare cells used, [llength $touched] nets touched"

# the spares of the change and their pins, for the records
set file [open $eco/reports/eco_changes.txt w]
foreach inst $used {
    puts $file "[$inst getName] [[$inst getMaster] getName] [lmap v [center_of $inst] {format %.1f [um $v]}] [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}}]"
}
close $file

# routing of the touched nets: their wires go, the router takes them from new global routes. A
# tie net that lost spare inputs is routed again whole too, since its released wire less those
# branches gave the extraction a net in pieces.
set rerouted {}
foreach net $touched {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# released signal nets that met the change's routes in an earlier attempt are routed again beside
# it; a pin taken off and put back marks the net for the incremental global router
set released_again 0
if {[file exists $eco/reroute.txt]} {
    set file [open $eco/reroute.txt]
    set reroute_names [lsort -unique [split [string trim [read $file]] \n]]
    close $file
    foreach name $reroute_names {
        set net [find_net $name]
        if {$name eq "" || ![reroutable $net] || $net in $touched} {
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $net
        incr released_again
        puts "eco: released net $name routed again, after it met the change's routes in an earlier attempt"
    }
}
puts "eco: [llength $rerouted] nets routed again, $released_again of them released nets beside the change"
global_route -end_incremental -congestion_report_file $eco/reports/congestion_eco.rpt
foreach net $rerouted {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] > 1} {
        error "eco: touched net [$net getName] has no global route"
    }
}

write_db $eco/7_eco_unrouted.odb
set file [open $eco/touched.txt w]
puts $file [join [lmap net $rerouted {$net getName}] \n]
close $file

# detailed routing in a session of its own around the change (route.tcl), whose routes are then
# encoded into the touched nets here
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
exec env ECO_BUILD=$eco $openroad -no_init -threads $threads -exit eco/route.tcl >> $eco/7_eco_route.log 2>@1
puts [exec grep "^eco_route:" $eco/7_eco_route.log]
source $eco/7_eco_wires.tcl
set tech [ord::get_db_tech]
set encoder [odb::new_dbWireEncoder]
foreach {name ops} $routes {
    set net [$block findNet $name]
    $encoder begin [odb::dbWire_create $net]
    foreach op $ops {
        set args [lrange $op 1 end]
        switch -- [lindex $op 0] {
            PATH {
                $encoder newPath [$tech findLayer [lindex $args 0]] ROUTED
            }
            POINT {
                $encoder addPoint {*}$args
            }
            TECH_VIA {
                $encoder addTechVia [$tech findVia [lindex $args 0]]
            }
            RECT {
                $encoder addRect {*}$args
            }
            default {
                error "eco: route item $op of $name is not encoded"
            }
        }
    }
    $encoder end
}
set unrouted [lmap net $rerouted {expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    error "eco: touched nets without a route: $unrouted"
}
global_connect
check_placement -verbose

# The routes checked again on the whole chip around the change, since the cropped session held
# the released wires as special wires and missed spacing markers against them (eco-2). A marker
# on a touched net fails the attempt as the cropped session's do: a released signal net beside it
# is routed again in the next attempt, and other neighbours move the change off the spares there.
set x1 Inf
set y1 Inf
set x2 -Inf
set y2 -Inf
foreach net $rerouted {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
}
set margin [dbu 20.0]
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $eco/reports/eco_chip_drc.rpt -marker_name eco_chip
set file [open $eco/reports/eco_chip_drc.rpt]
set report [read $file]
close $file
set names [lmap net $rerouted {$net getName}]
set markers [dict create]
foreach {- kind sources mx1 my1 mx2 my2 layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
    dict set markers [list $kind [lsort $sources] $mx1 $my1 $mx2 $my2 $layer] 1
}
set own 0
set avoid {}
set reroute {}
foreach marker [dict keys $markers] {
    lassign $marker kind sources mx1 my1 mx2 my2 layer
    set mine {}
    set others {}
    foreach source $sources {
        if {![regexp {^net:(.*)$} $source -> name]} {
            lappend others ""
        } elseif {$name in $names} {
            lappend mine $name
        } elseif {[reroutable [find_net $name]]} {
            lappend others $name
        } else {
            lappend others ""
        }
    }
    if {![llength $mine]} {
        continue
    }
    incr own
    puts "eco_chip: marker $kind on $layer at ($mx1, $my1) - ($mx2, $my2) between [join $sources {, }]"
    if {[llength $others] && "" ni $others} {
        lappend reroute {*}$others
        continue
    }
    foreach name $mine {
        foreach iterm [[find_net $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[string match spare_* [[$iterm getInst] getName]]
                    && [um [$box xMin]] <= $mx2 + 2.0 && [um [$box xMax]] >= $mx1 - 2.0
                    && [um [$box yMin]] <= $my2 + 2.0 && [um [$box yMax]] >= $my1 - 2.0} {
                lappend avoid [[$iterm getInst] getName]
            }
        }
    }
}
puts "eco_chip: [dict size $markers] markers around the change, $own on touched nets"
if {$own} {
    set file [open $eco/avoid.txt a]
    puts $file [join [lsort -unique $avoid] \n]
    close $file
    set file [open $eco/reroute.txt a]
    puts $file [join [lsort -unique $reroute] \n]
    close $file
    error "eco_chip: $own markers on touched nets; spares left out of the next attempt: [lsort -unique $avoid]; released nets routed again in it: [lsort -unique $reroute]"
}

write_db $eco/7_eco.odb
write_def $eco/7_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $eco/7_eco.v
puts "eco: wrote $eco/7_eco.odb"
