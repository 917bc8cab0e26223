#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
# UNIT_BUILD and UNIT_JOBS move the build and limit its threads on a shared machine
out=${UNIT_BUILD:-$root/build/unit/front}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
macros="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
engine="$root/rtl/soroti_pkg.sv $root/rtl/clock_gate.sv $root/rtl/line_register.sv $root/rtl/displacement_axis.sv $root/rtl/displacement_engine.sv"
cache="$root/rtl/sram_512x16.sv $root/rtl/beam_launch.sv $root/rtl/cache_tags.sv $root/rtl/cache_victim.sv \
  $root/rtl/cache_prefetch.sv $root/rtl/miss_queue.sv $root/rtl/fill_writer.sv $root/rtl/cache_lookup.sv \
  $root/rtl/band_cache.sv $root/rtl/station_front.sv"
flags="--binary --timing -j ${UNIT_JOBS:-4} -Wno-fatal -DFUNCTIONAL"

build() {
  top=$1
  shift
  verilator $flags --top-module "$top" -Mdir "$out/$top" -o "$top" "$@" >"$out/$top.build.log" 2>&1 \
    || { cat "$out/$top.build.log"; exit 1; }
}

build displacement_engine_tb $cells $engine "$root/tests/unit/displacement_engine_tb.sv"
build station_front_tb $cells $macros $engine $cache "$root/tests/unit/station_front_tb.sv"

status=0
for top in displacement_engine_tb station_front_tb; do
  echo "== $top"
  "$out/$top/$top" "$@" | tee "$out/$top.log" | grep -v "^- "
  tail -n 20 "$out/$top.log" | grep -q " 0 failed$" || status=1
done
exit $status
