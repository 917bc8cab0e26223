source flow/soroti/setup.tcl

# The route ECO in up to three rounds, each a session of its own (route_eco_round.tcl), until
# setup is met on the extraction of the new routes and no pin off the pads misses its slew, load
# or fanout limit. Each round reads the best database so far: a round that ends with a worse setup
# slack than the best (on route-12 the second round read -0.278 ns after the first's -0.201 ns) is
# set aside, and the next round starts again from the best with the margin that the worse round
# lost. The stage's database is the best round's.
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file delete $build/5_3_eco.odb $build/5_3_eco_round.txt
set kept {5_3_eco.odb 5_3_eco.spef 5_3_eco_slow.spef 5_3_eco_fast.spef reports/route_eco_timing.txt
    reports/route_eco_electrical.txt reports/route_eco_clocks.txt}
set best {}
for {set round 1} {$round <= 3} {incr round} {
    exec env ROUTE_ECO_ROUND=$round $openroad -no_init -threads $threads -exit flow/lib/route_eco_round.tcl >@ stdout 2>@ stderr
    set file [open $build/5_3_eco_round.txt]
    set result [read $file]
    close $file
    lassign $result wns misses paper tns
    if {$best eq "" || $wns > [lindex $best 2] || $wns == [lindex $best 2] && $tns > [lindex $best 3]} {
        set best [list $round $misses $wns $tns]
        foreach name $kept {
            file copy -force $build/$name $build/best_[file tail $name]
        }
    } else {
        puts "route_eco: round $round (setup wns $wns ns) is set aside; the next round starts from round [lindex $best 0]"
        foreach name $kept {
            file copy -force $build/best_[file tail $name] $build/$name
        }
        # the loss of this round is kept for the next round's margin
        set file [open $build/5_3_eco_round.txt w]
        puts $file [list [lindex $best 2] [lindex $best 1] [expr {[lindex $best 2] + $paper - $wns}] [lindex $best 3]]
        close $file
    }
    if {[lindex $best 2] >= 0 && [lindex $best 1] == 0} {
        break
    }
}
foreach name $kept {
    file delete $build/best_[file tail $name]
}
lassign $best round misses wns tns
puts "route_eco: round $round kept, setup wns $wns ns, tns $tns ns, $misses slew, load or fanout misses off the pads"
