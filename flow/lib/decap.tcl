# Repair after the spares stage adds and moves cells, which left 200 um windows under 8% decap
# (route-5 on global routes: 4 of 1,774, least 5.3%). Each window under 8.5% gets decap cells in
# the free sites of its rows up to 9%. Cells are counted by center in bins of 50 um, as the
# layout check counts them.
proc top_up_decap {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bin [dbu 50.0]
    set columns [expr {int(ceil(double([$core dx]) / $bin))}]
    set rows [expr {int(ceil(double([$core dy]) / $bin))}]
    set masters [lmap name {sg13g2_decap_8 sg13g2_decap_4} {[ord::get_db] findMaster $name}]

    # cell and decap area by bin, and the taken spans of each row
    array set cells {}
    array set decap {}
    array set spans {}
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[$cell isBlock] || ![$cell isCore]} {
            continue
        }
        set box [$inst getBBox]
        lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
        set is_decap [string match sg13g2_decap_* [$cell getName]]
        if {!$is_decap && [$cell getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            continue
        }
        set i [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
        set j [expr {min($rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
        set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
        if {$is_decap} {
            set decap($i,$j) [expr {[info exists decap($i,$j)] ? $decap($i,$j) + $area : $area}]
        } else {
            set cells($i,$j) [expr {[info exists cells($i,$j)] ? $cells($i,$j) + $area : $area}]
        }
    }

    set sorted_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
    set added 0
    set topped 0
    set short 0
    for {set i 0} {$i + 4 <= $columns} {incr i} {
        for {set j 0} {$j + 4 <= $rows} {incr j} {
            set cell_sum 0.0
            set decap_sum 0.0
            for {set di 0} {$di < 4} {incr di} {
                for {set dj 0} {$dj < 4} {incr dj} {
                    set key [expr {$i + $di}],[expr {$j + $dj}]
                    if {[info exists cells($key)]} {
                        set cell_sum [expr {$cell_sum + $cells($key)}]
                    }
                    if {[info exists decap($key)]} {
                        set decap_sum [expr {$decap_sum + $decap($key)}]
                    }
                }
            }
            if {$cell_sum == 0 || $decap_sum >= 0.085 * $cell_sum} {
                continue
            }
            incr topped

            # free sites of the window's rows, from the bottom row up
            set x0 [expr {[$core xMin] + $i * $bin}]
            set x1 [expr {$x0 + 4 * $bin}]
            set y0 [expr {[$core yMin] + $j * $bin}]
            set y1 [expr {$y0 + 4 * $bin}]
            foreach row $sorted_rows {
                if {$decap_sum >= 0.09 * $cell_sum} {
                    break
                }
                set box [$row getBBox]
                if {[$box yMin] < $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
                    continue
                }
                set site [[$row getSite] getWidth]
                set taken [lsort -integer -index 0 [expr {[info exists spans([$box yMin])] ? $spans([$box yMin]) : {}}]]
                lappend taken [list [$box xMax] [$box xMax]]
                set from [$box xMin]
                foreach span $taken {
                    lassign $span start end
                    set x [expr {[$box xMin] + int(ceil(double(max($from, $x0) - [$box xMin]) / $site)) * $site}]
                    foreach master $masters {
                        set width [$master getWidth]
                        set decap_area [expr {[um $width] * [um [$master getHeight]]}]
                        while {$x + $width <= min($start, $x1) && $decap_sum < 0.09 * $cell_sum} {
                            set inst [odb::dbInst_create $block $master decap_top_up_[incr added]]
                            $inst setOrient [$row getOrient]
                            $inst setLocation $x [$box yMin]
                            $inst setPlacementStatus FIRM
                            lappend spans([$box yMin]) [list $x [expr {$x + $width}]]
                            set bi [expr {min($columns - 1, ($x + $width / 2 - [$core xMin]) / $bin)}]
                            set bj [expr {min($rows - 1, ([$box yMin] + [$master getHeight] / 2 - [$core yMin]) / $bin)}]
                            set decap($bi,$bj) [expr {[info exists decap($bi,$bj)] ? $decap($bi,$bj) + $decap_area : $decap_area}]
                            if {$bi >= $i && $bi < $i + 4 && $bj >= $j && $bj < $j + 4} {
                                set decap_sum [expr {$decap_sum + $decap_area}]
                            }
                            set x [expr {$x + $width}]
                        }
                    }
                    set from [expr {max($from, $end)}]
                }
            }
            if {$decap_sum < 0.08 * $cell_sum} {
                incr short
                puts [format "decap: window at (%.0f, %.0f) um stays at %.1f%% of %.0f um2" [um $x0] [um $y0] [expr {100 * $decap_sum / $cell_sum}] $cell_sum]
            }
        }
    }
    global_connect
    puts "decap: $added cells put into free sites of $topped windows under 8.5%, $short windows still under 8%"
}
