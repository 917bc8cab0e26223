# a net by the name that a report prints, whose brackets the database may hold escaped
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# A released net that may be routed again beside the change: a signal net, or the clock leaf of a
# spare group, whose wire the frozen clock tree does not hold.
proc reroutable {net} {
    return [expr {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" || [string match spare_*_clock* [$net getName]])}]
}

proc is_sequential {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# a net seen through the repeaters that repair put on it
proc source_net {net} {
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# flip-flops by register name, as synthesis wrote them: the instance name less its escapes and
# the mapped cell's suffix
proc flop_named {register} {
    if {![info exists ::registers]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[is_sequential $inst]} {
                set name [string map {\\ ""} [$inst getName]]
                regsub {\$_[A-Z0-9_]+_$} $name "" name
                lappend ::registers($name) $inst
            }
        }
    }
    if {![info exists ::registers($register)] || [llength $::registers($register)] != 1} {
        error "eco: no single flip-flop holds register $register"
    }
    return [lindex $::registers($register) 0]
}

# combinational fan-in of a net up to registers and ports, buffers seen through; a dict from each
# net of the cone to its distance in gates
proc fan_in {net {limit 32}} {
    set cone [dict create [source_net $net] 0]
    set front [list [source_net $net]]
    for {set level 1} {$level <= $limit && [llength $front]} {incr level} {
        set next {}
        foreach item $front {
            set driver [driver_of $item]
            if {$driver eq "NULL" || [is_sequential $driver]} {
                continue
            }
            foreach input [input_nets $driver] {
                set input [source_net $input]
                if {![dict exists $cone $input]} {
                    dict set cone $input $level
                    lappend next $input
                }
            }
        }
        set front $next
    }
    return $cone
}

# registers that a net depends on
proc support {net {limit 32}} {
    set registers {}
    dict for {item level} [fan_in $net $limit] {
        set driver [driver_of $item]
        if {$driver ne "NULL" && [is_sequential $driver]} {
            lappend registers [$driver getName]
        }
    }
    return [lsort -unique $registers]
}

# The reset pin of the released flip-flop nearest a point among those whose reset comes from the
# same source, through buffers, as a given net, on a branch that can take one more load within the
# fanout limit (8). Taking the nearest branch keeps the spare's new reset wire short, where a far
# one gave the spare's own gate an antenna ratio over the limit.
proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc nearest_reset {net point {fanout_limit 8}} {
    set source [source_net $net]
    set nearest Inf
    set best NULL
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] || ![is_sequential $inst]} {
            continue
        }
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [set candidate [$iterm getNet]] eq "NULL"} {
            continue
        }
        set length [distance [center_of $inst] $point]
        if {$length < $nearest && [source_net $candidate] eq $source && [loads_of $candidate] < $fanout_limit} {
            set nearest $length
            set best $candidate
        }
    }
    if {$best eq "NULL"} {
        error "eco: no branch of reset [$net getName] can take another load"
    }
    return $best
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# spare cells by kind, each still with every input on a tie cell and its output open
proc spare_pool {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_[0-9]+_[0-9]+_(.*)$} [$inst getName] -> kind]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
                    && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
                set free 0
            }
        }
        if {$free} {
            lappend ::spares($kind) $inst
        }
    }
}

# Instances by bins of 10 um, for the neighbourhood of a spare
proc instance_bins {} {
    set bin [dbu 10.0]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [center_of $inst] x y
        lappend ::instance_bin([expr {$x / $bin}],[expr {$y / $bin}]) $inst
    }
}

# A spare whose open output the release's Metal2 already crosses is crowded. The release kept no
# access point for a pin without a net, so the router reaches that pin unplanned and left shorts
# there against wires that the change may not move (route-7). Wires of the nets of nearby cells
# are searched, other than the spare's own tie nets, which the change trims or routes again.
proc crowded {spare} {
    if {![info exists ::instance_bin]} {
        instance_bins
    }
    set tech [ord::get_db_tech]
    set metal2 [$tech findLayer Metal2]
    set halo [dbu 0.4]
    set pins {}
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [llength [$iterm getPrefAccessPoints]]} {
            continue
        }
        set box [$iterm getBBox]
        lappend pins [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set own {}
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend own [$iterm getNet]
        }
    }
    set bin [dbu 10.0]
    lassign [center_of $spare] x y
    set nets {}
    for {set i [expr {$x / $bin - 1}]} {$i <= $x / $bin + 1} {incr i} {
        for {set j [expr {$y / $bin - 1}]} {$j <= $y / $bin + 1} {incr j} {
            if {![info exists ::instance_bin($i,$j)]} {
                continue
            }
            foreach inst $::instance_bin($i,$j) {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $own} {
                        dict set nets $net 1
                    }
                }
            }
        }
    }
    set path [odb::new_dbWirePath]
    set item [odb::new_dbWirePathShape]
    set walker [odb::new_dbWirePathItr]
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    if {[$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2} {
                        continue
                    }
                } elseif {[$shape getTechLayer] ne $metal2} {
                    continue
                }
                foreach pin $pins {
                    lassign $pin x1 y1 x2 y2
                    if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# The free spare of a kind nearest a point, taken out of the pool. A crowded spare is passed over
# while another of the kind lies within 40 um more, and the nearest is the fallback. A longer
# reach stretches the wires to the gate past the antenna limit.
proc take_spare {kind point} {
    if {![llength $::spares($kind)]} {
        error "eco: no free spare $kind"
    }
    set order [lsort -integer -index 1 [lmap inst $::spares($kind) {list $inst [distance [center_of $inst] $point]}]]
    set choice [lindex $order 0 0]
    set reach [expr {[lindex $order 0 1] + [dbu 40.0]}]
    foreach candidate $order {
        lassign $candidate inst length
        if {$length > $reach} {
            break
        }
        if {![crowded $inst]} {
            set choice $inst
            break
        }
        puts "eco: spare [$inst getName] passed over, the release's Metal2 crosses its output"
    }
    if {$choice eq [lindex $order 0 0] && [crowded $choice]} {
        puts "eco: spare [$choice getName] taken although crowded, no other $kind within reach"
    }
    set index [lsearch -exact $::spares($kind) $choice]
    set ::spares($kind) [lreplace $::spares($kind) $index $index]
    return $choice
}

# The free buffer within reach of a point that gets nearest a target, passing over crowded ones.
# Without one the buffer nearest the point of the line at the reach is taken.
proc take_repeater {from to reach} {
    set left [distance $from $to]
    set order {}
    foreach inst $::spares(buf_1) {
        set center [center_of $inst]
        if {[distance $from $center] <= $reach && [distance $center $to] < $left} {
            lappend order [list $inst [distance $center $to]]
        }
    }
    foreach candidate [lsort -integer -index 1 $order] {
        set inst [lindex $candidate 0]
        if {[crowded $inst]} {
            puts "eco: spare [$inst getName] passed over, the release's Metal2 crosses its output"
            continue
        }
        set index [lsearch -exact $::spares(buf_1) $inst]
        set ::spares(buf_1) [lreplace $::spares(buf_1) $index $index]
        return $inst
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set point [list [expr {$x0 + ($x1 - $x0) * $reach / $left}] [expr {$y0 + ($y1 - $y0) * $reach / $left}]]
    puts "eco: no free buffer within reach of ([join [lmap v $from {format %.1f [um $v]}] {, }]), the nearest to the line is taken"
    return [take_spare buf_1 $point]
}

proc output_mterm {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return $mterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [sta_pin $iterm]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc depends_on {net names} {
    foreach register [support $net] {
        if {$register in $names} {
            return 1
        }
    }
    return 0
}

# The event that steps a counter is found from the nets that every bit of the counter reads. The
# one nearest the flip-flops is the counter's enable; where it depends on the counter itself
# (saturation), the inputs of its gate that don't are the event's terms. With the counter at zero
# the enable equals the event, so case analysis on the terms gives the event's function. Returns
# the terms, each with the value it has during an underrun; the event is their AND.
proc event_terms {flops} {
    set names [lmap flop $flops {$flop getName}]
    set common {}
    foreach flop $flops {
        set cone [fan_in [[$flop findITerm D] getNet]]
        if {![llength $common]} {
            set common $cone
            continue
        }
        set kept [dict create]
        dict for {net level} $common {
            if {[dict exists $cone $net]} {
                dict set kept $net [expr {max($level, [dict get $cone $net])}]
            }
        }
        set common $kept
    }
    set enable NULL
    set nearest Inf
    dict for {net level} $common {
        set driver [driver_of $net]
        if {$level == 0 || $level >= $nearest || $driver eq "NULL" || [is_sequential $driver]} {
            continue
        }
        set outside 0
        foreach register [support $net] {
            if {$register ni $names} {
                set outside 1
                break
            }
        }
        if {$outside} {
            set enable $net
            set nearest $level
        }
    }
    if {$enable eq "NULL"} {
        error "eco: no enable is common to the bits of [lindex $names 0]"
    }
    if {![depends_on $enable $names]} {
        set terms [list $enable]
    } else {
        set terms {}
        foreach input [input_nets [driver_of $enable]] {
            set input [source_net $input]
            if {![depends_on $input $names] && $input ni $terms} {
                lappend terms $input
            }
        }
    }
    if {[llength $terms] < 1 || [llength $terms] > 2} {
        error "eco: the enable [$enable getName] of [lindex $names 0] has [llength $terms] terms"
    }

    set lowest [sta_pin [[lindex $flops 0] findITerm D]]
    set outputs [lmap flop $flops {sta_pin [$flop findITerm Q]}]
    set pins [lmap term $terms {driver_pin $term}]
    set_case_analysis 0 $outputs
    set steps {}
    for {set row 0} {$row < (1 << [llength $terms])} {incr row} {
        set values {}
        for {set k 0} {$k < [llength $terms]} {incr k} {
            set value [expr {($row >> $k) & 1}]
            set_case_analysis $value [lindex $pins $k]
            lappend values $value
        }
        set step [sta::pin_sim_logic_value $lowest]
        if {$step ni {0 1}} {
            error "eco: the counter of [lindex $names 0] is not decided by [lmap term $terms {$term getName}]"
        }
        if {$step} {
            lappend steps $values
        }
        unset_case_analysis $pins
    }
    unset_case_analysis $outputs
    if {[llength $steps] != 1} {
        error "eco: the counter of [lindex $names 0] steps on [llength $steps] rows of its terms"
    }
    set result {}
    foreach term $terms value [lindex $steps 0] {
        lappend result [list $term $value]
    }
    return $result
}
