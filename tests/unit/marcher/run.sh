#!/usr/bin/env bash
# Marcher and map store unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_marcher"
mkdir -p "$build"

# Make a run-time copy of the SRAM model that overwrites on a write
echo "== preparing SRAM model"
model="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x64.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$model" > "$build/fakeram_256x64.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x64.v"; then
  echo "FAIL: could not correct the write in $model"
  exit 1
fi

# Lint the units on their own
echo "== linting pfe_marcher and pfe_map_store"
verilator --lint-only -Wall --top-module pfe_marcher \
  "$root/rtl/pfe_marcher.sv" "$root/rtl/pfe_tile_walker.sv"
verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-UNUSEDSIGNAL --top-module pfe_map_store \
  "$root/rtl/pfe_map_store.sv" "$root/rtl/pfe_sram_256x64.sv" "$build/fakeram_256x64.v"

# Build the bench with assertions on
echo "== building the bench"
verilator --cc --exe --build -j 4 --assert --x-assign unique --x-initial unique \
  -Wno-SPECIFYIGN -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND \
  -CFLAGS "-O2 -std=c++17" \
  --Mdir "$build/obj" --top-module marcher_bench -o marcher_bench \
  "$root/tests/unit/marcher/marcher_bench.sv" \
  "$root/rtl/pfe_marcher.sv" "$root/rtl/pfe_tile_walker.sv" "$root/rtl/pfe_map_store.sv" \
  "$root/rtl/pfe_sram_256x64.sv" "$build/fakeram_256x64.v" \
  "$root/tests/unit/marcher/marcher_bench.cpp" > "$build/verilator.log" 2>&1 || {
  tail -40 "$build/verilator.log"
  echo "FAIL: bench build"
  exit 1
}

echo "== running the bench"
"$build/obj/marcher_bench" +verilator+seed+1 +verilator+rand+reset+2

# Run the four-state check in Icarus
# The model copy drops its specify block, which Icarus cannot parse.
echo "== four-state run in Icarus"
sed '/specify/,/endspecify/d' "$build/fakeram_256x64.v" > "$build/fakeram_256x64_icarus.v"
iverilog -g2012 -gsupported-assertions -o "$build/four_state.vvp" -s four_state_bench \
  "$root/tests/unit/marcher/four_state_bench.sv" "$root/tests/unit/marcher/marcher_bench.sv" \
  "$root/rtl/pfe_marcher.sv" "$root/rtl/pfe_tile_walker.sv" "$root/rtl/pfe_map_store.sv" \
  "$root/rtl/pfe_sram_256x64.sv" "$build/fakeram_256x64_icarus.v"
vvp -n "$build/four_state.vvp" | tee "$build/four_state.log"
grep -q '^PASS' "$build/four_state.log"
