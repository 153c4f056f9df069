#!/usr/bin/env bash
# One bench run on the RTL

set -uo pipefail
cd "$(dirname "$0")/.."

design=design.json
build=build/bench_run

fail() {
  echo "bench run: FAIL, $*"
  exit 1
}

[ $# -gt 0 ] || { echo "usage: $0 PLUSARGS..." >&2; exit 2; }

# tools and kit models
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/verilog" ] || fail "FLOW_HOME does not hold the ASAP7 platform"

# design and bench files, with the clk_core period
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print(" ".join(design["files"] + design["bench"]["files"]))
else:
    print(design["clocks"][0]["period_ns"])
EOF
}
files=$(read_design files) || fail "cannot read $design"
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

# Build again only when a source is newer than the bench
# shellcheck disable=SC2086
if [ ! -x "$build/obj/spm_tb" ] || [ -n "$(find $files "$design" -newer "$build/obj/spm_tb")" ]; then
  echo "bench run: building into $build/obj"
  rm -rf "$build/obj"
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module spm_tb -Mdir "$build/obj" -o spm_tb \
      $files "$build"/models/*.v > "$build/build.log" 2>&1 || fail "the bench did not build (see $build/build.log)"
fi

# Run, and pass only on the bench's own verdict, since it ends with $finish either way
echo "bench run: $* +period_ns=$period_ns"
"$build/obj/spm_tb" "$@" +period_ns="$period_ns" 2>&1 | tee "$build/run.log"
grep -q '^BENCH PASS$' "$build/run.log"
