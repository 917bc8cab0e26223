# supply nets: the connections are made ahead of the pad ring (floorplan.tcl), and again here for
# the cells that scan replacement changed
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 straps, TopMetal1 and TopMetal2 mesh, ring fed by the six VDD and six VSS pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 75.6 -offset 20.79 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories: Metal5 straps across the VDD!, VDDARRAY! and VSS! pins, which run upright on Metal4
define_pdn_grid -name memories -macro -cells $srams -orient $macro_orientations -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 1.8 -pitch 16.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# signals stay off the memories: the fill bus and the lookup wires take Metal5 only in the channels.
# The blockages come after the grid, which would otherwise leave the memories without straps.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer Metal5] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
