#!/bin/sh
out=${GATESIM:-build/gatesim}/bist
. "$(dirname "$0")/gate_setup.sh"

icarus_cells
icarus_run bist_tb $cells "$NETLIST" tests/gate/bist_tb.sv
