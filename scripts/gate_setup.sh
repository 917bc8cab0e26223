# shared by the gate-level simulation scripts, which set $out first

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

NETLIST=${NETLIST:-build/soroti/6_final.v}
TIMEOUT=${TIMEOUT:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
started=$(date +%s)

fail() {
  echo "$*"
  echo FAIL
  exit 1
}

elapsed() {
  echo "$(($(date +%s) - started)) s"
}

[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
rm -rf "$out"
mkdir -p "$out"
echo "netlist $NETLIST"

# a fault case edits a copy of the netlist
if [ -n "$FAULT" ]; then
  [ -f "$FAULT" ] || fail "no fault case $FAULT"
  BUILD=$out NETLIST=$NETLIST FAULT=$FAULT EDITED=$out/netlist.v \
    openroad -no_init -exit scripts/edit_netlist.tcl >"$out/edit.log" 2>&1 \
    || { tail -5 "$out/edit.log"; fail "fault case $FAULT not applied"; }
  grep "^fault:" "$out/edit.log" || fail "fault case $FAULT changed nothing"
  NETLIST=$out/netlist.v
fi

# the kit's flip-flop and latch outputs get 100 ps for Icarus, so that a flop behind a deeper
# branch of the zero-delay clock tree still samples the value from before the edge
icarus_cells() {
  sed 's/^\tbuf (Q\(_N\)\{0,1\}, /\tbuf #0.1 (Q\1, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    >"$out/sg13g2_stdcell.v" || fail "kit cell models not found"
  [ "$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell.v")" -ge 15 ] \
    || fail "flip-flop outputs not found in the kit cell models"
  cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $out/sg13g2_stdcell.v
    $kit/sg13g2_io/verilog/sg13g2_io.v tests/gate/bondpad.v $sram_models"
}

# Icarus compile and run; the testbench's last verdict line decides
icarus_run() {
  top=$1
  shift
  iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$out/$top.vvp" "$@" >"$out/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | tail -20; fail "$top does not compile"; }
  timeout "$TIMEOUT" vvp -n "$out/$top.vvp" >"$out/sim.log" 2>&1
  status=$?
  grep -v '^PASS$\|\$finish called' "$out/sim.log"
  [ $status -eq 124 ] && fail "timed out after $TIMEOUT s"
  verdict=$(grep '^PASS$\|^FAIL' "$out/sim.log" | tail -n 1)
  [ $status -eq 0 ] && [ "$verdict" = PASS ] || fail "$top did not pass, $(elapsed)"
  echo "$top passed, $(elapsed)"
  echo PASS
}
