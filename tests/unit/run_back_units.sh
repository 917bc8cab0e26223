#!/bin/sh
# Builds and runs the station back-end unit testbenches with Verilator.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/back
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
macros="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
modulator="$root/rtl/clock_gate.sv $root/rtl/synchronizer.sv $root/rtl/beam_fifo.sv $root/rtl/facet_modulator.sv"
pixel="$root/rtl/sram_256x32.sv $root/rtl/interpolator.sv $root/rtl/halftone.sv"
regs="$root/rtl/soroti_pkg.sv $root/rtl/clock_gate.sv $root/rtl/station_regs.sv"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"

build() {
  name=$1
  top=$2
  shift 2
  verilator $flags --top-module "$top" -Mdir "$out/$name" -o "$top" "$@" >"$out/$name.build.log" 2>&1 \
    || { cat "$out/$name.build.log"; exit 1; }
}

# the modulator runs at the planned depth and at depths that are not powers of two
build facet_modulator_tb facet_modulator_tb $cells $modulator "$root/tests/unit/facet_modulator_tb.sv"
build facet_modulator_tb_12 facet_modulator_tb -GDEPTH=12 $cells $modulator "$root/tests/unit/facet_modulator_tb.sv"
build facet_modulator_tb_33 facet_modulator_tb -GDEPTH=33 $cells $modulator "$root/tests/unit/facet_modulator_tb.sv"
build pixel_path_tb pixel_path_tb $cells $macros $pixel "$root/tests/unit/pixel_path_tb.sv"
build station_regs_tb station_regs_tb $cells $regs "$root/tests/unit/station_regs_tb.sv"

status=0
for name in facet_modulator_tb facet_modulator_tb_12 facet_modulator_tb_33 pixel_path_tb station_regs_tb; do
  echo "== $name"
  "$out/$name/"*_tb "$@" | tee "$out/$name.log" | grep -v "^- "
  grep -q "^BENCH PASS" "$out/$name.log" || status=1
done
exit $status
