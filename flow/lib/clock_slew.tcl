source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl
set_thread_count $threads

# Register clock pins whose slew at the typical corner passes a threshold, on the database and
# extraction named by CLOCK_SLEW_DB and CLOCK_SLEW_SPEF, written one per line with the slew in ns to
# CLOCK_SLEW_OUT. The typical corner alone is loaded, since with several corners a vertex's slew is
# the largest of them; sign-off reads the slew of every register clock pin in the same way.
load_corners {typ}
read_db $::env(CLOCK_SLEW_DB)
read_built_constraints
read_spef $::env(CLOCK_SLEW_SPEF)
set threshold $::env(CLOCK_SLEW_THRESHOLD)
set out [open $::env(CLOCK_SLEW_OUT) w]
set count 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1e9 * max([$vertex slew rise max], [$vertex slew fall max])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $threshold} {
        puts $out [list [get_full_name $pin] [format %.4f $slew]]
        incr count
    }
}
close $out
puts "clock_slew: $count register clock pins over [format %.3f $threshold] ns at the typical corner, the worst [format %.4f $worst] ns"
