set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/soroti/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "doc/pinout.rst"}]

if {![file isfile $database]} {
    error "pinout: no database at $database"
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# pad ring cells
set signal_cells {sg13g2_IOPadIn INPUT sg13g2_IOPadOut16mA OUTPUT}
set supply_cells {
    sg13g2_IOPadVdd {VDD "Core supply, 1.2 V"}
    sg13g2_IOPadVss {VSS "Core ground"}
    sg13g2_IOPadIOVdd {IOVDD "Pad ring supply, 3.3 V"}
    sg13g2_IOPadIOVss {IOVSS "Pad ring ground"}
}
set bond_pad_cell bondpad_70x70

# port functions
proc function {port} {
    set stations {C 0 M 1 Y 2 K 3}
    switch -regexp -matchvar match -- $port {
        {^CLK$} {return "Core clock"}
        {^RST_N$} {return "Chip reset, low active"}
        {^TEST_MODE$} {return "Scan test select"}
        {^SCAN_EN$} {return "Scan shift enable"}
        {^IRQ$} {return "Interrupt, high active"}
        {^REQ_CLK$} {return "Request clock, CLK/2"}
        {^REQ_DATA\[([0-7])\]$} {return "Request beat, bit [lindex $match 1]"}
        {^REQ_VALID$} {return "Request valid"}
        {^REQ_READY$} {return "Request ready"}
        {^TILE_CLK$} {return "Tile clock"}
        {^TILE_DATA\[([0-3])\]$} {return "Tile word, bit [lindex $match 1], scan in of chain [lindex $match 1]"}
        {^TILE_DATA\[([0-9]+)\]$} {return "Tile word, bit [lindex $match 1]"}
        {^TILE_VALID$} {return "Tile word valid"}
        {^TILE_AFULL$} {return "Tile FIFO almost full"}
        {^BD_([CMYK])$} {return "Beam detect, station [lindex $match 1]"}
        {^PIX_CLK_([CMYK])$} {return "Pixel clock, station [lindex $match 1], CLK/18"}
        {^PIX_DATA_([CMYK])\[0\]$} {
            set chain [dict get $stations [lindex $match 1]]
            return "Station [lindex $match 1], beam 0 code, bit 0, scan out of chain $chain"
        }
        {^PIX_DATA_([CMYK])\[([1-3])\]$} {
            set bit [lindex $match 2]
            return "Station [lindex $match 1], beam [expr {$bit / 2}] code, bit [expr {$bit % 2}]"
        }
        {^TCK$} {return "JTAG clock"}
        {^TMS$} {return "JTAG mode select"}
        {^TDI$} {return "JTAG data in"}
        {^TDO$} {return "JTAG data out"}
        {^TRST_N$} {return "TAP reset, low active"}
    }
    return ""
}

# The constraints are read in an interpreter of their own, whose SDC commands only record their
# arguments. An SDC command without a stand-in stops the script.
proc read_constraints {file} {
    set reader [interp create]
    $reader eval {
        set records {}
        foreach command {create_clock create_generated_clock set_case_analysis set_input_delay set_output_delay
                set_max_delay set_min_delay set_false_path set_multicycle_path set_driving_cell set_load
                set_clock_uncertainty set_timing_derate} {
            proc $command {args} "lappend ::records \[list $command \$args\]"
        }
        proc get_ports {patterns} {lmap pattern $patterns {list port $pattern}}
        proc get_clocks {patterns} {lmap pattern $patterns {list clock $pattern}}
        proc all_clocks {} {list {clock *}}
        proc get_pins {args} {list {pin *}}
        proc all_registers {args} {list {register *}}

        # bus bits written without braces, as in PIX_DATA_${station}[*]
        proc unknown {args} {
            if {[llength $args] == 1 && ([lindex $args 0] eq "*" || [string is integer -strict [lindex $args 0]])} {
                return "\[[lindex $args 0]\]"
            }
            error "no stand-in for the SDC command [lindex $args 0]"
        }
    }
    if {[catch {$reader eval [list source $file]} message]} {
        interp delete $reader
        error "pinout: $file: $message"
    }
    set records [$reader eval {set records}]
    interp delete $reader

    # each record as a dict of options, flags and the remaining values and objects
    set valued {-name -period -clock -source -divide_by -multiply_by -lib_cell -pin -from -to -through -waveform}
    set parsed {}
    foreach record $records {
        lassign $record command arguments
        set entry [dict create command $command flags {} values {} objects {}]
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set argument [lindex $arguments $i]
            if {$argument in $valued} {
                dict set entry $argument [lindex $arguments [incr i]]
            } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
                dict lappend entry flags $argument
            } elseif {[string is double -strict $argument]} {
                dict lappend entry values $argument
            } else {
                dict set entry objects [concat [dict get $entry objects] $argument]
            }
        }
        lappend parsed $entry
    }
    return $parsed
}

proc names {objects kind} {
    set found {}
    foreach object $objects {
        if {[lindex $object 0] eq $kind} {
            lappend found [lindex $object 1]
        }
    }
    return $found
}

proc matches {port objects} {
    foreach pattern [names $objects port] {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
            return 1
        }
    }
    return 0
}

# clock and budget of a port in one mode, as {clock budget}
proc timing {port records} {
    set delays {}
    set notes {}
    foreach record $records {
        set command [dict get $record command]
        set flags [dict get $record flags]
        set values [dict get $record values]
        switch $command {
            create_clock {
                if {[matches $port [dict get $record objects]]} {
                    return [list [dict get $record -name] "clock, [dict get $record -period] ns"]
                }
            }
            create_generated_clock {
                if {[matches $port [dict get $record objects]]} {
                    set master [names [dict get $record -source] port]
                    return [list [dict get $record -name] "generated, $master/[dict get $record -divide_by]"]
                }
            }
            set_case_analysis {
                if {[matches $port [dict get $record objects]]} {
                    return [list static "held at [lindex $values 0]"]
                }
            }
            set_input_delay - set_output_delay {
                if {[matches $port [dict get $record objects]]} {
                    set bound [expr {"-min" in $flags ? "min" : "max"}]
                    set clock [dict get $record -clock]
                    if {[llength [names $clock clock]]} {
                        set clock [lindex [names $clock clock] 0]
                    }
                    dict set delays $clock $bound [lindex $values 0]
                    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
                }
            }
            set_max_delay {
                foreach {option side} {-from "from the pad" -to "to the pad"} {
                    if {[dict exists $record $option] && [matches $port [dict get $record $option]]} {
                        set bounded "max [lindex $values 0] ns $side"
                    }
                }
            }
            set_multicycle_path {
                if {"-setup" in $flags} {
                    foreach option {-from -to} {
                        if {[dict exists $record $option] && [matches $port [dict get $record $option]]} {
                            lappend notes "setup multicycle [lindex $values 0]"
                        }
                    }
                }
            }
        }
    }
    if {[dict size $delays]} {
        set clock [lindex [dict keys $delays] 0]
        set bounds [dict get $delays $clock]
        if {![dict exists $bounds min] || ![dict exists $bounds max]} {
            error "pinout: $port has only one bound of its $direction delay"
        }
        set budget "$direction [dict get $bounds min] to [dict get $bounds max] ns"
        return [list $clock [join [concat [list $budget] $notes] ", "]]
    }
    if {[info exists bounded]} {
        return [list async $bounded]
    }
    return {}
}

foreach {mode file} {func constraints/func.sdc scan constraints/scan.sdc} {
    set constraints($mode) [read_constraints $file]
}

# sides and the core's edges
set core [$block getCoreArea]
set failures {}
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bond_pad_cell} {
        lappend bond_pads $inst
        continue
    }
    set type [[$inst getMaster] getType]
    if {![string match PAD* $type] || $type eq "PAD_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set sides {}
    if {[$box yMin] >= [$core yMax]} {
        lappend sides north
    }
    if {[$box xMin] >= [$core xMax]} {
        lappend sides east
    }
    if {[$box yMax] <= [$core yMin]} {
        lappend sides south
    }
    if {[$box xMax] <= [$core xMin]} {
        lappend sides west
    }
    if {[llength $sides] != 1} {
        lappend failures "[$inst getName] lies on no single side of the ring"
        continue
    }
    lappend pads [list $inst [lindex $sides 0]]
}

# bond pads: the one in line with the pad, on its side
proc bond_pad_center {inst side} {
    global bond_pads
    set box [$inst getBBox]
    foreach bond $bond_pads {
        set bond_box [$bond getBBox]
        set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
        set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
        switch $side {
            north {set hit [expr {$y > [$box yMax] && $x > [$box xMin] && $x < [$box xMax]}]}
            south {set hit [expr {$y < [$box yMin] && $x > [$box xMin] && $x < [$box xMax]}]}
            east {set hit [expr {$x > [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]}
            west {set hit [expr {$x < [$box xMin] && $y > [$box yMin] && $y < [$box yMax]}]}
        }
        if {$hit} {
            return [list $x $y]
        }
    }
    return {}
}

# slots count from the west end on north and south, from the north end on east and west
set rows {}
set ports_with_pads {}
foreach side {north east south west} {
    set on_side {}
    foreach pad $pads {
        lassign $pad inst pad_side
        if {$pad_side ne $side} {
            continue
        }
        set box [$inst getBBox]
        set position [expr {$side in {north south} ? [$box xMin] : -[$box yMin]}]
        lappend on_side [list $position $inst]
    }
    set slot 0
    foreach entry [lsort -integer -index 0 $on_side] {
        set inst [lindex $entry 1]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        incr slot
        set bond [bond_pad_center $inst $side]
        if {![llength $bond]} {
            lappend failures "$name has no bond pad in line with it"
            continue
        }
        set units [$block getDbUnitsPerMicron]
        set bond [format "%.1f, %.1f" [expr {double([lindex $bond 0]) / $units}] [expr {double([lindex $bond 1]) / $units}]]

        if {[dict exists $supply_cells $master]} {
            lassign [dict get $supply_cells $master] net text
            lappend rows [list $side $slot $net supply $master $bond $text "" "" ""]
            continue
        }
        if {![dict exists $signal_cells $master]} {
            lappend failures "$name is a $master, which is no signal or supply pad of this ring"
            continue
        }
        set pin [$inst findITerm pad]
        set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
        set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $bterms] != 1} {
            lappend failures "$name has no single port on its pad pin"
            continue
        }
        set bterm [lindex $bterms 0]
        set port [$bterm getName]
        lappend ports_with_pads $port
        set direction [$bterm getIoType]
        if {$direction ne [dict get $signal_cells $master]} {
            lappend failures "$name is a $master, but its port $port is an [string tolower $direction]"
            continue
        }
        set text [function $port]
        if {$text eq ""} {
            lappend failures "$name has the port $port, whose function is not known"
            continue
        }
        set functional [timing $port $constraints(func)]
        if {![llength $functional]} {
            lappend failures "$name has the port $port, which has no clock or budget in func"
            continue
        }
        set scan [timing $port $constraints(scan)]
        set scan [expr {[llength $scan] ? [join $scan ", "] : "not timed"}]
        lappend rows [list $side $slot $port [string tolower $direction] $master $bond $text {*}$functional $scan]
    }
}

# every signal port has its pad
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ports_with_pads} {
        lappend failures "port [$bterm getName] has no signal pad"
    }
}

# scan chains, traced from each scan-in pad through buffers and delay cells, flop by flop, to the
# scan-out pad of its station
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [net_of $inst X]
            if {$output ne "NULL"} {
                lappend found {*}[loads $output]
            }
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
        if {$depth > 0} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $target [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set chain_rows {}
foreach chain {0 1 2 3} station {C M Y K} {
    set scan_in [$block findInst pad_TILE_DATA_$chain]
    set scan_out [$block findInst pad_PIX_DATA_${station}_0]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [net_of $scan_in p2c] eq "NULL"} {
        lappend failures "chain $chain has no scan-in or scan-out pad"
        continue
    }
    set net [net_of $scan_in p2c]
    set length 0
    set seen {}
    while {$net ne "NULL"} {
        set next {}
        foreach iterm [loads $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1 || [dict exists $seen [lindex $next 0]]} {
            break
        }
        dict set seen [lindex $next 0] 1
        incr length
        set net [net_of [lindex $next 0] Q]
    }
    if {!$length || $net eq "NULL" || ![reaches $net [$scan_out findITerm c2p] 3]} {
        lappend failures "chain $chain from TILE_DATA\[$chain\] does not reach PIX_DATA_${station}\[0\] after $length flip-flops"
        continue
    }
    lappend chain_rows [list $chain "TILE_DATA\[$chain\]" "PIX_DATA_${station}\[0\]" $length]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "pinout: cannot classify: $failure"
    }
    error "pinout: [llength $failures] pads or ports not classified, $output not written"
}

# the table, written only once every pad is classified
set counts [dict create input 0 output 0 VDD 0 VSS 0 IOVDD 0 IOVSS 0]
foreach row $rows {
    dict incr counts [expr {[lindex $row 3] eq "supply" ? [lindex $row 2] : [lindex $row 3]}]
}
set text ".. Generated by scripts/pinout.tcl (make pinout) from $database (top cell [$block getName])\n"
append text ".. and the constraints of modes func and scan. Do not edit.\n\n"
append text ".. list-table::\n   :header-rows: 1\n   :widths: 6 4 13 6 16 12 24 9 19 19\n\n"
foreach heading {Side Slot Pad Dir Cell "Bond pad (um)" Function Clock "Budget in func and bist" "Scan mode"} {
    append text [expr {$heading eq "Side" ? "   * - " : "     - "}]$heading\n
}
foreach row $rows {
    set first 1
    foreach field $row {
        append text [expr {$first ? "   * - " : "     - "}]$field\n
        set first 0
    }
}
append text "\n"
append text [format "The ring holds %d signal pads (%d inputs and %d outputs), %d VDD, %d VSS, %d IOVDD and %d IOVSS pads.\n" \
    [expr {[dict get $counts input] + [dict get $counts output]}] [dict get $counts input] [dict get $counts output] \
    [dict get $counts VDD] [dict get $counts VSS] [dict get $counts IOVDD] [dict get $counts IOVSS]]
append text "\n.. scan chains\n\n.. list-table::\n   :header-rows: 1\n\n"
foreach heading {Chain "Scan in" "Scan out" Flip-flops} {
    append text [expr {$heading eq "Chain" ? "   * - " : "     - "}]$heading\n
}
foreach row $chain_rows {
    append text "   * - [join $row "\n     - "]\n"
}
set temporary $output.part
set file [open $temporary w]
puts -nonewline $file $text
close $file
file rename -force $temporary $output
puts "pinout: [llength $rows] pads of [$block getName] written to $output"
