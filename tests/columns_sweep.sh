#!/usr/bin/env bash
# Symbol throughput at every COLUMNS

set -uo pipefail
cd "$(dirname "$0")/.."

columns_list="1 2 3 4"
margin=30
design=design.json
build=build/columns_sweep

while [ $# -gt 0 ]; do
  case "$1" in
    --columns) columns_list="$2"; shift 2 ;;
    --margin) margin="$2"; shift 2 ;;
    --design) design="$2"; shift 2 ;;
    *) echo "usage: $0 [--columns LIST] [--margin CYCLES] [--design FILE]"; exit 2 ;;
  esac
done

fail() {
  echo "columns sweep: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# tools and kit models
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/verilog" ] || fail "FLOW_HOME does not hold the ASAP7 platform"
[ -f "$design" ] || fail "$design not found"

# design and bench files, the package aside
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "rtl":
    print(" ".join(f for f in design["files"] if not f.endswith("spm_pkg.sv")))
elif sys.argv[2] == "bench":
    print(" ".join(design["bench"]["files"]))
else:
    print(design["clocks"][0]["period_ns"])
EOF
}
rtl_files=$(read_design rtl) || fail "cannot read $design"
bench_files=$(read_design bench) || fail "cannot read $design"
period_ns=$(read_design period) || fail "cannot read $design"

mkdir -p "$build/models"

# Correct the kit's fakeram models, which OR a write into the old word
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
  source_model="$FLOW_HOME/platforms/asap7/verilog/$macro.v"
  [ -f "$source_model" ] || fail "$source_model not found"
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$source_model" > "$build/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/$macro.v" || fail "the write in $source_model was not corrected"
done

# Model each clock gate that the RTL instantiates: a latch open while CLK is low
gates=$(grep -ho 'ICGx[0-9]*_ASAP7_75t_[A-Z]*' rtl/*.sv | sort -u)
: > "$build/models/clock_gates.v"
for gate in $gates; do
  cat >> "$build/models/clock_gates.v" <<EOF
module $gate (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done

passed=0
failed=0
for columns in $columns_list; do
  work="$build/columns_$columns"
  mkdir -p "$work"
  echo "COLUMNS $columns: building"

  # package copy with this COLUMNS
  sed -E "s/(parameter int COLUMNS = )[0-9]+;/\1$columns;/" rtl/spm_pkg.sv > "$work/spm_pkg.sv"
  if ! grep -q "parameter int COLUMNS = $columns;" "$work/spm_pkg.sv"; then
    echo "COLUMNS $columns: FAIL, no COLUMNS parameter found in rtl/spm_pkg.sv"
    failed=$((failed + 1))
    continue
  fi

  # build
  rm -rf "$work/obj"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module spm_tb -Mdir "$work/obj" -o spm_tb "$work/spm_pkg.sv" $rtl_files \
      "$build"/models/*.v $bench_files > "$work/build.log" 2>&1; then
    echo "COLUMNS $columns: FAIL, the bench did not build (see $work/build.log)"
    grep '%Error' "$work/build.log" | head -5
    failed=$((failed + 1))
    continue
  fi

  # workload
  echo "COLUMNS $columns: running the workload"
  timeout 600 "$work/obj/spm_tb" +test=workload +period_ns="$period_ns" > "$work/workload.log" 2>&1
  last_line=$(grep -v '^- ' "$work/workload.log" | tail -1)
  cycles=$(sed -n 's/^FIGURE symbol_cycles \([0-9]*\)$/\1/p' "$work/workload.log")
  printed_columns=$(sed -n 's/^FIGURE columns \([0-9]*\)$/\1/p' "$work/workload.log")
  bound=$((216 / columns + margin))
  if [ "$last_line" != "BENCH PASS" ]; then
    echo "COLUMNS $columns: FAIL, the workload did not pass (see $work/workload.log)"
    grep -m 5 'ERROR' "$work/workload.log"
    failed=$((failed + 1))
  elif [ -z "$cycles" ] || [ "$printed_columns" != "$columns" ]; then
    echo "COLUMNS $columns: FAIL, the workload printed symbol_cycles '$cycles' and columns '$printed_columns'"
    failed=$((failed + 1))
  elif [ "$cycles" -gt "$bound" ]; then
    echo "COLUMNS $columns: FAIL, symbol_cycles $cycles exceeds 216/$columns + $margin = $bound"
    failed=$((failed + 1))
  else
    echo "COLUMNS $columns: pass, symbol_cycles $cycles within $bound"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
