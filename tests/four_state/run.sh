#!/bin/sh
# Icarus four-state run of the top after reset; extra arguments go to the simulation
set -eu
cd "$(dirname "$0")/../.."
out=build/four_state
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/sim" -s four_state_tb $files tests/four_state/icg_cell.v tests/four_state/four_state_tb.sv
vvp -n "$out/sim" "$@" | tee "$out/run.log"
grep -q "^FOUR-STATE PASS" "$out/run.log"
