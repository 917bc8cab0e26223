#!/bin/sh
# Usage: [FAULT=PATCH] sh eco/run_flag_tests.sh [--unpatched] [RTL_FOLDER | NETLIST.v] [TEST ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

patch_rtl=1
if [ "${1:-}" = "--unpatched" ]; then
  patch_rtl=0
  shift
fi
design=${1:-rtl}
[ $# -gt 0 ] && shift
runs=$(python3 -c 'import json; print(" ".join(a.split()[0].split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))') \
  || { echo "design.json not read"; echo FAIL; exit 1; }
tests=${*:-"$runs flag saturation"}
out=${OUT:-build/eco-flag-tests}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
started=$(date +%s)

fail() {
  echo "$*"
  echo FAIL
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -e "$design" ] || fail "no RTL folder or netlist $design"
rm -rf "$out"
mkdir -p "$out/src"

# copies of the frozen sources, with the change's patches
cp -r model tb "$out/src/"
for patch in eco/underrun_flag_model.patch eco/underrun_flag_bench.patch; do
  patch -s -p1 -d "$out/src" <"$patch" || fail "$patch does not apply"
done
if [ -d "$design" ]; then
  mkdir -p "$out/src/rtl"
  cp "$design"/*.sv "$out/src/rtl/"
  if [ $patch_rtl -eq 1 ]; then
    patch -s -p1 -d "$out/src" <eco/underrun_flag.patch || fail "eco/underrun_flag.patch does not apply to $design"
    echo "RTL $design with eco/underrun_flag.patch"

    # a fault case is a further patch on the changed RTL, and the runs must then fail
    if [ -n "${FAULT:-}" ]; then
      patch -s -p1 -d "$out/src" <"$FAULT" || fail "fault case $FAULT does not apply"
      echo "fault case $FAULT"
    fi
  else
    echo "RTL $design without the change"
  fi
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json not read"
  sources=""
  for file in $files; do
    sources="$sources $out/src/$file"
  done
else
  [ $patch_rtl -eq 1 ] || fail "--unpatched applies to an RTL folder only"
  sources=$design
  echo "netlist $design"
  if [ $# -eq 0 ]; then
    tests=$(echo $tests | sed 's/ saturation//')
    echo "saturation not run: its unit bench needs the RTL of the modulator"
  fi
fi
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "design.json not read"
bench_sources=""
for file in $bench; do
  bench_sources="$bench_sources $out/src/$file"
done

# Verilator cannot run the kit's primitives, so the cells are modelled from their Liberty functions
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
io_lib=$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib $io_lib;
  write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1 || fail "no cell models from $stdcell_lib"
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

# the chip bench is built unless the modulator's own bench is all that runs
if [ -n "$(echo $tests | sed 's/saturation//g' | tr -d ' ')" ]; then
  verilator --binary --timing --timescale 1ns/1ps -j "${NUM_THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 --top-module soroti_tb -Mdir "$out/obj" -o bench \
    "$out/cells.v" tests/gate/clock_gate_cell.v tests/gate/bondpad.v tests/gate/pad_ring_cells.v $sram_models \
    $sources $bench_sources >"$out/build.log" 2>&1 \
    || { grep "%Error" "$out/build.log" | head -20; fail "the bench does not build"; }
  echo "built in $(($(date +%s) - started)) s"
fi

# a run passes with BENCH PASS as its last verdict and no failure printed
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
for test in $tests; do
  log=$out/$test.log
  if [ "$test" = saturation ]; then

    # the station event against the counters' saturation, on the modulator alone
    if [ ! -d "$design" ]; then
      code=2
      echo "the saturation bench needs an RTL folder" >"$log"
    elif verilator --binary --timing -j "${NUM_THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module underrun_saturation_tb -Mdir "$out/saturation" -o saturation tests/gate/clock_gate_cell.v \
      "$out/src/rtl/clock_gate.sv" "$out/src/rtl/synchronizer.sv" "$out/src/rtl/beam_fifo.sv" \
      "$out/src/rtl/facet_modulator.sv" eco/underrun_saturation_tb.sv >"$out/saturation_build.log" 2>&1; then
      timeout "${TIMEOUT:-600}" "$out/saturation/saturation" >"$log" 2>&1
      code=$?
    else
      code=2
      grep "%Error" "$out/saturation_build.log" | head -5 >"$log"
    fi
  else
    timeout "${TIMEOUT:-600}" "$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period" >"$log" 2>&1
    code=$?
  fi
  verdict=$(grep "^BENCH " "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "PASS $test"
  else
    [ $code -eq 124 ] && verdict="timed out"
    echo "FAIL $test: ${verdict:-no verdict, exit $code}"
    grep "ERROR" "$log" | head -5
    status=1
  fi
done
echo "$(($(date +%s) - started)) s"
[ $status -eq 0 ] || fail "some runs failed"
echo PASS
