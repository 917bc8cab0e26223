source flow/soroti/setup.tcl
source flow/lib/common.tcl
source eco/locate.tcl
set_thread_count $threads

set eco [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "$build/eco"}]
load_libraries slow
read_db $eco/7_eco_unrouted.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set file [open $eco/touched.txt]
set names [split [string trim [read $file]] \n]
close $file

# The router routes every regular net of a database again, and a whole chip takes it over 8 GB.
# This session keeps only the surroundings of the touched nets: their global routes with a margin
# of 20 um, in bins of 10 um. Cells and wires elsewhere go, and the other nets' shapes there
# become special wires, which the router leaves as they are. The routes are written out for the
# session that holds the whole chip.
set bin [dbu 10.0]
set margin [dbu 20.0]
array set marked {}
set touched {}
foreach name $names {
    set net [$block findNet $name]
    lappend touched $net
    set on_change($net) 1
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set i [expr {([$box xMin] - $margin) / $bin}]} {$i <= ([$box xMax] + $margin) / $bin} {incr i} {
            for {set j [expr {([$box yMin] - $margin) / $bin}]} {$j <= ([$box yMax] + $margin) / $bin} {incr j} {
                set marked($i,$j) 1
            }
        }
    }
}

proc near {x1 y1 x2 y2} {
    global bin marked
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            if {[info exists marked($i,$j)]} {
                return 1
            }
        }
    }
    return 0
}

# cells away from the change; marks of do not touch are lifted, as nothing of this session is kept
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set kept 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set reaches 0
    foreach iterm [$inst getITerms] {
        if {[info exists on_change([$iterm getNet])]} {
            set reaches 1
            break
        }
    }
    if {$reaches || [near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}

# The router's patches (the RECT items of a wire) are not among the shapes that the wire path
# iterator gives, and odb's Tcl interface can't decode them, so they are read from the released
# DEF: without them this session missed spacing to the released wires' patches, which the check of
# the whole chip then found (route-8: a clock net's Metal2 patch 0.17 um from a changed wire, the
# same in every attempt). Touched nets are routed again and keep none of theirs.
set tech [ord::get_db_tech]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} [exec head -c 4096 $build/6_final.def] -> units] || $units != [$tech getDbUnitsPerMicron]} {
    error "eco_route: the released DEF's units differ from the database's"
}
set patch_lines [exec awk {
    /^NETS / {f = 1; next}
    /^END NETS/ {f = 0}
    !f {next}
    /^    - / {name = $2; gsub(/\\/, "", name); next}
    / RECT \( / {
        for (i = 1; i <= NF; i++) {
            if ($i != "RECT") continue
            if ($(i - 6) != "NEW" && $(i - 6) != "ROUTED" || $(i - 4) != "(" || $(i - 1) != ")" || $(i + 1) != "(" || $(i + 6) != ")") {
                print "UNPARSED " $0; next
            }
            print name, $(i - 5), $(i - 3) + $(i + 2), $(i - 2) + $(i + 3), $(i - 3) + $(i + 4), $(i - 2) + $(i + 5)
        }
    }
} $build/6_final.def]
array set patches {}
set patches_read 0
set patches_near 0
foreach line [split $patch_lines \n] {
    if {[string match UNPARSED* $line]} {
        error "eco_route: a patch of the released DEF is not read: $line"
    }
    lassign $line name layer px1 py1 px2 py2
    incr patches_read
    set owner [find_net $name]
    if {$owner eq "NULL"} {
        error "eco_route: patch of $name, a net that the database doesn't hold"
    }
    if {[info exists on_change($owner)] || ![near $px1 $py1 $px2 $py2]} {
        continue
    }
    set layer_obj [$tech findLayer $layer]
    if {$layer_obj eq "NULL"} {
        error "eco_route: patch of $name on unknown layer $layer"
    }
    lappend patches($owner) [list $layer_obj $px1 $py1 $px2 $py2]
    incr patches_near
}
if {!$patches_read} {
    error "eco_route: no patch read from $build/6_final.def"
}
puts "eco_route: $patches_read patches in the released DEF, $patches_near of them on held nets near the change"

# other signal nets: their shapes near the change as special wires, the rest removed
set path [odb::new_dbWirePath]
set item [odb::new_dbWirePathShape]
set walker [odb::new_dbWirePathItr]
set held 0
foreach net [$block getNets] {
    if {[info exists on_change($net)] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    $net clearGuides
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    odb::dbSBox_destroy $box
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                if {![near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    continue
                }
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $item]
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    lappend shapes [list $via [$point getX] [$point getY]]
                } else {
                    lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    if {[info exists patches($net)]} {
        lappend shapes {*}$patches($net)
    }
    if {![llength $shapes]} {
        odb::dbNet_destroy $net
        continue
    }
    $net setSpecial
    set copy [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        odb::dbSBox_create $copy {*}$shape NONE
    }
    incr held
}

# supply rails and straps near the change
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
puts "eco_route: [array size marked] bins of 10 um, $kept cells and $held other nets kept around [llength $touched] touched nets"

# A few markers between held wires are the release's own and stay, so the router stops after 16
# passes rather than 64; the change's own routes settle within the first eight. Pin access is
# taken from the database, because writing it back for a block with cells removed crashes the
# router (dbITerm::setAccessPoint).
detailed_route -no_pin_access -output_drc $eco/reports/eco_drc.rpt -droute_end_iter 16 -verbose 1
set antennas [check_antennas -report_file $eco/reports/eco_antennas.txt]

# A marker on a touched net is the change's own. The spare cells of that net beside it are left
# out of the next attempt (avoid.txt), since their pins lie too close to the release's wires. The
# report can list one marker several times, so markers are counted once by kind, nets and box.
set file [open $eco/reports/eco_drc.rpt]
set report [read $file]
close $file
set markers [dict create]
foreach {- kind sources x1 y1 x2 y2 layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
    dict set markers [list $kind [lsort $sources] $x1 $y1 $x2 $y2 $layer] 1
}
# A marker between a touched net and a released signal net that this attempt held as it was is
# mended by routing that net again as well, with the same spares, in the next attempt
# (reroute.txt). A marker whose other side is a touched net, a supply, a clock, or a net already
# routed again moves the change off the spares beside it.
set violations [dict size $markers]
set own 0
set avoid {}
set reroute {}
foreach marker [dict keys $markers] {
    lassign $marker kind sources x1 y1 x2 y2 layer
    set mine 0
    set others {}
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $names $name] < 0} {
            if {[reroutable [find_net $name]]} {
                lappend others $name
            } else {
                lappend others ""
            }
        } elseif {![regexp {^net:} $source]} {
            lappend others ""
        }
    }
    foreach source $sources {
        if {![regexp {^net:(.*)$} $source -> name] || [lsearch -exact $names $name] < 0} {
            continue
        }
        set mine 1
        if {[llength $others] && "" ni $others} {
            lappend reroute {*}$others
            continue
        }
        foreach iterm [[find_net $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[string match spare_* [[$iterm getInst] getName]]
                    && [um [$box xMin]] <= $x2 + 2.0 && [um [$box xMax]] >= $x1 - 2.0
                    && [um [$box yMin]] <= $y2 + 2.0 && [um [$box yMax]] >= $y1 - 2.0} {
                lappend avoid [[$iterm getInst] getName]
            }
        }
    }
    if {$mine} {
        incr own
        puts "eco_route: marker $kind on $layer at ($x1, $y1) - ($x2, $y2) between [join $sources {, }]"
    }
}

# A touched net over the antenna ratio fails the attempt as well. The spares at both ends of its
# hop are left out of the next attempt, so that spares nearer the hop's ideal points are taken.
set file [open $eco/reports/eco_antennas.txt]
set report [read $file]
close $file
set over 0
foreach entry [lrange [split [string map {"\nNet: " "\x01"} "\n$report"] \x01] 1 end] {
    regexp {^(\S+)} $entry -> name
    if {![string match *VIOLATED* $entry] || [lsearch -exact $names $name] < 0} {
        continue
    }
    incr over
    set spares {}
    if {![string match spare_*_tie* $name]} {
        foreach iterm [[find_net $name] getITerms] {
            if {[string match spare_* [[$iterm getInst] getName]]} {
                lappend spares [[$iterm getInst] getName]
            }
        }
    }
    lappend avoid {*}$spares
    set pins [lmap {- pin} [regexp -all -inline {Pin: +(\S+)} $entry] {set pin}]
    puts "eco_route: antenna ratio over the limit on $name at [join $pins {, }], spares [join [lsort -unique $spares] {, }]"
}

set avoid [lsort -unique $avoid]
set reroute [lsort -unique $reroute]
puts "eco_route: $violations routing violations, $own on touched nets, $antennas nets over the antenna ratio, $over of them touched"
if {$own || $over} {
    set file [open $eco/avoid.txt a]
    puts $file [join $avoid \n]
    close $file
    set file [open $eco/reroute.txt a]
    puts $file [join $reroute \n]
    close $file
    error "eco_route: $own violations and $over antenna nets on touched nets; spares left out of the next attempt: $avoid; released nets routed again in it: $reroute"
}

# The routes go out through this block's DEF, whose wiring statements follow the wire encoder:
# a path per ROUTED or NEW, points, vias at the last point, and patches relative to it. The
# router's own vias are all the kit's here; one of its generated vias would stop the transfer.
write_def $eco/7_eco_route.def
set file [open $eco/7_eco_route.def]
set def [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def -> units] || $units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
    error "eco_route: the DEF's units differ from the database's"
}
set section [string range $def [string first "\nNETS " $def] [string first "\nEND NETS" $def]]
set tech [ord::get_db_tech]
set out [open $eco/7_eco_wires.tcl w]
puts $out "set routes {}"
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set escaped [string map {\\ \\\\ \[ \\\[ \] \\\] . \\. $ \\$} $name]
    if {![regexp "\n\\s*- $escaped\\s(\[^;\]*);" $section -> entry]} {
        error "eco_route: no wiring of $name in the DEF"
    }
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $entry]]
    set ops {}
    set x ""
    set y ""
    set wiring 0
    for {set k 0} {$k < [llength $tokens]} {incr k} {
        set token [lindex $tokens $k]
        if {$token in {ROUTED NEW}} {
            set wiring 1
            lappend ops [list PATH [lindex $tokens [incr k]]]
        } elseif {!$wiring} {
            continue
        } elseif {$token eq "+"} {
            set wiring 0
        } elseif {$token eq "RECT"} {
            lappend ops [list RECT {*}[lrange $tokens [expr {$k + 2}] [expr {$k + 5}]]]
            incr k 6
        } elseif {$token eq "("} {
            set values {}
            while {[set value [lindex $tokens [incr k]]] ne ")"} {
                lappend values $value
            }
            if {[lindex $values 0] ne "*"} {
                set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
                set y [lindex $values 1]
            }
            lappend ops [list POINT $x $y {*}[lrange $values 2 end]]
        } elseif {[$tech findVia $token] ne "NULL"} {
            lappend ops [list TECH_VIA $token]
        } else {
            error "eco_route: wiring word $token of $name is not carried over"
        }
    }
    puts $out [list lappend routes $name $ops]
}
close $out
