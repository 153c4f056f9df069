#!/usr/bin/env bash
# Own checks against their clean and faulty cases
set -uo pipefail
cd "$(dirname "$0")/.."

failures=0

# Run a check and compare its exit status and message with the expectation
expect() {
  local expected="$1"
  local message="$2"
  local name="$3"
  shift 3
  local log="build/own_checks/$name.log"
  mkdir -p build/own_checks
  "$@" > "$log" 2>&1
  local status=$?
  local outcome=pass
  [ $status -eq 0 ] || outcome=fail
  if [ "$outcome" != "$expected" ]; then
    echo "own check $name: expected $expected, got $outcome (exit $status), see $log"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$log"; then
    echo "own check $name: '$message' missing from $log"
    failures=$((failures + 1))
  else
    echo "own check $name: $outcome as expected"
  fi
}

openroad_check() {
  DATABASE="$1" openroad -exit -no_init -threads 2 "$2"
}

floorplan_check() {
  FLOORPLAN_DATABASE="$1" openroad -exit -no_init -threads 2 "$2"
}

# Layout checks on small written cases
expect pass "all rules met" rules_clean openroad_check tests/cases/rules_clean.def checks/rules_report.tcl
expect fail "3 of 3 rules violated" rules_faulty openroad_check tests/cases/rules_violations.def checks/rules_report.tcl
expect fail "ends no trunk" rules_dangling openroad_check tests/cases/rules_trunk_dangling.def checks/rules_report.tcl
expect fail "0.048 um from signal side_data" rules_spacing openroad_check tests/cases/rules_trunk_spacing.def checks/rules_report.tcl
expect fail "SLVT share over the limit" slvt_heavy openroad_check tests/cases/slvt_heavy.def checks/slvt_share.tcl
expect fail "utilization target missed" utilization_low floorplan_check tests/cases/slvt_heavy.def checks/utilization.tcl

# Symbol cycles against a bound made too tight
expect fail "exceeds" columns_tight tests/columns_sweep.sh --margin -1 --columns 1

# Wait states of core accesses that end with pslverr, at the interface's limits and at one below them
sweep_run="+test=reset_sweep +power_up=apb_first +verilator+rand+reset+2 +verilator+seed+9"
# shellcheck disable=SC2086
expect pass "judged unready" error_waits tests/bench_run.sh $sweep_run
# shellcheck disable=SC2086
expect fail "waiting when the core entered reset, ended with pslverr after 4 wait states" error_waits_tight_waiting \
    tests/bench_run.sh $sweep_run +error_wait_limit=2
# shellcheck disable=SC2086
expect fail "started after the core entered reset, ended with pslverr after 3 wait states" error_waits_tight_started \
    tests/bench_run.sh $sweep_run +error_wait_limit=2

echo "own checks: $failures unexpected"
[ "$failures" -eq 0 ]
