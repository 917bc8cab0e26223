#!/bin/sh
# The change's GDS: the top cell's wiring on Metal1 to Metal5 streamed from the change's DEF with
# the released seal ring, then merged into the released GDS with metal fill redone around the
# changed wires (eco/fill.py). make eco-gds runs it with ECO, BUILD and PYTHON_EXE set.
set -e
: "${ECO:?}" "${BUILD:?}" "${PYTHON_EXE:?}" "${FLOW_HOME:?}" "${PDK_ROOT:?}"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
    --output "$ECO/klayout.lyt" --reference-dir "$ECO" --map-files "$platform/sg13g2.map" \
    --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    "$platform/lef/sg13g2_io.lef" "$platform/lef/bondpad_70x70.lef" \
    "$sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef" "$sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
klayout -zz -rd design_name=soroti_chip -rd in_def="$ECO/7_eco.def" -rd tech_file="$ECO/klayout.lyt" -rd layer_map= \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds \
        $sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds $sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
    -rd seal_file="$BUILD/sealring.gds" -rd out_file="$ECO/7_merged.gds" -r "$FLOW_HOME/util/def2stream.py"
klayout -zz -r eco/fill.py -rd released_gds="$BUILD/6_final.gds" -rd released_merged="$BUILD/6_merged.gds" \
    -rd eco_merged="$ECO/7_merged.gds" -rd out_gds="$ECO/7_eco.gds"
