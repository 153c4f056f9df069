#!/usr/bin/env bash
# Simulation models from the kit
set -euo pipefail

models="$1"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_memories=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$models"

# Build cell models for each threshold voltage from the kit's RVT models
# Flop and latch outputs get 10 ps, so a flop whose clock comes through more buffers or a clock
# gate still captures its neighbour's old value in this zero-delay simulation.
echo "cell models: standard cells from $kit_cells into $models"
found=0
for vt in R L SL; do
  for file in "$kit_cells"/asap7sc7p5t_*_RVT_*.v; do
    found=1
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
           -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "$file"
  done > "$models/cells_$vt.v"
done
if [ $found -eq 0 ] || ! grep -q 'module SDFHx1_ASAP7_75t_SL' "$models/cells_SL.v"; then
  echo "cell models: FAIL, no kit cell models in $kit_cells"
  exit 1
fi
delayed=$(grep -c 'buf #(0.01) (Q' "$models/cells_L.v" || true)
if [ "$delayed" -lt 23 ]; then
  echo "cell models: FAIL, only $delayed flop outputs found in the kit's sequential models"
  exit 1
fi

# Take the SRAM models with a plain word write
# The kit's fakeram ORs the write data into the old word, which leaves every 0 bit of a word written
# over unknown contents unknown. Each copy replaces the word instead and keeps the rest of the model
# apart from its timing placeholders, whose path syntax Icarus does not read.
echo "cell models: SRAM models from $kit_memories"
for memory in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
  source_model="$kit_memories/$memory.v"
  if [ ! -s "$source_model" ]; then
    echo "cell models: FAIL, $source_model missing"
    exit 1
  fi
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$source_model" > "$models/$memory.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$models/$memory.v"; then
    echo "cell models: FAIL, write line of $source_model not recognized"
    exit 1
  fi
done
