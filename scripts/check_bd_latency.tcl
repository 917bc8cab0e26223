source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

set failures 0
proc verdict {name ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    global failures
    if {$failures} {
        puts "BD LATENCY CHECK FAIL ($failures)"
        exit 1
    }
    puts "BD LATENCY CHECK PASS"
    exit 0
}

proc arrival_at {points pin} {
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    return ""
}

# an ideal clock reaches every flop at 0
proc clock_arrival {pin bound} {
    global tree_built
    return [expr {$tree_built ? [get_property [get_pins $pin] arrival_${bound}_rise] : 0.0}]
}

proc is_number {value} {
    return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && ![string match -nocase *nan* $value]}]
}

# The bench figure N is the worst of ceil((t_rise - t_bd) / T - D) over beam-detect edges placed at
# random phases of CLK, taken at the chip's pins in RTL, where D is the programmed delay. The first
# stage samples the edge at the next CLK edge s and the first PIX_CLK rise leaves at s + D + 5, so N
# holds five register cycles and the whole cycle of sampling uncertainty, and no cycle is added here.
# With real delays, an edge that reaches the first stage's D pin just inside the setup window of one
# CLK edge at that flop is taken by the next edge, so at the pads
#   latency - D*T <= N*T + bd_in + setup - sample_clock + launch_clock + pix_out
# with bd_in from BD_x's outside pad pin to the D pin (late), sample_clock and launch_clock the arrival
# of a CLK edge from CLK's outside pad pin at the first stage (early) and at the PIX_CLK_x register
# (late), and pix_out from that register's clock pin to PIX_CLK_x's outside pad pin (late).
set period $clock_period
set limit_cycles 7

# bench figure
if {[info exists ::env(BENCH_CYCLES)]} {
    set bench_cycles $::env(BENCH_CYCLES)
    set bench_source "BENCH_CYCLES"
} else {
    set bench_cycles ""
    set bench_source "no sign-off report with bench_bd_latency_cycles"
    set newest -1
    foreach report {build/signoff/soroti/report.json build/signoff-bench/report.json} {
        if {![file readable $report] || [file mtime $report] <= $newest} {
            continue
        }
        set handle [open $report]
        set text [read $handle]
        close $handle
        if {[regexp {"figures":\s*\{[^\}]*"bench_bd_latency_cycles":\s*([^,\s\}]+)} $text -> value]} {
            set bench_cycles $value
            set bench_source $report
            set newest [file mtime $report]
        }
    }
}
set bench_ok [expr {[is_number $bench_cycles] && $bench_cycles >= 0 && $bench_cycles == round($bench_cycles)}]
verdict bench_cycles $bench_ok "'$bench_cycles' from $bench_source"
if {!$bench_ok} {
    finish
}
set bench_cycles [expr {int(round($bench_cycles))}]

# database and corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/soroti/6_final.odb"}]
set inputs_ok [expr {[info exists liberty($corner)] && [file readable $database]}]
if {[info exists ::env(SPEF)]} {
    set inputs_ok [expr {$inputs_ok && [file readable $::env(SPEF)]}]
}
verdict inputs $inputs_ok "corner '$corner', database $database[expr {[info exists ::env(SPEF)] ? ", SPEF $::env(SPEF)" : ""}]"
if {!$inputs_ok} {
    finish
}
load_libraries $corner
read_db $database
set block [ord::get_db_block]

# Clocks are ideal in a database without a clock tree, where one net from the CLK pad reaches every
# flop and its propagated delay would mean nothing.
set clock_net [[[$block findInst pad_CLK] findITerm p2c] getNet]
set clock_sinks [llength [$clock_net getITerms]]
set tree_built [expr {$clock_sinks <= 64}]

# constraints of the two paths
create_clock -name CLK -period $period [get_ports CLK]
if {$tree_built} {
    set_propagated_clock [get_clocks CLK]
}
set_case_analysis 0 [get_ports {TEST_MODE SCAN_EN}]
source constraints/board.sdc
set_clock_uncertainty 0 [get_clocks CLK]
set_input_delay 0 -clock CLK [get_ports {BD_C BD_M BD_Y BD_K}]
set_output_delay 0 -clock CLK [get_ports {PIX_CLK_C PIX_CLK_M PIX_CLK_Y PIX_CLK_K}]

# parasitics: given, extracted from detailed routes, or estimated
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir build/bd-latency
    set spef build/bd-latency/[file rootname [file tail $database]].spef
    write_spef $spef
    file delete [$block getName].totCap
    read_spef $spef
    set parasitics "extracted from detailed routes"
} else {
    source flow/lib/rc.tcl
    set estimate [expr {[grt::have_routes] ? "global_routing" : "placement"}]
    estimate_parasitics -$estimate
    set parasitics "estimated from $estimate"
}
puts "timing: $corner corner, $parasitics, [expr {$tree_built ? "propagated clocks" : "ideal clocks ($clock_sinks sinks on the CLK pad)"}]"

if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# edge of CLK at its pad: the clock is defined on port CLK, whose net is the pad's outside pin, so
# the edge is at 0 there; asking the timer for that pin's arrival crashes OpenROAD on a routed
# database
set clock_early 0.0
set clock_late 0.0

foreach station {C M Y K} {
    set name bd_latency_ns_${station}_$corner
    set lower [string tolower $station]

    # beam detect into the first stage
    set sampler [get_cells -quiet "u_core.u_station_${lower}.u_modulator.u_beam_detect_sync.sync_stage1*"]
    set input_path {}
    if {[llength $sampler] == 1} {
        set input_path [find_timing_paths -rise_from [get_ports BD_$station] -to [get_pins [get_full_name $sampler]/D] \
            -path_delay max]
    }
    if {[llength $input_path] != 1} {
        verdict $name 0 "no path from BD_$station to its synchronizer's first stage ([llength $sampler] first stages found)"
        continue
    }
    set input_path [lindex $input_path 0]
    set points [get_property $input_path points]
    set pad_in [arrival_at $points pad_BD_$station/pad]
    set sampled [get_property [lindex $points end] arrival]
    set slack [get_property $input_path slack]
    set sample_clock [clock_arrival [get_full_name $sampler]/CLK min]

    # pixel clock register out through its pad
    set output_path [find_timing_paths -from [get_clocks CLK] -rise_to [get_ports PIX_CLK_$station] -path_delay max]
    set launcher {}
    if {[llength $output_path] == 1} {
        set output_path [lindex $output_path 0]
        set launcher [get_cells -of_objects [get_property $output_path startpoint]]
    }
    if {![string match "u_core.u_station_${lower}.pixel_clock*" [get_full_name $launcher]]} {
        verdict $name 0 "no path from station $station's pixel clock register to PIX_CLK_$station"
        continue
    }
    set points [get_property $output_path points]
    set pad_out [arrival_at $points pad_PIX_CLK_$station/pad]
    set launch_clock [clock_arrival [get_full_name $launcher]/CLK max]

    set values [list $clock_early $clock_late $pad_in $sampled $slack $sample_clock $pad_out $launch_clock]
    if {[llength [lsearch -all -not -inline [lmap value $values {is_number $value}] 1]]} {
        verdict $name 0 "unparsed arrival among {$values}"
        continue
    }

    # the setup window, from the check's required time
    set bd_in [expr {$sampled - $pad_in}]
    set setup [expr {$period + $sample_clock - ($slack + $sampled)}]
    set pix_out [expr {$pad_out - $launch_clock}]
    set sample_clock [expr {$sample_clock - $clock_early}]
    set launch_clock [expr {$launch_clock - $clock_late}]
    set pads [expr {$bd_in + $setup - $sample_clock + $launch_clock + $pix_out}]
    set latency [expr {$bench_cycles * $period + $pads}]
    set limit [expr {$limit_cycles * $period}]
    puts [format "station %s at %s: bd_in %.3f setup %.3f sample_clock %.3f launch_clock %.3f pix_out %.3f, pads add %.3f ns" \
        $station $corner $bd_in $setup $sample_clock $launch_clock $pix_out $pads]
    puts [format "FIGURE %s %.3f" $name $latency]
    verdict $name [expr {$latency <= $limit}] [format "%.3f ns (%.2f cycles) beyond the programmed delay, at most %.3f ns (%d cycles)" \
        $latency [expr {$latency / $period}] $limit $limit_cycles]
}

finish
