# Run in openroad: DATABASE names the database (default: the one with spares and decap), CHECK_CASE
# an optional script sourced after loading, which tests/cases uses to plant faults.
source flow/soroti/setup.tcl
source flow/lib/common.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/4_spares.odb"}]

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

if {![file exists $database]} {
    verdict database 0 "$database not found"
    puts "LAYOUT CHECK FAIL ($failures)"
    exit 1
}
load_libraries slow
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# limits of the requirements, kept apart from the flow's own settings
set decap_floor 0.08
set window_size 200.0
set spare_floor 0.02
set spare_reach 150.0
set keep_out_size 300.0
set frozen_die_side 2992.0

# standard cells are every core cell but decap, filler, tap and antenna cells: logic, buffers,
# clock tree, tie cells and spares
proc kind {master} {
    global kind_of
    set name [$master getName]
    if {![info exists kind_of($name)]} {
        if {[$master isBlock]} {
            set kind_of($name) macro
        } elseif {![$master isCore]} {
            set kind_of($name) other
        } elseif {[string match sg13g2_decap_* $name]} {
            set kind_of($name) decap
        } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            set kind_of($name) physical
        } else {
            set kind_of($name) cell
        }
    }
    return $kind_of($name)
}

proc area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc cell_and_macro_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        switch [kind $master] {
            cell {
                set cells [expr {$cells + [area $master]}]
            }
            macro {
                set macros [expr {$macros + [area $master]}]
            }
        }
    }
    return [list $cells $macros]
}

# one pass over the instances: cell and decap area in bins of 50 um by cell center, flip-flops,
# spare groups, instances for the spare share, cells in the keep-out
set core [$block getCoreArea]
set keep_left [$core xMin]
set keep_top [$core yMax]
set keep_right [expr {$keep_left + [dbu $keep_out_size]}]
set keep_bottom [expr {$keep_top - [dbu $keep_out_size]}]
set bin [dbu 50.0]
set bins_x [expr {int(ceil(double([$core dx]) / $bin))}]
set bins_y [expr {int(ceil(double([$core dy]) / $bin))}]
set cell_area 0.0
set decap_area 0.0
set decaps 0
set flops {}
set spares 0
set ties 0
set counted 0
set intruders {}
array set group_x {}
array set group_y {}
array set group_size {}
array set cells_in {}
array set decap_in {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set kind [kind $master]
    set box [$inst getBBox]
    if {[overlaps $box $keep_left $keep_bottom $keep_right $keep_top]} {
        lappend intruders $name
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # instances as the spare stage counts them: all but spacers (fill and decap), antenna, tap and
    # end cells, less the spare groups' own cells and tie cells
    if {[regexp {^spare_(\d+)_\d+_} $name -> group]} {
        incr spares
        set group_x($group) [expr {[info exists group_x($group)] ? $group_x($group) + $x : $x}]
        set group_y($group) [expr {[info exists group_y($group)] ? $group_y($group) + $y : $y}]
        incr group_size($group)
    } elseif {[regexp {^spare_\d+_tie\d+$} $name]} {
        incr ties
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        incr counted
        if {[string match sg13g2_*df* [$master getName]]} {
            lappend flops [list $x $y $name]
        }
    }

    if {$kind ni {cell decap}} {
        continue
    }
    set i [expr {min($bins_x - 1, max(0, ($x - [$core xMin]) / $bin))}]
    set j [expr {min($bins_y - 1, max(0, ($y - [$core yMin]) / $bin))}]
    set cell [area $master]
    if {$kind eq "decap"} {
        set decap_area [expr {$decap_area + $cell}]
        incr decaps
        set decap_in($i,$j) [expr {[info exists decap_in($i,$j)] ? $decap_in($i,$j) + $cell : $cell}]
    } else {
        set cell_area [expr {$cell_area + $cell}]
        set cells_in($i,$j) [expr {[info exists cells_in($i,$j)] ? $cells_in($i,$j) + $cell : $cell}]
    }
}

# decap share of the standard-cell area
set share [expr {$cell_area > 0 ? $decap_area / $cell_area : 0.0}]
puts [format "FIGURE decap_share_pct %.2f" [expr {100 * $share}]]
verdict decap_share [expr {$decaps > 0 && $share >= $decap_floor}] \
    [format "%d decap cells, %.0f um2 against %.0f um2 of standard cells, %.2f%% (at least %.0f%%)" \
        $decaps $decap_area $cell_area [expr {100 * $share}] [expr {100 * $decap_floor}]]

# windows of 4 x 4 bins (200 um) stepped by one bin from the core's lower left corner; the last
# column and row of bins is cut by the core edge. A window counts when it holds standard cells.
set span [expr {int(round($window_size / 50.0))}]
set windows 0
set short {}
set worst Inf
set worst_window {}
for {set i 0} {$i + $span <= $bins_x} {incr i} {
    for {set j 0} {$j + $span <= $bins_y} {incr j} {
        set cells 0.0
        set decap 0.0
        for {set di 0} {$di < $span} {incr di} {
            for {set dj 0} {$dj < $span} {incr dj} {
                set key [expr {$i + $di}],[expr {$j + $dj}]
                if {[info exists cells_in($key)]} {
                    set cells [expr {$cells + $cells_in($key)}]
                }
                if {[info exists decap_in($key)]} {
                    set decap [expr {$decap + $decap_in($key)}]
                }
            }
        }
        if {$cells == 0} {
            continue
        }
        incr windows
        set ratio [expr {$decap / $cells}]
        set corner [format "(%.0f, %.0f)" [expr {[um [$core xMin]] + 50.0 * $i}] [expr {[um [$core yMin]] + 50.0 * $j}]]
        if {$ratio < $decap_floor} {
            lappend short $corner
        }
        if {$ratio < $worst} {
            set worst $ratio
            set worst_window [format "%s um, %.1f%% of %.0f um2" $corner [expr {100 * $ratio}] $cells]
        }
    }
}
if {!$windows || !$decaps} {
    verdict decap_windows 0 "$windows windows with standard cells, $decaps decap cells"
} else {
    puts "FIGURE decap_windows_short [llength $short]"
    puts [format "FIGURE decap_worst_window_pct %.2f" [expr {100 * $worst}]]
    verdict decap_windows [expr {![llength $short]}] \
        "[llength $short] of $windows windows under [expr {round(100 * $decap_floor)}]%, least at $worst_window [lrange $short 0 3]"
}

# spare share
set groups [array names group_size]
set spare_share [expr {$counted > 0 ? double($spares) / $counted : 0.0}]
puts [format "FIGURE spare_share_pct %.2f" [expr {100 * $spare_share}]]
verdict spare_share [expr {$spares > 0 && $spare_share >= $spare_floor}] \
    [format "%d spare cells in %d groups (%d tie cells aside) against %d instances, %.2f%% (at least %.0f%%)" \
        $spares [llength $groups] $ties $counted [expr {100 * $spare_share}] [expr {100 * $spare_floor}]]

# spare reach, from each flip-flop's center to the center of the nearest group, which is the mean
# of its cells' centers
set centers {}
foreach group $groups {
    lappend centers [list [expr {double($group_x($group)) / $group_size($group)}] [expr {double($group_y($group)) / $group_size($group)}]]
}
set reach [dbu $spare_reach]
set far {}
set furthest 0.0
set furthest_flop ""
foreach flop $flops {
    lassign $flop x y name
    set nearest Inf
    foreach center $centers {
        lassign $center cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $reach} {
        lappend far $name
    }
    if {$nearest > $furthest} {
        set furthest $nearest
        set furthest_flop $name
    }
}
if {![llength $centers] || ![llength $flops]} {
    verdict spare_reach 0 "[llength $centers] spare groups and [llength $flops] flip-flops"
} else {
    puts [format "FIGURE spare_reach_um %.1f" [um $furthest]]
    verdict spare_reach [expr {![llength $far]}] \
        [format "%d of %d flip-flops further than %.0f um from a group, the furthest %.1f um (%s)" \
            [llength $far] [llength $flops] $spare_reach [um $furthest] $furthest_flop]
}

# keep-out in the core's northwest corner: cells of any kind, then shapes below TopMetal1
verdict keep_out_cells [expr {![llength $intruders]}] \
    "[llength $intruders] instances inside the $keep_out_size um keep-out [lrange $intruders 0 2]"

set tech [ord::get_db_tech]
set ceiling [[$tech findLayer TopMetal1] getNumber]
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box $keep_left $keep_bottom $keep_right $keep_top]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getNumber] < $ceiling} {
                lappend shapes "[$net getName]/[$layer getName]"
            }
        }
    }
}

# signal wires shape by shape, where a via's path layer is its lower one
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[overlaps $shape $keep_left $keep_bottom $keep_right $keep_top]} {
                set layer [$path_shape cget -layer]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [$via getBottomLayer]
                }
                if {[$layer getNumber] < $ceiling} {
                    lappend shapes "[$net getName]/[$layer getName]"
                }
            }
        }
    }
}

foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[overlaps [$fill getRect] $keep_left $keep_bottom $keep_right $keep_top] && [$layer getNumber] < $ceiling} {
        lappend shapes "fill/[$layer getName]"
    }
}
set shapes [lsort -unique $shapes]
verdict keep_out_wires [expr {![llength $shapes]}] \
    "[llength $shapes] nets and layers with shapes below TopMetal1 inside the keep-out [lrange $shapes 0 3]"

# signal wires on Metal1 to Metal5 only; the ports' pins on the bond pads are not wires
set signal_top [[$tech findLayer Metal5] getNumber]
set high {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set layer [$path_shape cget -layer]
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getTopLayer]
            }
            if {[$layer getNumber] > $signal_top} {
                lappend high "[$net getName]/[$layer getName]"
            }
        }
    }
}
set high [lsort -unique $high]
verdict signal_wires [expr {![llength $high]}] "[llength $high] signal nets with wires above Metal5 [lrange $high 0 3]"

# utilization: standard cells and macros over the core less the keep-out, as the Soroti-RCU plan
# defines it (Sizes and margins)
set free_core [expr {[um [$core dx]] * [um [$core dy]] - $keep_out_size ** 2}]
lassign [cell_and_macro_area $block] cells macros
puts [format "FIGURE utilization_pct %.1f" [expr {100 * ($cells + $macros) / $free_core}]]

# die outline: fixed once at RTL freeze, so every pass is held to it and its utilization is reported
set io_offset [expr {$bond_pad_size + $seal_ring_offset}]
set pad_limited [expr {2 * ($io_offset + $pad_height) + $pads_per_side * $pad_width + ($pads_per_side + 1) * $pad_gap}]
puts [format "FIGURE die_side_pad_limited_um %.1f" $pad_limited]
set die [$block getDieArea]
set die_x [um [$die dx]]
set die_y [um [$die dy]]
puts [format "FIGURE die_area_um2 %.0f" [expr {$die_x * $die_y}]]
verdict die_size [expr {abs($die_x - $frozen_die_side) < 0.001 && abs($die_y - $frozen_die_side) < 0.001 && $frozen_die_side >= $pad_limited}] \
    [format "die %.3f x %.3f um against the frozen %.1f um square, pad ring needs %.1f um" $die_x $die_y $frozen_die_side $pad_limited]

if {$failures} {
    puts "LAYOUT CHECK FAIL ($failures)"
    exit 1
}
puts "LAYOUT CHECK PASS"
exit 0
