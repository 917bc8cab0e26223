source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

load_libraries slow
read_db $build/5_4_clock.odb

# filler in every gap left by cells, decap and spares
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the spare groups' tie nets were named like their tie cells, which Verilog does not allow
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[regexp {^spare_[0-9]+_tie[0-9]+$} $name]} {
        $net rename ${name}_net
    }
}

write_db $build/6_final.odb
write_def $build/6_final.def

# the netlist for simulation and sign-off leaves out the cells without function
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $build/6_final.v

# layout picture for the records
save_image -resolution 4.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
