proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# pads that a clock pin traces back to, through buffers, inverters, clock gates and muxes;
# a pad reached through an odd number of inverters is marked with a trailing "!"
proc clock_roots {net {depth 0}} {
    global clock_roots_of
    if {[info exists clock_roots_of($net)]} {
        return $clock_roots_of($net)
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || $depth > 12} {
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        return [list [$inst getName]]
    }
    if {[string match sg13g2_*df* $master]} {
        return [list flop]
    }
    set roots {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && !([string match sg13g2_*lgcp* $master] && $pin ne "CLK")} {
            lappend roots {*}[clock_roots [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    if {[string match sg13g2_inv_* $master]} {
        set roots [lmap root $roots {expr {[string index $root end] eq "!" ? [string range $root 0 end-1] : "$root!"}}]
    }
    set clock_roots_of($net) [lsort -unique $roots]
    return $clock_roots_of($net)
}

# flops that shift in test mode: rising-edge flops of the CLK tree, which also feeds the TILE_CLK
# tree in TEST_MODE; TCK flops stay out so that the TAP works during test
proc scan_candidates {} {
    global scan_flops clock_roots_of
    array unset clock_roots_of
    set found {}
    set roots_of {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $scan_flops $master] < 0} {
            continue
        }
        set roots [clock_roots [pin_net $inst CLK]]
        dict set roots_of $inst $roots
        if {"pad_CLK" in $roots && [lsearch -glob $roots pad_TCK*] < 0 && [lsearch -glob $roots *!] < 0} {
            lappend found $inst
        }
    }
    return [list $found $roots_of]
}

# a flop whose data comes straight from a pad or from a flop of another clock domain
proc first_stage {inst roots_of} {
    global sync_first_stage
    if {[string match $sync_first_stage [$inst getName]]} {
        return 1
    }
    set driver [net_driver [pin_net $inst D]]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [net_driver [pin_net [$driver getInst] A]]
    }
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        return 1
    }
    if {[dict exists $roots_of $source]} {
        return [expr {[dict get $roots_of $source] ne [dict get $roots_of $inst]}]
    }
    return 0
}

proc scan_net {pad pin} {
    return [pin_net [[ord::get_db_block] findInst $pad] $pin]
}

# swap every candidate for its scan twin, keeping its name and nets; scan enable from SCAN_EN
proc scan_replace_flops {} {
    global reports
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [scan_candidates] candidates roots_of
    set enable [scan_net pad_SCAN_EN p2c]
    set count 0
    foreach inst $candidates {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master]]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    set flops [llength [dict keys $roots_of]]
    puts "scan: $count of $flops flops replaced by scan flops"
    set file [open $reports/scan_replace.txt w]
    puts $file "flops $flops\nscan_flops $count"
    close $file
}

# input of the scan-out mux ahead of a pad: the pin that synthesis tied low
proc scan_out_pin {pad} {
    set frontier [list [scan_net $pad c2p]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $frontier {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set source [net_driver [$iterm getNet]]
                if {$source ne "NULL" && [string match sg13g2_tielo [[[$source getInst] getMaster] getName]]} {
                    return $iterm
                }
                lappend next [$iterm getNet]
            }
        }
        set frontier $next
    }
    error "scan: no tied scan-out input ahead of $pad"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# order the flops of one chain in bands across the way to its scan-out pad, so that it ends there
proc serpentine {flops pad band} {
    set box [[[ord::get_db_block] findInst $pad] getBBox]
    set pad_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pad_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set north_south [expr {[$box getDX] < [$box getDY]}]
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set across [expr {$north_south ? $y : $x}]
        set along [expr {$north_south ? $x : $y}]
        set index [expr {int($across / $band)}]
        lappend keyed [list $index [expr {$index % 2 ? -$along : $along}] $inst $x $y]
    }
    set ordered [lsort -real -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    lassign [lindex $ordered 0] - - - first_x first_y
    lassign [lindex $ordered end] - - - last_x last_y
    if {hypot($first_x - $pad_x, $first_y - $pad_y) < hypot($last_x - $pad_x, $last_y - $pad_y)} {
        set ordered [lreverse $ordered]
    }
    return [lmap entry $ordered {lindex $entry 2}]
}

# four chains from TILE_DATA[k] to their stations' pads: the die is cut into four sectors by angle
# around its southwest core corner, from the northwest (chain 0, station C) to the southeast (chain 3,
# station K), with equal numbers of flops
proc scan_stitch {scan_in scan_out} {
    global reports
    set block [ord::get_db_block]
    set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
    set core [$block getCoreArea]
    set origin_x [um [$core xMin]]
    set origin_y [um [$core yMin]]
    set roots_of [lindex [scan_candidates] 1]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            lassign [location $inst] x y
            lappend flops [list [expr {atan2($y - $origin_y, $x - $origin_x)}] $inst]
        }
    }
    set flops [lmap entry [lsort -real -decreasing -index 0 $flops] {lindex $entry 1}]
    set chains [llength $scan_in]
    set total [llength $flops]
    set file [open $reports/scan_chains.txt w]
    for {set k 0} {$k < $chains} {incr k} {
        set first [expr {$k * $total / $chains}]
        set last [expr {($k + 1) * $total / $chains - 1}]
        set chain [serpentine [lrange $flops $first $last] [lindex $scan_out $k] 60.0]

        # no chain may end on a synchronizer's first stage
        set end [llength $chain]
        while {[first_stage [lindex $chain [incr end -1]] $roots_of]} {}
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

        set net [scan_net [lindex $scan_in $k] p2c]
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${k}_[lsearch -exact $chain $inst]"]
                $q connect $net
            }
        }
        set tied [scan_out_pin [lindex $scan_out $k]]
        set tie [[net_driver [$tied getNet]] getInst]
        $tied disconnect
        $tied connect $net
        if {[llength [[[$tie findITerm L_LO] getNet] getITerms]] == 1} {
            odb::dbInst_destroy $tie
        }
        puts "scan: chain $k from [lindex $scan_in $k] to [lindex $scan_out $k], [llength $chain] flops, ends at [[lindex $chain end] getName]"
        puts $file "chain $k [lindex $scan_in $k] [lindex $scan_out $k] [llength $chain]"
    }
    close $file
}
