#!/usr/bin/env bash
# Own sign-off checks on the final database
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/spm}
database=$build/eco.odb
log_dir=build/signoff_checks
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one check, keep its log and count it
check() {
  local name="$1"
  shift
  local log="$log_dir/$name.log"
  echo "=== check $name"
  if "$@" > "$log" 2>&1; then
    grep "^check:\|^scan shift:\|^four-state:" "$log" | tail -12
    echo "=== check $name: pass"
    passed=$((passed + 1))
  else
    tail -12 "$log"
    echo "=== check $name: FAIL, see $log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Run a check on a faulty input, which must fail with the given message
check_fails() {
  local name="$1"
  local message="$2"
  shift 2
  local log="$log_dir/$name.log"
  echo "=== check $name (faulty input)"
  if "$@" > "$log" 2>&1; then
    echo "=== check $name: FAIL, the faulty input passed, see $log"
    failed=$((failed + 1))
    failures+=("$name")
  elif ! grep -q -- "$message" "$log"; then
    echo "=== check $name: FAIL, '$message' missing from $log"
    failed=$((failed + 1))
    failures+=("$name")
  else
    echo "=== check $name: fails as it should"
    passed=$((passed + 1))
  fi
}

openroad_run=(openroad -exit -no_init -threads 4)

# Inputs
for file in "$database" "$build/floorplan.odb" "$build/place.odb" "$build/global_route.odb" "$build/synth.v" "$build/eco.v" "$build/scan_chains.tsv"; do
  if [ ! -s "$file" ]; then
    echo "signoff checks: FAIL, $file missing"
    exit 1
  fi
done

# Utilization and outline
check utilization env FLOORPLAN_DATABASE="$build/floorplan.odb" DATABASE="$database" "${openroad_run[@]}" checks/utilization.tcl
# The floorplan targets hold before repair grows the cells, so they read the placed database, as in CI
check floorplan_targets env DATABASE="$build/place.odb" "${openroad_run[@]}" checks/floorplan_targets.tcl

# Skew at every corner, and a copy with one flop behind six buffers
check clock_skew env DATABASE="$database" "${openroad_run[@]}" checks/clock_skew.tcl
env DATABASE="$database" OUTPUT="$log_dir/skew_fault.odb" "${openroad_run[@]}" tests/cases/skew_delay_chain.tcl > "$log_dir/skew_fault_build.log" 2>&1
check_fails clock_skew_fault "MISS" env DATABASE="$log_dir/skew_fault.odb" CORNER=SS "${openroad_run[@]}" checks/clock_skew.tcl

# SLVT share and instance count
check slvt_share env DATABASE="$database" "${openroad_run[@]}" checks/slvt_share.tcl

# Manufacturability rules on the routed wires
check rules_report env DATABASE="$database" "${openroad_run[@]}" checks/rules_report.tcl
# Trunk spacing case: a signal wire 1.5 spacings beside a trunk wire on M5
env DATABASE="$database" OUTPUT="$log_dir/trunk_spacing_fault.odb" "${openroad_run[@]}" \
  tests/cases/rules_trunk_spacing.tcl > "$log_dir/trunk_spacing_fault_make.log" 2>&1
check_fails trunk_spacing_fault "from signal trunk_spacing_probe" env DATABASE="$log_dir/trunk_spacing_fault.odb" \
  "${openroad_run[@]}" checks/rules_report.tcl

# Trunk guides after global routing, and a copy with one trunk net's guides on M4
check trunk_guides env DATABASE="$build/global_route.odb" "${openroad_run[@]}" checks/trunk_guides.tcl
env DATABASE="$build/global_route.odb" OUTPUT="$log_dir/trunk_guides_fault.odb" "${openroad_run[@]}" \
  tests/cases/rules_trunk_guides.tcl > "$log_dir/trunk_guides_fault_make.log" 2>&1
check_fails trunk_guides_fault "MISS" env DATABASE="$log_dir/trunk_guides_fault.odb" "${openroad_run[@]}" checks/trunk_guides.tcl

# Clock-path slew, where the SDC limits it
# Neither mode's SDC sets set_max_transition -clock_path, so there is nothing to measure.
# A limit added later fails here until a measurement stands in this place.
if grep -q "clock_path" constraints/*.sdc; then
  echo "=== check clock_path_slew: FAIL, an SDC limits clock-path slew and no measurement is written"
  failed=$((failed + 1))
  failures+=(clock_path_slew)
else
  echo "=== check clock_path_slew: not applicable, no SDC sets a clock-path slew limit"
fi

# Scan shift through every chain, and a broken copy
check scan_shift tests/scan_shift.sh "$database" "$build/scan_chains.tsv"
check_fails scan_shift_fault "flops out of place" tests/scan_shift.sh --fault "$database" "$build/scan_chains.tsv"

# Four-state reset on both netlists, and a broken copy
check four_state_synth tests/four_state.sh "$build/synth.v"
check four_state_final tests/four_state.sh "$build/eco.v"
check_fails four_state_fault "res_valid unknown" tests/four_state.sh --fault "$build/synth.v"

echo "signoff checks: $passed passed, $failed failed"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
[ "$failed" -eq 0 ]
