set design soroti
set top soroti_chip

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/soroti"}]
set reports $build/reports
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
file mkdir $reports

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set srams {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
foreach sram $srams {
    lappend lefs $sram_views/lef/$sram.lef
}

# liberty by corner: standard cells, pads, memories
set liberty(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io_views/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io_views/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set liberty(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $io_views/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram $srams {
    lappend liberty(slow) $sram_views/lib/${sram}_slow_1p08V_125C.lib
    lappend liberty(fast) $sram_views/lib/${sram}_fast_1p32V_m55C.lib
    lappend liberty(typ) $sram_views/lib/${sram}_typ_1p20V_25C.lib
}

# constraints
set sdc(func) constraints/func.sdc
set sdc(scan) constraints/scan.sdc
set sdc(bist) constraints/bist.sdc
set clock_period 8.695

# synthesis
set synth_corner slow
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_pf 0.006

# floorplan: pad ring
set pads_per_side 22
set pad_width 80.0
set pad_height 180.0
set pad_gap 2.0
set bond_pad bondpad_70x70
set bond_pad_size 70.0
set seal_ring_offset 70.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set core_margin 45.0
# die at RTL freeze: the placed cells and memories of run place-5 at 53% utilization
set die_side 2992.0

# floorplan: core
set site CoreSite
set keep_out_size 300.0
set keep_out_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_halo 40.0
set macro_orientations {R0 MX}
set signal_layers {Metal2 Metal5}

# scan
set scan_chains 4
set scan_flops {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set sync_first_stage {*sync_stage1*}

# placement
set place_density 0.58
