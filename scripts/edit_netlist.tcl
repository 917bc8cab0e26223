source flow/soroti/setup.tcl

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FAULT)

write_verilog $::env(EDITED)
