source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

proc fail {message} {
    puts "clock_report: $message"
    exit 1
}

# database and parasitics, one corner a session
foreach name {CORNER DATABASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set database $::env(DATABASE)
if {![file isfile $database]} {
    fail "no database at $database"
}
load_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl

# SPEF names a file, or sign-off's parasitics folder with one file a corner; without it the
# parasitics are estimated from the routes or the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    if {[file isdirectory $spef]} {
        set spef [lindex [glob -nocomplain $spef/${corner}_*.spef] 0]
    }
    if {$spef eq "" || ![file isfile $spef]} {
        fail "no $corner parasitics at $::env(SPEF)"
    }
    read_spef $spef
    set parasitics $spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
        dict set unannotated $driver 1
    }
}

# stages of the clock path down to a pin, one {cell master class input_arrival output_arrival
# inverted} a cell, root first. Arrivals are those of the edge that leaves the port rising, so a
# register behind an inverter is timed from the same edge as the others.
proc stages_to {pin clock} {
    global stages_of unannotated
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        return {}
    }
    set key [get_full_name $driver]/$clock
    if {[info exists stages_of($key)]} {
        return $stages_of($key)
    }
    if {[dict exists $unannotated [get_full_name $driver]]} {
        fail "no parasitics on clock net [get_full_name $net]"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
        if {$clock in [lmap arriving [get_property $candidate clocks] {get_name $arriving}]} {
            set input $candidate
            break
        }
    }
    set above {}
    set inverted 0
    set input_arrival ""
    if {$input ne ""} {
        set above [stages_to $input $clock]
        set inverted [expr {[llength $above] && [lindex $above end 5]}]
        set input_arrival [get_property $input arrival_max_[expr {$inverted ? "fall" : "rise"}]]
    }
    set inverted [expr {$inverted ^ [regexp {^sg13g2_inv_} $master]}]
    set name [get_full_name $cell]
    if {[string match sg13g2_IOPad* $master]} {
        set class pad
    } elseif {[string match sg13g2_mux2_* $master]} {
        set class mux
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        set class gate
    } elseif {[lsearch -exact [lmap stage $above {lindex $stage 2}] gate] >= 0} {
        set class branch
    } else {
        set class tree
    }
    set stage [list $name $master $class $input_arrival \
        [get_property $driver arrival_max_[expr {$inverted ? "fall" : "rise"}]] $inverted]
    set stages_of($key) [concat $above [list $stage]]
    return $stages_of($key)
}

proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {[llength $values] ? $sum / [llength $values] : 0.0}]
}

proc station_of {name} {
    if {[regexp {^u_core\.u_station_([cmyk])\.} $name -> letter]} {
        return [string toupper $letter]
    }
    return shared
}

set file [open $reports/clock_tree_$corner.txt w]
puts $file [format "clock trees at the %s corner, parasitics from %s" $corner $parasitics]
puts $file ""
puts $file [format "%-10s %-10s %7s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]
set missing 0

# spare flip-flops have no timing paths and hang on buffers of their own, so they are counted apart
set spares 0

# the tile port's registers also show CLK through the test clock mux, so they count with TILE_CLK
set tile_pins {}
foreach pin [all_registers -clock TILE_CLK -clock_pins] {
    dict set tile_pins [get_full_name $pin] 1
}

# sinks by clock and kind, with their arrival and stages
set sinks [dict create]
set kind_of [dict create]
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
            set stages [stages_to $pin $clock]
            set edge [expr {[llength $stages] && [lindex $stages end 5] ? "fall" : "rise"}]
            set arrival [get_property $pin arrival_max_$edge]
            if {![llength $stages] || ![string is double -strict $arrival]} {
                puts "clock_report: no arrival at [get_full_name $pin]"
                incr missing
                continue
            }
            lappend arrivals $arrival
            set classes [lmap stage $stages {lindex $stage 2}]
            if {$kind eq "memories"} {
                set sink memories
            } elseif {"gate" in $classes} {
                set sink gated
            } else {
                set sink ungated
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            dict lappend sinks [list $clock $sink] [list $name $arrival $stages]
            dict set kind_of $name [list $clock $sink [llength [lsearch -all -exact $classes branch]]]
        }
        set sorted [lsort -real $arrivals]
        set line [format "%-10s %-10s %7d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $arrivals] \
            [lindex $sorted 0] [mean $arrivals] [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        puts $file $line
        puts "clock_report: $line"
    }
}
puts $file "spare flip-flops left out: $spares"
puts "clock_report: spare flip-flops left out: $spares"
if {$missing} {
    close $file
    fail "$missing clock pins or trees not found"
}

# insertion delay by stage: port to pad output (the board's driver included), the mux, the tree
# down to its last buffer, the gate with the wire to it, the branch below the gate, the leaf wire
puts $file ""
puts $file "insertion delay by stage, mean over the sinks (ns)"
puts $file [format "%-10s %-10s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" clock sinks count pad mux \
    tree levels gate branch levels leaf total]
dict for {group members} $sinks {
    lassign $group clock sink
    foreach part {pad mux tree gate branch leaf} {
        set delay($part) {}
    }
    set tree_levels {}
    set branch_levels {}
    foreach member $members {
        lassign $member name arrival stages
        set last 0.0
        set part_of [dict create pad 0.0 mux 0.0 tree 0.0 gate 0.0 branch 0.0]
        set counts [dict create tree 0 branch 0]
        foreach stage $stages {
            lassign $stage cell master class input_arrival output_arrival
            dict set part_of $class [expr {[dict get $part_of $class] + $output_arrival - $last}]
            if {$class in {tree branch}} {
                dict incr counts $class
            }
            set last $output_arrival
        }
        dict for {part value} $part_of {
            lappend delay($part) $value
        }
        lappend delay(leaf) [expr {$arrival - $last}]
        lappend tree_levels [dict get $counts tree]
        lappend branch_levels [dict get $counts branch]
    }
    set tree_levels [lsort -integer $tree_levels]
    set branch_levels [lsort -integer $branch_levels]
    puts $file [format "%-10s %-10s %7d %7.3f %7.3f %7.3f %7s %7.3f %7.3f %7s %7.3f %7.3f" $clock $sink \
        [llength $members] [mean $delay(pad)] [mean $delay(mux)] [mean $delay(tree)] \
        [lindex $tree_levels 0]-[lindex $tree_levels end] [mean $delay(gate)] [mean $delay(branch)] \
        [lindex $branch_levels 0]-[lindex $branch_levels end] [mean $delay(leaf)] \
        [mean [lmap member $members {lindex $member 1}]]]
}

# tree levels: each stage's delay from the stage above (wire and cell) and its arrival
puts $file ""
puts $file "stages from the port down, by position on the path"
set rank {pad 0 mux 1 tree 2 gate 3 branch 4 leaf 5}
dict for {group members} $sinks {
    lassign $group clock sink
    puts $file ""
    puts $file "$clock, $sink ([llength $members] sinks)"
    puts $file [format "%-10s %7s %7s %9s %9s %9s %9s %9s" stage cells paths wire_ns cell_ns min_ns mean_ns max_ns]
    array unset level
    set keys {}
    foreach member $members {
        lassign $member name arrival stages
        set last 0.0
        set position [dict create]
        foreach stage $stages {
            lassign $stage cell master class input_arrival output_arrival
            dict incr position $class
            set label [expr {$class in {tree branch} ? "$class [dict get $position $class]" : $class}]
            dict set keys $label [expr {[dict get $rank $class] * 100 + [dict get $position $class]}]
            set wire [expr {$input_arrival eq "" ? 0.0 : $input_arrival - $last}]
            lappend level($label) [list $cell $wire [expr {$output_arrival - $last - $wire}] $output_arrival]
            set last $output_arrival
        }
        dict set keys leaf 500
        lappend level(leaf) [list $name [expr {$arrival - $last}] 0.0 $arrival]
    }
    foreach entry [lsort -integer -index 1 [lmap {label key} $keys {list $label $key}]] {
        set label [lindex $entry 0]
        set cells [dict create]
        foreach item $level($label) {
            dict set cells [lindex $item 0] 1
        }
        set arrivals [lsort -real [lmap item $level($label) {lindex $item 3}]]
        puts $file [format "%-10s %7d %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $label [dict size $cells] \
            [llength $level($label)] [mean [lmap item $level($label) {lindex $item 1}]] \
            [mean [lmap item $level($label) {lindex $item 2}]] [lindex $arrivals 0] [mean $arrivals] \
            [lindex $arrivals end]]
    }
}

# leaf arrival distribution by kind, then by station
puts $file ""
puts $file "leaf arrival (ns)"
puts $file [format "%-10s %-10s %7s %7s %7s %7s %7s %7s %7s %7s %7s" clock sinks count min p1 p10 p50 p90 p99 \
    max spread]
dict for {group members} $sinks {
    lassign $group clock sink
    set sorted [lsort -real [lmap member $members {lindex $member 1}]]
    puts $file [format "%-10s %-10s %7d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $clock $sink \
        [llength $sorted] [lindex $sorted 0] [percentile $sorted 0.01] [percentile $sorted 0.1] \
        [percentile $sorted 0.5] [percentile $sorted 0.9] [percentile $sorted 0.99] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
puts $file ""
puts $file [format "%-10s %-10s %-8s %7s %7s %7s %7s %7s" clock sinks station count min p50 max spread]
dict for {group members} $sinks {
    lassign $group clock sink
    array unset by_station
    foreach member $members {
        lappend by_station([station_of [lindex $member 0]]) [lindex $member 1]
    }
    foreach station {C M Y K shared} {
        if {![info exists by_station($station)]} {
            continue
        }
        set sorted [lsort -real $by_station($station)]
        puts $file [format "%-10s %-10s %-8s %7d %7.3f %7.3f %7.3f %7.3f" $clock $sink $station [llength $sorted] \
            [lindex $sorted 0] [percentile $sorted 0.5] [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
}

# gated branches by the number of buffer levels below their gate
puts $file ""
puts $file "CLK flip-flops behind gates, by buffer levels below the gate"
puts $file [format "%7s %7s %7s %11s %11s %9s %9s %9s" levels gates sinks gate_in_min gate_in_max min_ns mean_ns \
    max_ns]
array unset branch
if {[dict exists $sinks {CLK gated}]} {
    foreach member [dict get $sinks {CLK gated}] {
        lassign $member name arrival stages
        set classes [lmap stage $stages {lindex $stage 2}]
        set gate [lindex $stages [lsearch -exact $classes gate]]
        lappend branch([llength [lsearch -all -exact $classes branch]]) [list [lindex $gate 0] [lindex $gate 3] $arrival]
    }
}
foreach levels [lsort -integer [array names branch]] {
    set gates [dict create]
    foreach item $branch($levels) {
        dict set gates [lindex $item 0] [lindex $item 1]
    }
    set inputs [lsort -real [dict values $gates]]
    set arrivals [lsort -real [lmap item $branch($levels) {lindex $item 2}]]
    puts $file [format "%7d %7d %7d %11.3f %11.3f %9.3f %9.3f %9.3f" $levels [dict size $gates] \
        [llength $arrivals] [lindex $inputs 0] [lindex $inputs end] [lindex $arrivals 0] [mean $arrivals] \
        [lindex $arrivals end]]
}

# the ends of CLK's flip-flop spread
set flops {}
foreach sink {gated ungated} {
    if {[dict exists $sinks [list CLK $sink]]} {
        lappend flops {*}[dict get $sinks [list CLK $sink]]
    }
}
set flops [lsort -real -index 1 $flops]
puts $file ""
foreach {label member} [list earliest [lindex $flops 0] latest [lindex $flops end]] {
    lassign $member name arrival
    lassign [dict get $kind_of $name] clock sink levels
    puts $file [format "%s CLK flip-flop: %s, %.3f ns, %s, %d levels below its gate" $label $name $arrival \
        $sink $levels]
}

# hold delay cells and the worst setup paths, by the kind of branch that launches and captures
# them. Each delay cell is followed down to the register pins that it feeds, and each such pin's
# worst hold path gives the launching register. Skew is the capture arrival less the launch arrival.
proc branch_of {pin} {
    global kind_of
    if {[string first / [get_full_name $pin]] < 0} {
        return [list port [get_full_name $pin]]
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $kind_of $name]} {
        return [list other $name]
    }
    lassign [dict get $kind_of $name] clock sink levels
    if {$sink eq "gated"} {
        return [list "$clock gated $levels" $name]
    }
    return [list "$clock $sink" $name]
}

proc skew_of {launch capture} {
    global arrival_of
    if {![dict exists $arrival_of $launch] || ![dict exists $arrival_of $capture]} {
        return ""
    }
    return [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
}

set arrival_of [dict create]
dict for {group members} $sinks {
    foreach member $members {
        dict set arrival_of [lindex $member 0] [lindex $member 1]
    }
}

# cells ahead of a register pin are crossed, up to three levels (the enable mux of most registers)
set delay_cells [get_cells -quiet -filter "ref_name=~sg13g2_dlygate*" *]
set cells_at [dict create]
foreach cell $delay_cells {
    set nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net depth]
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set load_cell [get_cells -of_objects $load]
            if {[dict exists $kind_of [get_full_name $load_cell]]} {
                dict lappend cells_at $load [get_full_name $cell]
                continue
            }
            set outputs [get_pins -quiet -of_objects $load_cell -filter "direction==output"]
            set crossed [regexp {^sg13g2_(dlygate|buf_)} [get_property $load_cell ref_name]]
            if {[llength $outputs] == 1 && ($crossed || $depth < 3)} {
                lappend nets [get_nets -of_objects $outputs] [expr {$crossed ? $depth : $depth + 1}]
            }
        }
    }
}
# a cell that feeds several registers counts with the first of them
array unset pair
set counted [dict create]
dict for {endpoint cells} $cells_at {
    set path [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
    set slack ""
    set skew ""
    if {$path eq ""} {
        lassign [branch_of $endpoint] capture
        set key [list untimed $capture]
    } else {
        lassign [branch_of [get_property $path startpoint]] launch launch_name
        lassign [branch_of [get_property $path endpoint]] capture capture_name
        set key [list $launch $capture]
        set slack [get_property $path slack]
        set skew [skew_of $launch_name $capture_name]
    }
    set own {}
    foreach cell $cells {
        if {![dict exists $counted $cell]} {
            dict set counted $cell 1
            lappend own $cell
        }
    }
    lappend pair($key) [list $slack $skew [llength $own]]
}
puts $file ""
puts $file "hold delay cells ([llength $delay_cells], [dict size $counted] ahead of registers), by the branches\
    of the hold path through them"
puts $file [format "%-16s %-16s %9s %7s %9s %9s" launch capture endpoints cells worst_ns skew_ns]
set rows {}
foreach key [array names pair] {
    lappend rows [list $key [tcl::mathop::+ 0 {*}[lmap item $pair($key) {lindex $item 2}]]]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
    lassign $row key cells
    set slacks [lsort -real [lmap item $pair($key) {expr {[lindex $item 0] eq "" ? [continue] : [lindex $item 0]}}]]
    set skews [lmap item $pair($key) {expr {[lindex $item 1] eq "" ? [continue] : [lindex $item 1]}}]
    puts $file [format "%-16s %-16s %9d %7d %9s %9s" {*}$key [llength $pair($key)] $cells \
        [expr {[llength $slacks] ? [format %.3f [lindex $slacks 0]] : "-"}] \
        [expr {[llength $skews] ? [format %.3f [mean $skews]] : "-"}]]
}

array unset pair
set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1]
set paths [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 199]
foreach path $paths {
    lassign [branch_of [get_property $path startpoint]] launch launch_name
    lassign [branch_of [get_property $path endpoint]] capture capture_name
    lappend pair([list $launch $capture]) [list [get_property $path slack] [skew_of $launch_name $capture_name]]
}
puts $file ""
puts $file "the [llength $paths] worst setup paths, by launch and capture branch"
puts $file [format "%-16s %-16s %7s %9s %9s %9s %9s" launch capture paths worst_ns skew_ns least_ns most_ns]
foreach key [lsort [array names pair]] {
    set slacks [lsort -real [lmap item $pair($key) {lindex $item 0}]]
    set skews [lsort -real [lmap item $pair($key) {expr {[lindex $item 1] eq "" ? [continue] : [lindex $item 1]}}]]
    puts $file [format "%-16s %-16s %7d %9.3f %9s %9s %9s" {*}$key [llength $slacks] [lindex $slacks 0] \
        {*}[expr {[llength $skews] ? [lmap value [list [mean $skews] [lindex $skews 0] [lindex $skews end]] \
        {format %.3f $value}] : {- - -}}]]
}
close $file
puts "clock_report: stages, distributions and paths in $reports/clock_tree_$corner.txt"
