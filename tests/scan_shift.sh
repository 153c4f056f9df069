#!/usr/bin/env bash
# Scan shift simulation through every chain
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/scan_shift.sh [--fault] [DATABASE [CHAINS]]" >&2
  exit 2
}

fault=0
arguments=()
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    -*) usage ;;
    *) arguments+=("$1") ;;
  esac
  shift
done
[ ${#arguments[@]} -le 2 ] || usage
database=${arguments[0]:-build/spm/final.odb}
chains=${arguments[1]:-$(dirname "$database")/scan_chains.tsv}

work=build/sims/scan_shift
[ $fault -eq 1 ] && work=build/sims/scan_shift_fault

# Tools and inputs
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "scan shift: FAIL, $tool not found"; exit 1; }
done
for file in "$database" "$chains"; do
  [ -s "$file" ] || { echo "scan shift: FAIL, $file missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
tests/cell_models.sh "$work/models" || { echo "scan shift: FAIL, no cell models"; exit 1; }

# Write the netlist from the database
echo "scan shift: netlist from $database, chains from $chains"
if ! DATABASE="$database" CHAINS="$chains" NETLIST="$work/spm.v" FAULT=$fault \
    openroad -exit -no_init -threads 2 tests/scan_shift_netlist.tcl > "$work/netlist.log" 2>&1; then
  grep -E 'scan shift|ERROR|Error' "$work/netlist.log" || tail -5 "$work/netlist.log"
  echo "scan shift: FAIL, netlist not written"
  exit 1
fi
grep '^scan shift:' "$work/netlist.log"

# Check the chain list against the netlist and write the testbench
python3 tests/scan_shift.py prepare "$work/spm.v" "$chains" "$work"

# Compile and run
echo "scan shift: compiling"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.sv" "$work/spm.v" "$work/models"/cells_*.v "$work/models"/fake*.v \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "scan shift: FAIL, compile error"; exit 1; }
echo "scan shift: simulating, log in $work/simulation.log"
vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1 || { tail -5 "$work/simulation.log"; echo "scan shift: FAIL, simulation error"; exit 1; }
grep '^scan shift:' "$work/simulation.log" | tail -1

# Compare every chain's output and every flop's state with the pattern
python3 tests/scan_shift.py check "$work"
