#!/usr/bin/env bash
# Project test driver
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON="${PYTHON:-python3}"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name="$1"
  shift
  echo "=== test $name"
  if "$@"; then
    echo "=== test $name: pass"
    passed=$((passed + 1))
  else
    echo "=== test $name: FAIL"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step signoff signoff run signoff/spm.toml --only lock,design,bench,coverage,mutants --out build/signoff/test -j 8
step model "$PYTHON" -m pytest -q tests/test_model.py
step columns tests/columns_sweep.sh
step checks tests/own_checks.sh

echo "tests: $passed passed, $failed failed"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
[ "$failed" -eq 0 ]
