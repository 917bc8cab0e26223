yosys -import
source flow/soroti/setup.tcl

set rtl $::env(RTL)
set period_ps [expr {round($clock_period * 1000)}]

# libraries
foreach lib $liberty($synth_corner) {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
set cell_lib [lindex $liberty($synth_corner) 0]
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# read and elaborate
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$rtl
hierarchy -check -top $top

# pads stay, read or not
setattr -set keep 1 t:sg13g2_IOPad*

# the core keeps its boundary until mapping is done, so that the scan outputs that the RTL ties low
# reach the pad muxes through a tie cell, which scan stitching later replaces by each chain's last flop.
# Each station keeps its boundary too: flattened, the four stations' registers that load the same
# bus (fill writer, band cache fill path, screen load) are equal, and opt_merge keeps one set that
# then drives all four stations across the die.
setattr -mod -set keep_hierarchy 1 {soroti_core*} {station$*}
synth -top $top -flatten -noabc -extra-map $adder_map
opt_clean -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# logic mapping for delay
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_pf"
close $file
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# flat netlist for placement
setattr -mod -unset keep_hierarchy {soroti_core*} {station$*}
flatten
opt_clean -purge
check -assert -mapped

# size, counted as sign-off counts logic cells: buffers, ties, pads and memories aside
proc count {selection} {
    return [llength [tee -q -s result.string select -list $selection]]
}
set every [count "$top/t:*"]
set buffers [count "$top/t:sg13g2_buf_*"]
set ties [count "$top/t:sg13g2_tie*"]
set pads [count "$top/t:sg13g2_IOPad*"]
set memories [count "$top/t:RM_IHPSG13_*"]
set flops [count "$top/t:sg13g2_*df*"]
set logic [expr {$every - $buffers - $ties - $pads - $memories}]
tee -o $reports/synth_stat.txt stat -liberty $cell_lib
set file [open $reports/synth_cells.txt w]
puts $file "cells $every\nbuffers $buffers\nties $ties\npads $pads\nmemories $memories\nflops $flops\nlogic_cells $logic"
close $file
puts "logic_cells $logic (of $every: $buffers buffers, $ties ties, $pads pads, $memories memories aside; $flops flops)"

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
