source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

# forwarded clocks against their data, one corner a session as sign-off times them, because with
# two corners loaded a generated clock's latency mixes them
set corner $::env(CORNER)
set database $::env(DATABASE)
load_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl
estimate_parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]

set file $reports/forwarded_$corner.txt
report_checks -path_delay max -to [get_ports {REQ_DATA[*] REQ_VALID PIX_DATA_*}] -format end -group_path_count 4 > $file
report_checks -path_delay min -to [get_ports {REQ_DATA[*] REQ_VALID PIX_DATA_*}] -format end -group_path_count 4 >> $file
report_checks -path_delay max -from [get_ports REQ_READY] -format end >> $file
report_checks -path_delay min -from [get_ports REQ_READY] -format end >> $file
report_checks -path_delay max -to [get_ports {REQ_DATA[*] REQ_VALID}] -format full_clock_expanded -fields {cap slew} >> $file
foreach group {REQ_CLK PIX_CLK_C PIX_CLK_M PIX_CLK_Y PIX_CLK_K} {
    set setup [get_property [lindex [find_timing_paths -path_group $group -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_group $group -path_delay min] 0] slack]
    puts [format "forwarded %s at %s: setup %.3f ns, hold %.3f ns" $group $corner $setup $hold]
}
