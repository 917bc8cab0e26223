#!/bin/sh
set -e
build=${BUILD:-build/soroti}
top=soroti_chip
platform=$FLOW_HOME/platforms/ihp-sg13g2
klayout_tech=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
export PDK=ihp-sg13g2 KLAYOUT_PATH=$klayout_tech

# technology file; its LEF paths count from the DEF's folder
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
    --output $build/klayout.lyt --reference-dir $build --map-files $platform/sg13g2.map \
    --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# seal ring around the whole die
side=$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/\1/p' $build/6_final.def)
units=$(sed -n 's/^UNITS DISTANCE MICRONS \([0-9]*\) ;/\1/p' $build/6_final.def)
side=$(echo "scale=3; $side / $units" | bc)
klayout -n sg13g2 -zz -r $klayout_tech/tech/scripts/sealring.py -rd width=$side -rd height=$side \
    -rd output=$build/sealring.gds

# cells from the kit's layouts, with the seal ring as a child of the top cell
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=$top -rd in_def=$build/6_final.def -rd tech_file=$build/klayout.lyt -rd layer_map= \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
    -rd seal_file=$build/sealring.gds -rd out_file=$build/6_merged.gds -r $FLOW_HOME/util/def2stream.py

# Activ, GatPoly and Metal1 to Metal5 fill in tiles, then the kit's TopMetal fill. The kit's own
# Activ step had not ended after 27 minutes on a 3 mm die.
klayout -zz -r $(dirname "$0")/fill.py -rd in_gds=$build/6_merged.gds -rd in_def=$build/6_final.def \
    -rd out_gds=$build/6_filled.gds
klayout -n sg13g2 -zz -r $klayout_tech/tech/scripts/filler.py -rd output_file=$build/6_final.gds -rd no_activ \
    -rd no_metal $build/6_filled.gds
