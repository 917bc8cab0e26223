source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

# insertion delay and skew of each clock tree over every register and memory clock pin, one
# corner a session; parasitics from SPEF when given, else from the routes or the placement
set corner $::env(CORNER)
set database $::env(DATABASE)
load_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

set file [open $reports/clock_tree_$corner.txt w]
puts $file [format "clock trees at the %s corner, parasitics from %s" $corner $parasitics]
puts $file [format "%-10s %-10s %7s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]
set missing 0

# spare flip-flops have no timing paths and hang on buffers of their own, so they are counted apart
set spares 0

# the tile port's registers also show CLK through the test clock mux, so they count with TILE_CLK
set tile_pins {}
foreach pin [all_registers -clock TILE_CLK -clock_pins] {
    dict set tile_pins [get_full_name $pin] 1
}

foreach clock {CLK TILE_CLK TCK} {
    set pins(flops) {}
    set pins(memories) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ne "TILE_CLK" && [dict exists $tile_pins [get_full_name $pin]]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            lappend pins(memories) $pin
        } elseif {[string match spare_* [get_full_name $cell]]} {
            incr spares
        } else {
            lappend pins(flops) $pin
        }
    }
    foreach kind {flops memories} {
        if {![llength $pins($kind)]} {
            if {$kind eq "flops" || $clock eq "CLK"} {
                puts "clock_report: no $kind on $clock"
                incr missing
            }
            continue
        }
        set arrivals {}
        foreach pin $pins($kind) {
            # a register on the falling edge sees the clock's rise half a period late
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall]} {
                puts "clock_report: no arrival at [get_full_name $pin]"
                incr missing
                continue
            }
            lappend arrivals [expr {min($rise, $fall)}]
        }
        set sorted [lsort -real $arrivals]
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        set line [format "%-10s %-10s %7d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $arrivals] \
            [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        puts $file $line
        puts "clock_report: $line"
    }
}
puts $file "spare flip-flops left out: $spares"
puts "clock_report: spare flip-flops left out: $spares"
close $file
if {$missing} {
    error "clock_report: $missing clock pins or trees not found"
}
