#!/bin/sh
# Runs interpolator_change_tb in Icarus (about three minutes). With the argument "fault" it runs
# against a copy of the interpolator that weights with 31 - fx, and must then fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/interpolator_change
mkdir -p "$out"
dut=$root/rtl/interpolator.sv
if [ "$1" = fault ]; then
  sed "s/6'd32 - 6'(fx)/6'd31 - 6'(fx)/" "$dut" > "$out/interpolator_fault.sv"
  cmp -s "$dut" "$out/interpolator_fault.sv" && { echo "fault not planted"; exit 1; }
  dut=$out/interpolator_fault.sv
fi
iverilog -g2012 -o "$out/sim_${1:-run}" "$root/tests/unit/interpolator_change_tb.sv" "$root/tests/unit/interpolator_frozen.sv" "$dut"
vvp -n "$out/sim_${1:-run}" | tee "$out/${1:-run}.log"
grep -q "^CHANGE PASS" "$out/${1:-run}.log"
