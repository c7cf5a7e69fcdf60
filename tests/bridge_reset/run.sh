#!/bin/sh
# Resets near a fabric_clk edge during a register access, on the bridge's gate netlist
set -eu
cd "$(dirname "$0")/../.."
out=build/bridge_reset
mkdir -p "$out"
trap '[ $? -eq 0 ] || echo "BRIDGE-RESET FAIL"' EXIT

for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || { echo "bridge_reset: $tool not found"; exit 1; }
done

# Flat netlist of generic gates, with the clock-gate cell left as a black box
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib tests/four_state/icg_cell.v
  read_slang -j 1 --top bridge_reset_top --ignore-assertions $files tests/bridge_reset/bridge_reset_top.sv
  hierarchy -check -top bridge_reset_top
  synth -top bridge_reset_top -flatten -nofsm
  dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x
  opt_clean
  rename -wire -suffix _reg t:\$_*DFF*
  write_verilog -noexpr -noattr $out/netlist.v
"

# The request flop samples its input as it was 40 ps before the edge
python3 tests/bridge_reset/delay_request.py "$out/netlist.v" "$out/netlist_delayed.v"

iverilog -g2012 -o "$out/sim" -s bridge_reset_tb tests/bridge_reset/bridge_reset_tb.sv "$out/netlist_delayed.v" \
  tests/four_state/icg_cell.v "$(yosys-config --datdir)/simcells.v"

# Reset 10, 20 and 30 ps before the edge, and 300 ps as the control
failed=0
for scenario in core fabric; do
  for lead in 10 20 30 300; do
    log="$out/$scenario.$lead.log"
    timeout 120 vvp -n "$out/sim" +case=$scenario +lead=$lead > "$log" 2>&1 || true
    line=$(grep "^CASE $scenario $lead ps: \(PASS\|FAIL\)" "$log" || true)
    if [ "$(printf '%s\n' "$line" | grep -c .)" -ne 1 ]; then
      line="CASE $scenario $lead ps: FAIL, no result in $log"
    fi
    echo "$line"
    case "$line" in
      *": PASS"*) ;;
      *) failed=1 ;;
    esac
  done
done

[ "$failed" -eq 0 ]
echo "BRIDGE-RESET PASS"
