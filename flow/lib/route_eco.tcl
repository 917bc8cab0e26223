source flow/soroti/setup.tcl

# The route ECO in up to three rounds, each a session of its own (route_eco_round.tcl), until
# setup is met on the extraction of the new routes and no pin off the pads misses its slew, load
# or fanout limit. Each round reads the database that the last one wrote.
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file delete $build/5_3_eco.odb $build/5_3_eco_round.txt
for {set round 1} {$round <= 3} {incr round} {
    exec env ROUTE_ECO_ROUND=$round $openroad -no_init -threads $threads -exit flow/lib/route_eco_round.tcl >@ stdout 2>@ stderr
    set file [open $build/5_3_eco_round.txt]
    lassign [read $file] wns misses -
    close $file
    if {$wns >= 0 && $misses == 0} {
        break
    }
}
puts "route_eco: [expr {min($round, 3)}] rounds, setup wns $wns ns, $misses slew, load or fanout misses off the pads"
