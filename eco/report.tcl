source flow/soroti/setup.tcl
source flow/lib/common.tcl
source flow/lib/timing.tcl
set_thread_count $threads

set eco [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "$build/eco"}]
set corner $::env(CORNER)
load_libraries $corner
read_db $eco/7_eco.odb
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]

# extraction as sign-off makes it: the kit's rules, its resistance per cut, and the capacitance
# factor of the corner; the second corner reuses the first one's extraction
if {![file exists $eco/7_eco.spef] || [file mtime $eco/7_eco.spef] < [file mtime $eco/7_eco.odb]} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $eco/7_eco.spef
}
set scale [dict get {slow 1.12 fast 0.88} $corner]
set in [open $eco/7_eco.spef]
set text [read $in]
close $in
set out [open $eco/7_eco_$corner.spef w]
puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $out
read_spef $eco/7_eco_$corner.spef

# endpoints of the change: the station registers and IRQ_STATUS bit 0
set endpoints {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_underrun_? [$net getName]] || [$net getName] eq "eco_irq_status_0_next"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend endpoints [get_pins "[[$iterm getInst] getName]/D"]
            }
        }
    }
}
if {[llength $endpoints] != 5} {
    error "eco_report: [llength $endpoints] endpoints of the change found, 5 expected"
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $kind -to $endpoints -group_path_count 5 -endpoint_path_count 1 -format full -digits 3 \
    > $eco/reports/eco_${corner}_${kind}.txt
foreach endpoint $endpoints {
    set slack [get_property $endpoint [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    puts [format "eco_report: %s %s slack %.3f ns at %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name $endpoint]]
}
if {$corner eq "slow"} {
    puts [format "eco_report: slow setup wns %.3f ns over the chip" [worst_slack -max]]
} else {
    puts [format "eco_report: fast hold wns %.3f ns over the chip" [worst_slack -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/reports/eco_${corner}_electrical.txt
set file [open $eco/reports/eco_${corner}_electrical.txt]
set violations [regexp -all -line {^\s*(spare_|eco_|u_core\.irq_status)} [read $file]]
close $file
puts "eco_report: $corner $violations slew, capacitance or fanout violations on the change's cells"
