# Run in openroad: CHECK_DB names the database (default: the placed one), CHECK_CASE an optional
# script sourced after loading, which tests/cases uses to plant faults.
source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
load_libraries slow
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc overlaps {box left bottom right top} {
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# settings
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set low [lsearch -exact $layers [lindex $signal_layers 0]]
set high [lsearch -exact $layers [lindex $signal_layers end]]
verdict signal_layers [expr {$low >= 0 && $high == 4}] "signals on [join $signal_layers -], Metal1 to Metal5 allowed, Metal5 on top"
verdict keep_out_settings [expr {$keep_out_size == 300.0 && $keep_out_layers eq $layers}] \
    "$keep_out_size um on [join $keep_out_layers {, }]"
verdict macro_settings [expr {$macro_halo >= 40.0 && [llength [lsearch -all -inline -not -regexp $macro_orientations {^(R0|MX)$}]] == 0}] \
    "halo $macro_halo um, orientations $macro_orientations"

# utilization: cells and macros over the core, filler cells aside. After the clock tree, spares and
# decap add about five points, 71% still routed without overflow or violations (run route-1)
set max_utilization 0.68
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isCore] && [$master getType] ne "CORE_SPACER") || [$master isBlock]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization <= $max_utilization}] \
    [format "%.1f%% of a %.0f x %.0f um core (at most %.0f%%)" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] [expr {100 * $max_utilization}]]

# keep-out in the core's northwest corner
set left [$core xMin]
set top [$core yMax]
set right [expr {$left + [dbu $keep_out_size]}]
set bottom [expr {$top - [dbu $keep_out_size]}]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $left $bottom $right $top]} {
        lappend intruders [$inst getName]
    }
}
verdict keep_out_cells [expr {![llength $intruders]}] "[llength $intruders] instances inside the keep-out [lrange $intruders 0 2]"
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top && ![$blockage isSoft]} {
        set covered 1
    }
}
verdict keep_out_placement $covered "placement blockage over the keep-out"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing [lmap layer $layers {expr {$layer in $blocked ? [continue] : $layer}}]
verdict keep_out_routing [expr {![llength $missing]}] "routing blockages on [lsort -unique $blocked], none on {$missing}"
set wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![overlaps $wire $left $bottom $right $top]} {
                continue
            }
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set name [[$via getBottomLayer] getName]
            } else {
                set name [[$wire getTechLayer] getName]
            }
            if {$name in $layers} {
                lappend wires "[$net getName]/$name"
            }
        }
    }
}
set wires [lsort -unique $wires]
verdict keep_out_wires [expr {![llength $wires]}] "[llength $wires] nets and layers below TopMetal1 inside the keep-out [lrange $wires 0 3]"

# pads against the plan's pad table
set table {}
set file [open doc/plan.rst]
set lines [split [read $file] \n]
close $file
set start [lsearch -regexp $lines {^\s*\* - Slot\s*$}]
set row {}
foreach line [lrange $lines $start end] {
    if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
        if {[llength $row]} {
            lappend table $row
        }
        set row [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
        lappend row [string trim $cell]
    } elseif {[regexp {^\S} $line]} {
        break
    }
}
lappend table $row
set expected {}
foreach row [lrange $table 1 end] {
    set slot [lindex $row 0]
    foreach side {north east south west} letter {n e s w} name [lrange $row 1 4] {
        if {$name in {VDD VSS IOVDD IOVSS}} {
            dict lappend expected $side "pad_[string tolower $name]_$letter$slot"
        } else {
            dict lappend expected $side "pad_[string map {[ _ ] {}} $name]"
        }
    }
}
set die [$block getDieArea]
set found {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {[$die yMax] - $y}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {$x - [$die xMin]}]]
    set side [lindex {north east south west} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
    set along [expr {$side in {north south} ? $x : -$y}]
    dict lappend found $side [list $along [$inst getName]]
}
foreach side {north east south west} {
    set actual [lmap entry [lsort -integer -index 0 [dict get $found $side]] {lindex $entry 1}]
    set wanted [dict get $expected $side]
    set first [lsearch -exact [lmap a $actual b $wanted {expr {$a eq $b}}] 0]
    verdict pads_$side [expr {$actual eq $wanted}] \
        [expr {$first < 0 ? "[llength $actual] pads in the plan's order" : "slot [expr {$first + 1}] holds [lindex $actual $first], the plan has [lindex $wanted $first]"}]
}

# memories: orientation and halo
set macros {}
set wrong {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] ni $macro_orientations} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
}
verdict macro_orientation [expr {[llength $macros] == 12 && ![llength $wrong]}] "[llength $macros] macros, [llength $wrong] not in R0 or MX [lindex $wrong 0]"
set halo [dbu $macro_halo]
set crowding {}
foreach macro $macros {
    set box [$macro getBBox]
    set edges [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore] && [overlaps [$inst getBBox] {*}$edges]} {
            lappend crowding "[$inst getName] near [$macro getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$edges]} {
            lappend crowding "row [$row getName] near [$macro getName]"
        }
    }
}
set open {}
foreach macro $macros {
    set box [$macro getBBox]
    set covered 0
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] eq "Metal5" && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]
            && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open [$macro getName]
    }
}
verdict macro_routing [expr {![llength $open]}] "[llength $open] macros without a Metal5 routing blockage over them [lindex $open 0]"
verdict macro_halo [expr {![llength $crowding]}] "[llength $crowding] cells or rows within $macro_halo um of a macro [lindex $crowding 0]"

# memories: fixed, inside the core, clear of each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set misplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {![$inst isFixed] || !$inside} {
        lappend misplaced [$inst getName]
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend misplaced [$inst getName]
        }
    }
}
verdict macro_legal [expr {![llength $misplaced]}] "[llength $macros] macros, [llength [lsort -unique $misplaced]] loose, outside the core or overlapping [lrange [lsort -unique $misplaced] 0 2]"

# supplies: every supply pin on its net, and each net's shapes in one piece
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected [$iterm getName]
        }
    }
}
verdict supply_pins [expr {![llength $unconnected]}] "[llength $unconnected] supply pins off their net [lrange $unconnected 0 2]"
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} result] && $result == 1}]
    verdict supply_$net $connected "shapes of $net connected and fed from its terminals"
}

# the core supplies come from six VDD and six VSS pads, whose pins must be on the core's nets
foreach {net master pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
    set feeding 0
    set pads 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        incr pads
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
            incr feeding
        }
    }
    verdict supply_pads_$net [expr {$pads == 6 && $feeding == 6}] "$feeding of $pads $master pads on $net"
}

# scan chains, traced from each scan-in pad through buffers and hold delay cells to its scan-out
# pad; the scan hold stage puts delay cells (dlygate4sd3_1, A to X) into short scan paths, which the
# final database has and the placed one has not
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate4sd3)_\d+$} [[$inst getMaster] getName]]} {
            lappend found {*}[loads [pin_net $inst X]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc reaches {net target depth} {
    foreach iterm [loads $net] {
        if {$iterm eq $target} {
            return 1
        }
        set inst [$iterm getInst]
        if {$depth > 0 && ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $target [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

lassign [scan_candidates] - roots_of
set chained {}
set chains 0
set problems {}
foreach k {0 1 2 3} station {C M Y K} {
    set net [scan_net pad_TILE_DATA_$k p2c]
    set length 0
    set last ""
    while 1 {
        set next {}
        foreach iterm [loads $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set last [lindex $next 0]
        if {[dict exists $chained $last]} {
            lappend problems "chain $k loops at [$last getName]"
            break
        }
        dict set chained $last $k
        incr length
        if {[lsearch -glob [dict get $roots_of $last] pad_TCK*] >= 0} {
            lappend problems "chain $k holds TCK flop [$last getName]"
        }
        set net [pin_net $last Q]
        if {$net eq "NULL"} {
            break
        }
    }
    set target [[$block findInst pad_PIX_DATA_${station}_0] findITerm c2p]
    if {$last eq "" || ![reaches $net $target 3]} {
        lappend problems "chain $k from TILE_DATA\[$k\] does not reach PIX_DATA_${station}\[0\] after $length flops"
        continue
    }
    if {[string match $sync_first_stage [$last getName]] || [first_stage $last $roots_of]} {
        lappend problems "chain $k ends on synchronizer stage [$last getName]"
    }
    incr chains
    puts "     chain $k: TILE_DATA\[$k\] to PIX_DATA_${station}\[0\], $length flops"
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $chained $inst]} {
        incr loose
    }
}
verdict scan_chains [expr {$chains == $scan_chains && ![llength $problems] && !$loose}] \
    "$chains of $scan_chains chains, [dict size $chained] flops chained, $loose scan flops on none [lindex $problems 0]"

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
