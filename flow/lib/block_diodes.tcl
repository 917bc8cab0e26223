# Diodes at the edges of the hardened blocks: the memories and the pads.
#
# The antenna rule counts a net's metal, layer by layer, against the gates that it joins, and a
# driver or diode protects only from the layer at which the metal joins it. The blocks' abstracts
# give check_antennas too little of their own wire and gates to judge a net across a block's edge:
# a memory's own wire takes up to 41% of the limit on an input, and a pad's gates and wire don't
# stand in its abstract at all. So each signal input of a block gets an sg13g2_antennanp in the row
# nearest its pin, and each cell input that a block output drives gets one beside its cell, whatever
# check_antennas reads. Each diode keeps the pin that it serves as a property, so the procedure can
# run again after each repair that adds cells, and adds diodes only for pins that have none. The
# caller legalizes and routes the new cells.

proc block_diode_targets {} {
    set block [ord::get_db_block]
    set targets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isPad]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]
                    || [llength [$net getBTerms]] > 0} {
                continue
            }
            set type [$iterm getIoType]
            if {$type eq "INPUT"} {
                lappend targets [list $iterm {*}[block_pin_place $inst $iterm]]
            } elseif {$type eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set cell [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$cell isBlock] || [$cell isPad]
                            || [$cell getType] eq "CORE_ANTENNACELL"} {
                        continue
                    }
                    set box [[$load getInst] getBBox]
                    lappend targets [list $load [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    return $targets
}

# where a block input's diode starts before legalization: below or above a memory's pin edge just
# outside its halo, where its rows begin, and for a pad at the core's edge facing the pin
proc block_pin_place {inst iterm} {
    global macro_halo
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
            set y [expr {[$box yMin] - [dbu [expr {$macro_halo + 2.0}]]}]
        } else {
            set y [expr {[$box yMax] + [dbu [expr {$macro_halo + 2.0}]]}]
        }
    }
    set x [expr {min(max($x, [$core xMin] + [dbu 2.0]), [$core xMax] - [dbu 2.0])}]
    set y [expr {min(max($y, [$core yMin] + [dbu 2.0]), [$core yMax] - [dbu 2.0])}]
    return [list $x $y]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc block_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]

    # the pins that diodes already serve, and the next free name
    set served [dict create]
    set number 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set property [odb::dbStringProperty_find $inst block_diode_pin]
        if {$property ne "NULL"} {
            dict set served [$property getValue] 1
        }
        if {[regexp {^block_diode_([0-9]+)$} [$inst getName] -> n] && $n >= $number} {
            set number [expr {$n + 1}]
        }
    }

    set added 0
    set kept 0
    foreach target [block_diode_targets] {
        lassign $target iterm x y
        set name [iterm_name $iterm]
        if {[dict exists $served $name]} {
            incr kept
            continue
        }
        set diode [odb::dbInst_create $block $master block_diode_$number]
        incr number
        odb::dbStringProperty_create $diode block_diode_pin $name
        [$diode findITerm A] connect [$iterm getNet]
        [$diode findITerm VDD] connect $vdd
        [$diode findITerm VSS] connect $vss
        # at the pin, or the cell's center; legalization takes it to the nearest free site
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        dict set served $name 1
        incr added
    }
    puts "block_diodes: $added diodes added, $kept pins already served"
    return $added
}

# At global routing, each memory signal input but the clocks gets its diode at a fixed site in the
# first four rows outside the halo, within 3 um of its pin's x where the other diodes and the
# fixed cells (decap) leave room; legalization then moves the cells that the diodes cover. A diode
# legalized with the other cells would be pushed along the crowded rows of station M's lookup
# channel, as its memory pin buffers are (up to 140 um), and the wire from the pin would run along
# the memory's edge before it reaches a diode or a driver. The clock inputs get theirs from
# block_diodes. The diodes stay FIRM, so that later legalization leaves them in place.
proc place_memory_input_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    set width [$master getWidth]
    set reach_rows 4
    set reach_x [dbu 3.0]
    set fixed 0
    set loose 0
    set number 0
    array set taken {}
    array set row_at {}
    set rows [$block getRows]
    foreach row $rows {
        lappend row_at([[$row getBBox] yMin]) $row
    }
    foreach inst [$block getInsts] {
        if {[regexp {^block_diode_([0-9]+)$} [$inst getName] -> n] && $n >= $number} {
            set number [expr {$n + 1}]
        }
        if {[$inst isFixed] && [[$inst getMaster] isCore]} {
            set box [$inst getBBox]
            if {[info exists row_at([$box yMin])]} {
                foreach row $row_at([$box yMin]) {
                    lappend taken($row) [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getIoType] ne "INPUT"
                    || [string match *CLK [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin [$iterm getBBox]
            lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm \
                [expr {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])}]]
        }
        foreach entry [lsort -integer -index 0 $pins] {
            lassign $entry x iterm below
            # the rows on the pin side, nearest first
            set candidates {}
            foreach row $rows {
                set row_box [$row getBBox]
                if {[$row_box xMin] > $x - $reach_x || [$row_box xMax] < $x + $reach_x} {
                    continue
                }
                if {$below && [$row_box yMax] <= [$box yMin]} {
                    lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row]
                } elseif {!$below && [$row_box yMin] >= [$box yMax]} {
                    lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row]
                }
            }
            set spot {}
            foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$reach_rows - 1}]] {
                set row [lindex $candidate 1]
                set row_box [$row getBBox]
                set site [[$row getSite] getWidth]
                set want [expr {[$row_box xMin] + $site * round(double($x - $width / 2 - [$row_box xMin]) / $site)}]
                for {set step 0} {$step * $site <= $reach_x && $spot eq ""} {incr step} {
                    foreach left [list [expr {$want + $step * $site}] [expr {$want - $step * $site}]] {
                        if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
                            continue
                        }
                        set free 1
                        foreach span [expr {[info exists taken($row)] ? $taken($row) : {}}] {
                            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                                set free 0
                                break
                            }
                        }
                        if {$free} {
                            set spot [list $row $left [$row_box yMin] [$row getOrient]]
                            break
                        }
                    }
                }
                if {$spot ne ""} {
                    break
                }
            }
            set diode [odb::dbInst_create $block $master block_diode_$number]
            incr number
            odb::dbStringProperty_create $diode block_diode_pin [iterm_name $iterm]
            [$diode findITerm A] connect [$iterm getNet]
            [$diode findITerm VDD] connect $vdd
            [$diode findITerm VSS] connect $vss
            if {$spot eq ""} {
                lassign [block_pin_place $inst $iterm] px py
                $diode setLocation [expr {$px - $width / 2}] $py
                $diode setPlacementStatus PLACED
                incr loose
            } else {
                lassign $spot row left bottom orientation
                lappend taken($row) [list $left [expr {$left + $width}]]
                $diode setOrient $orientation
                $diode setLocation $left $bottom
                $diode setPlacementStatus FIRM
                incr fixed
            }
        }
    }
    puts "memory input diodes: $fixed at fixed sites within [um $reach_x] um of their pins' x, $loose left to legalization"
}

# repair_antennas with the nets marked do not touch released for its run. The spares' tie nets are
# marked so, and repair_antennas stops (ODB-0373) where it would join a diode to one (route-17's
# global routing, on a spare group's tie net). A diode or a jumper changes no logic and leaves the
# spares free for a change, so each such net is released for the repair and marked again after it.
proc repair_antennas_released {args} {
    set released {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend released $net
        }
    }
    set status [catch {repair_antennas {*}$args} result options]
    foreach net $released {
        $net setDoNotTouch 1
    }
    puts "repair_antennas_released: [llength $released] do-not-touch nets released for the repair"
    return -options $options $result
}
