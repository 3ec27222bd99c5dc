#!/usr/bin/env bash
# Cluster unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/cluster"
source_dir=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
build="${UNIT_BUILD:-$root/build/unit_cluster}"
jobs=${VERILATOR_JOBS:-4}
revision=0
marchers_source=real
if [ ! -f "$source_dir/pfe_marcher.sv" ] || [ ! -f "$source_dir/pfe_map_store.sv" ]; then
  marchers_source=stand-in
fi
marcher_counts="4 3 6"

while [ $# -gt 0 ]; do
  case "$1" in
    --stand-in) marchers_source=stand-in ;;
    --marchers) marcher_counts="$2"; shift ;;
    --revision) revision="$2"; shift ;;
    *) echo "usage: $0 [--stand-in] [--marchers \"4 3 6\"] [--revision 0|1]"; exit 2 ;;
  esac
  shift
done

build="$build/$marchers_source"
if [ "$revision" = 1 ]; then
  build="$build-final"
fi
mkdir -p "$build"

# Copy the 256x64 model with a plain overwrite, because the kit model ORs a write into the old word
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/specify/,/endspecify/d' \
    -e '/\$display/d' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$build/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x64.v"

rtl_files=(
  "$source_dir/pfe_sram_256x64.sv"
  "$source_dir/pfe_sram_64x28.sv"
  "$source_dir/pfe_noise.sv"
  "$source_dir/pfe_motion.sv"
  "$source_dir/pfe_particle_store.sv"
  "$source_dir/pfe_beam_setup.sv"
  "$source_dir/pfe_scorer.sv"
  "$source_dir/pfe_weight_collector.sv"
  "$source_dir/pfe_event_counter.sv"
  "$source_dir/pfe_cluster_ctrl.sv"
  "$source_dir/pfe_cluster.sv"
)
if [ "$marchers_source" = real ]; then
  marcher_files=("$source_dir/pfe_tile_walker.sv" "$source_dir/pfe_marcher.sv" "$source_dir/pfe_map_store.sv")
else
  marcher_files=("$here/stand_in_marcher.sv" "$here/stand_in_map_store.sv")
fi
model_files=("$build/fakeram_256x64.v" "$root/macros/fakeram7_64x28.v")
echo "cluster unit tests with $marchers_source marchers, revision $revision, RTL from $source_dir"

# Lint the partition
# The assertions wait for a first reset through a register with an initial
# value, which PROCASSINIT flags, so that warning is off.
echo "== lint"
verilator --lint-only -Wall -Wno-MULTITOP -Wno-PROCASSINIT --top-module pfe_cluster \
  "${rtl_files[@]}" "${marcher_files[@]}" "${model_files[@]}" \
  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNDRIVEN -Wno-PINCONNECTEMPTY 2>&1 | tee "$build/lint.log"

failures=0

# Build the bench for one marcher count
build_bench() {
  local count=$1
  local directory="$build/marchers_$count"
  echo "== build with NUM_MARCHERS=$count"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_cluster -GNUM_MARCHERS="$count" -Mdir "$directory/obj" \
    "${rtl_files[@]}" "${marcher_files[@]}" "${model_files[@]}" "$here/tb_cluster.sv" \
    > "$directory.build.log" 2>&1 || { cat "$directory.build.log"; exit 1; }
}

# Generate a case, run the bench and compare with the model
run_case() {
  local count=$1
  local name=$2
  local seed=$3
  local directory="$build/marchers_$count/$name"
  echo "== case $name, NUM_MARCHERS=$count"
  python3 "$here/cluster_model.py" generate "$directory" --case "$name" --seed "$seed" --revision "$revision"
  "$build/marchers_$count/obj/Vtb_cluster" +case="$directory" | tee "$directory/bench.out"
  if ! python3 "$here/cluster_model.py" check "$directory" --case "$name" --marchers "$count"; then
    failures=$((failures + 1))
  fi
}

for count in $marcher_counts; do
  mkdir -p "$build/marchers_$count"
  build_bench "$count"
  run_case "$count" throughput 7
  if [ "$count" = 4 ]; then
    run_case "$count" functional 11
    run_case "$count" functional 23
    run_case "$count" full 5
    if [ "$revision" = 1 ]; then
      run_case "$count" counts 13
    fi
  else
    run_case "$count" functional 31
  fi
done

# Run one functional case in four-state simulation to catch unknown outputs
echo "== four-state run (Icarus), NUM_MARCHERS=4"
four_state="$build/four_state"
mkdir -p "$four_state"
iverilog -g2012 -gno-assertions -o "$four_state/tb.vvp" -s tb_cluster \
  "${model_files[@]}" "${rtl_files[@]}" "${marcher_files[@]}" "$here/tb_cluster.sv"
python3 "$here/cluster_model.py" generate "$four_state/functional" --case functional --seed 11 --revision "$revision"
vvp -n "$four_state/tb.vvp" +case="$four_state/functional" | tee "$four_state/bench.out" | grep -v "^  "
if ! python3 "$here/cluster_model.py" check "$four_state/functional" --case functional; then
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "cluster unit tests FAILED ($failures cases)"
  exit 1
fi
echo "cluster unit tests passed"
