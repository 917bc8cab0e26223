set block [ord::get_db_block]

# die and core
set io_offset [expr {$bond_pad_size + $seal_ring_offset}]
set ring_inside [expr {$io_offset + $pad_height + $core_margin}]
set ring_row [expr {$pads_per_side * $pad_width + ($pads_per_side + 1) * $pad_gap}]
set ring_core [expr {2 * ($io_offset + $pad_height) + $ring_row - 2 * $ring_inside}]

# the die side was fixed at RTL freeze from the placed cells and memories at 53% utilization
set core_side [expr {$die_side - 2 * $ring_inside}]
if {$core_side < $ring_core} {
    error "floorplan: a core of $core_side um is smaller than the pad ring's $ring_core um"
}
set core_high [expr {$ring_inside + $core_side}]
puts [format "die %.2f um square, core %.2f um square, %.1f um from the pad ring" $die_side $core_side $ring_core]

initialize_floorplan -die_area "0 0 $die_side $die_side" \
    -core_area "$ring_inside $ring_inside $core_high $core_high" -site $site
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring, in slot order: north and south from the west end, east and west from the north end
set pads(north) {
    pad_TRST_N pad_TCK pad_iovdd_n3 pad_iovss_n4 pad_iovdd_n5 pad_TMS pad_TDI pad_TDO pad_BD_C pad_PIX_DATA_C_3
    pad_vdd_n11 pad_vss_n12 pad_PIX_DATA_C_2 pad_PIX_CLK_C pad_PIX_DATA_C_1 pad_PIX_DATA_C_0 pad_BD_M
    pad_PIX_DATA_M_3 pad_PIX_DATA_M_2 pad_PIX_CLK_M pad_PIX_DATA_M_1 pad_PIX_DATA_M_0
}
set pads(east) {
    pad_iovdd_e1 pad_iovss_e2 pad_vdd_e3 pad_vss_e4 pad_BD_Y pad_PIX_DATA_Y_3 pad_PIX_DATA_Y_2 pad_PIX_CLK_Y
    pad_PIX_DATA_Y_1 pad_PIX_DATA_Y_0 pad_vdd_e11 pad_vss_e12 pad_BD_K pad_PIX_DATA_K_3 pad_PIX_DATA_K_2 pad_PIX_CLK_K
    pad_PIX_DATA_K_1 pad_PIX_DATA_K_0 pad_vdd_e19 pad_vss_e20 pad_iovss_e21 pad_iovdd_e22
}
set pads(south) {
    pad_iovdd_s1 pad_iovss_s2 pad_iovdd_s3 pad_iovss_s4 pad_TEST_MODE pad_SCAN_EN pad_IRQ pad_RST_N pad_REQ_READY pad_CLK
    pad_vdd_s11 pad_vss_s12 pad_REQ_CLK pad_REQ_DATA_0 pad_REQ_DATA_1 pad_REQ_DATA_2 pad_REQ_DATA_3 pad_REQ_DATA_4
    pad_REQ_DATA_5 pad_REQ_DATA_6 pad_REQ_DATA_7 pad_REQ_VALID
}
set pads(west) {
    pad_TILE_AFULL pad_TILE_DATA_15 pad_TILE_DATA_14 pad_iovss_w4 pad_TILE_DATA_13 pad_TILE_DATA_12 pad_TILE_DATA_11
    pad_TILE_DATA_10 pad_TILE_DATA_9 pad_TILE_DATA_8 pad_vdd_w11 pad_vss_w12 pad_TILE_CLK pad_TILE_VALID pad_TILE_DATA_7
    pad_TILE_DATA_6 pad_TILE_DATA_5 pad_TILE_DATA_4 pad_TILE_DATA_3 pad_TILE_DATA_2 pad_TILE_DATA_1 pad_TILE_DATA_0
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# the placer fills east and west rows from the south end
place_pads -row IO_NORTH $pads(north)
place_pads -row IO_EAST [lreverse $pads(east)]
place_pads -row IO_SOUTH $pads(south)
place_pads -row IO_WEST [lreverse $pads(west)]
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
# supplies before the ring: connect_by_abutment names a ring net after the first pin that it finds
# unconnected and global_connect leaves connected pins alone, so without this the pads' supplies end
# on ring nets of their own, and the core ring finds no VDD or VSS pad to strap to
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond $bond_pad [concat $pads(north) $pads(east) $pads(south) $pads(west)] -offset "5.0 -$bond_pad_size"
place_io_terminals */pad
remove_io_rows

# process monitor keep-out in the northwest corner of the core
set keep_out [list $core_left [expr {$core_top - $keep_out_size}] [expr {$core_left + $keep_out_size}] $core_top]
create_blockage -region $keep_out
foreach layer $keep_out_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keep_out {dbu $value}]
}

# memories, below a strip along the north edge that keeps the output flops at their pads
#   north stations (C, M): columns east of the keep-out, the screen on top facing down onto the
#   halftone logic, then the two banks facing each other across the tag lookup channel
#   east stations (Y above K): banks against the east edge facing each other, each screen facing
#   the halftone logic between it and its station's banks
set bank_width 236.8
set bank_height 191.34
set screen_width 416.64
set screen_height 118.78
set edge_strip 80.0
set lookup_channel 130.0
set halftone_band 130.0
set station_gap [expr {2 * $macro_halo}]

proc find_macro {station unit} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*u_station_$station*u_$unit*" [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != 1} {
        error "station $station $unit: [llength $names] macros match"
    }
    return [lindex $names 0]
}

proc put_macro {station unit x y orientation} {
    global core_left core_bottom
    set x [expr {$core_left + 0.48 * floor($x / 0.48)}]
    set y [expr {$core_bottom + 3.78 * floor($y / 3.78)}]
    place_macro -macro_name [find_macro $station $unit] -location "$x $y" -orientation $orientation -exact
}

set core_side [expr {$core_right - $core_left}]
set top_edge [expr {$core_top - $core_bottom - $edge_strip}]
set column_screen [expr {$top_edge - $screen_height}]
set column_upper [expr {$column_screen - $halftone_band - $bank_height}]
set column_lower [expr {$column_upper - $lookup_channel - $bank_height}]
set bank_inset [expr {($screen_width - $bank_width) / 2}]
set column_x(c) $keep_out_size
set column_x(m) [expr {$keep_out_size + $screen_width + $station_gap}]
foreach station {c m} {
    put_macro $station screen $column_x($station) $column_screen R0
    put_macro $station bank1 [expr {$column_x($station) + $bank_inset}] $column_upper R0
    put_macro $station bank0 [expr {$column_x($station) + $bank_inset}] $column_lower MX
}

set east_bank_x [expr {$core_side - $bank_width}]
set east_screen_x [expr {$core_side - $screen_width}]
set y_upper [expr {$top_edge - $bank_height}]
set y_lower [expr {$y_upper - $lookup_channel - $bank_height}]
set y_screen [expr {$y_lower - $halftone_band - $screen_height}]
set k_screen [expr {$y_screen - $station_gap - $screen_height}]
set k_upper [expr {$k_screen - $halftone_band - $bank_height}]
set k_lower [expr {$k_upper - $lookup_channel - $bank_height}]
if {$k_lower < 0 || $column_x(m) + $screen_width + $station_gap > $east_screen_x} {
    error "the memories do not fit a core of $core_side um"
}
put_macro y bank1 $east_bank_x $y_upper R0
put_macro y bank0 $east_bank_x $y_lower MX
put_macro y screen $east_screen_x $y_screen MX
put_macro k screen $east_screen_x $k_screen R0
put_macro k bank1 $east_bank_x $k_upper R0
put_macro k bank0 $east_bank_x $k_lower MX

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows: none within the halos, and under the keep-out only east of it
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
lassign [lmap value $keep_out {dbu $value}] keep_left keep_bottom keep_right keep_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_bottom || [$box xMin] >= $keep_right} {
        continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set start [expr {[$box xMin] + $width * int(ceil(double($keep_right - [$box xMin]) / $width))}]
    set count [expr {([$box xMax] - $start) / $width}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site $start [$box yMin] $orientation HORIZONTAL $count $width
    }
}
