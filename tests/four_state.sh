#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/four_state.sh [--fault] [NETLIST]" >&2
  exit 2
}

fault=0
netlist=build/spm/synth.v
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    -*) usage ;;
    *) netlist="$1" ;;
  esac
  shift
done

work=build/sims/four_state
[ $fault -eq 1 ] && work=build/sims/four_state_fault
models=$work/models

# Tools and inputs
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "four-state: FAIL, $tool not found"; exit 1; }
done
[ -s "$netlist" ] || { echo "four-state: FAIL, netlist $netlist missing"; exit 1; }
rm -rf "$work"
tests/cell_models.sh "$models" || { echo "four-state: FAIL, no cell models"; exit 1; }

# Make the faulty copy: the res_valid register loses its reset
design=$netlist
if [ $fault -eq 1 ]; then
  design=$work/faulty.v
  echo "four-state: faulty copy $design"
  python3 tests/four_state_fault.py "$netlist" "$design" || { echo "four-state: FAIL, no faulty copy"; exit 1; }
fi

# Compile and run
echo "four-state: compiling $design"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/four_state_tb.sv "$design" "$models"/cells_*.v "$models"/fake*.v \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "four-state: FAIL, compile error"; exit 1; }
echo "four-state: simulating, log in $work/simulation.log"
status=0
vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1 || status=$?
grep '^four-state:' "$work/simulation.log" | grep -v ': read \|: write ' || true

if [ $status -ne 0 ] || ! grep -q '^four-state: PASS' "$work/simulation.log"; then
  echo "four-state: FAIL on $design"
  exit 1
fi
echo "four-state: PASS on $design"
