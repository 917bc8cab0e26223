source flow/soroti/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads

load_libraries slow
read_verilog $build/1_synth.v
link_design $top
read_sdc $sdc(func)
source $platform/setRC.tcl

# buffers from logic mapping go; placement repair sizes what is left
remove_buffers

source flow/soroti/floorplan.tcl
source flow/lib/scan.tcl
scan_replace_flops
source flow/soroti/power.tcl

write_db $build/2_floorplan.odb
