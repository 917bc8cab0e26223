#!/bin/sh
out=${GATESIM:-build/gatesim}/reset
. "$(dirname "$0")/gate_setup.sh"

icarus_cells
icarus_run reset_tb $cells "$NETLIST" tests/gate/reset_tb.sv
