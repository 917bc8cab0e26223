#!/bin/sh
out=${GATESIM:-build/gatesim}/scan
. "$(dirname "$0")/gate_setup.sh"
CHAINS=${CHAINS:-build/soroti/reports/scan_chains.txt}

# stitched lengths, one plusarg a chain
[ -f "$CHAINS" ] || fail "no chain report $CHAINS"
awk '$1 != "chain" || NF != 5 || $5 !~ /^[0-9]+$/ { exit 1 }' "$CHAINS" || fail "unparsed line in $CHAINS"
lengths=$(awk '{ printf " +length%d=%d", $2, $5 }' "$CHAINS")
[ "$(echo $lengths | wc -w)" -eq 4 ] || fail "$CHAINS does not list four chains"
echo "stitched:$lengths"

# Verilator cannot run the kit's primitives, so the cells are modelled from their Liberty functions
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
io_lib=$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib $io_lib;
  write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1 || fail "no cell models from $stdcell_lib"

# the model runs for seconds, so its C++ is compiled without optimization
verilator --binary --timing -j ${NUM_THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_tb -Mdir "$out/obj" -o scan_sim \
  "$out/cells.v" tests/gate/clock_gate_cell.v tests/gate/bondpad.v tests/gate/pad_ring_cells.v $sram_models \
  "$NETLIST" tests/gate/scan_tb.sv >"$out/build.log" 2>&1 \
  || { grep "%Error" "$out/build.log" | head -20; fail "scan_tb does not build"; }
echo "built, $(elapsed)"

timeout "$TIMEOUT" "$out/obj/scan_sim" $lengths >"$out/sim.log" 2>&1
status=$?
grep -v '^PASS$\|^- ' "$out/sim.log"
[ $status -eq 124 ] && fail "timed out after $TIMEOUT s"
verdict=$(grep '^PASS$\|^FAIL' "$out/sim.log" | tail -n 1)
[ $status -eq 0 ] && [ "$verdict" = PASS ] || fail "scan_tb did not pass, $(elapsed)"
echo "scan_tb passed, $(elapsed)"
echo PASS
