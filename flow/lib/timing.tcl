# both corners in one session for repair: setup at slow, hold at fast
proc load_corners {corners} {
    global tech_lef lefs liberty
    set ::rc_corners $corners
    define_corners {*}$corners
    read_lef $tech_lef
    foreach lef $lefs {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib $liberty($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc slack_line {stage} {
    return [format "%s: setup wns %.3f tns %.3f ns (slow), hold wns %.3f tns %.3f ns (fast), hold wns %.3f ns (slow)" $stage \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] [worst_slack -min -scene slow]]
}

# slack, worst paths, clocks and electrical checks of a stage
proc report_stage {stage} {
    global reports
    set file [open $reports/${stage}_timing.txt w]
    puts $file [slack_line $stage]
    close $file
    report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $reports/${stage}_timing.txt
    report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $reports/${stage}_timing.txt
    report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $reports/${stage}_timing.txt
    report_checks -path_delay min -scenes fast -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $reports/${stage}_timing.txt
    report_clock_latency -scenes slow > $reports/${stage}_clocks.txt
    report_clock_latency -scenes fast >> $reports/${stage}_clocks.txt
    report_clock_skew -setup -scenes slow >> $reports/${stage}_clocks.txt
    report_clock_skew -hold -scenes fast >> $reports/${stage}_clocks.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area
    puts [slack_line $stage]
}

# constraints once the tree is built; with two corners loaded a forwarded clock's latency mixes
# them, so the ports beside the forwarded clocks are left out of repair and timed one corner at a
# time (forwarded.tcl), and SCAN_EN stays free so that shift paths get hold repair
proc read_built_constraints {} {
    global sdc
    set ::clock_tree_built 1
    read_sdc $sdc(func)
    set_propagated_clock [all_clocks]
    set_false_path -to [get_ports {REQ_DATA[*] REQ_VALID PIX_DATA_*}]
    set_false_path -from [get_ports REQ_READY]
    unset_case_analysis [get_ports SCAN_EN]
}
