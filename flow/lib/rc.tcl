source $platform/setRC.tcl

# vias at the resistance per cut that sign-off's extraction uses; the platform's values are a
# tenth of that, which hides most of a long net's delay through its vias
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# Sign-off scales the kit's typical extraction by 1.12 at the slow corner and by 0.88 at the fast
# one, so the estimates take the platform's wire capacitance with the same factors.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set platform_rc [open $platform/setRC.tcl]
set layer_rc {}
set wire_rc {}
foreach line [split [read $platform_rc] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        lappend layer_rc $layer $ohms $farads
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
        lappend wire_rc $kind $ohms $farads
    }
}
close $platform_rc
if {[llength $layer_rc] != 15 || [llength $wire_rc] != 6} {
    error "rc: unexpected layer or wire values in the platform's setRC.tcl"
}

foreach corner $::rc_corners {
    set scale [dict get $capacitance_scale $corner]
    set which [expr {[llength $::rc_corners] > 1 ? [list -corner $corner] : {}}]
    foreach {layer ohms farads} $layer_rc {
        set_layer_rc {*}$which -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    foreach {kind ohms farads} $wire_rc {
        set_wire_rc {*}$which -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
}
