#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/four_state.sh [--fault] [--order apb_first|core_first] [--work DIR] [NETLIST]" >&2
  exit 2
}

fault=0
orders="apb_first core_first"
work=""
netlist=build/spm/synth.v
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    --order)
      [ $# -ge 2 ] || usage
      case "$2" in
        apb_first|core_first) orders="$2" ;;
        *) usage ;;
      esac
      shift ;;
    --work)
      [ $# -ge 2 ] || usage
      work="$2"
      shift ;;
    -*) usage ;;
    *) netlist="$1" ;;
  esac
  shift
done

if [ -z "$work" ]; then
  work=build/sims/four_state
  [ $fault -eq 1 ] && work=build/sims/four_state_fault
fi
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

# Compile once
echo "four-state: compiling $design"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/four_state_tb.sv "$design" "$models"/cells_*.v "$models"/fake*.v \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "four-state: FAIL, compile error"; exit 1; }

# Simulate each power-up order
failed=""
for order in $orders; do
  log=$work/simulation_$order.log
  echo "four-state: simulating with $order, log in $log"
  status=0
  vvp -n "$work/four_state.vvp" +order=$order > "$log" 2>&1 || status=$?
  grep '^four-state:' "$log" | grep -v ': read \|: write ' || true
  if [ $status -ne 0 ] || ! grep -q '^four-state: PASS' "$log"; then
    failed="$failed $order"
  fi
done

if [ -n "$failed" ]; then
  echo "four-state: FAIL on $design with$failed"
  exit 1
fi
echo "four-state: PASS on $design with $orders"
