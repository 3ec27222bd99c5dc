#!/usr/bin/env bash
# Testbench runs of one revision
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
source_dir=${RTL_DIR:-build/rtl_final}
revision=${REVISION-1}
build=${BENCH_BUILD:-build/final_bench}
jobs=${VERILATOR_JOBS:-2}
mkdir -p "$build/models"
echo "== testbench on $source_dir, revision ${revision:-from CAPS}, build in $build"

# Correct the kit's SRAM models to a plain write
for size in 256x64 256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v" > "$build/models/fakeram_$size.v"
done

runs=("updates" "cases" "workload" "registers" "apb_sweep" "apb_core_reset" "core_resets"
      "apb_resets" "errors" "random +seed=1" "random +seed=2")
[ "$revision" = 1 ] && runs+=("range_noise")
[ -n "${RUNS+set}" ] && read -r -a runs <<< "$RUNS"
plusargs=()
[ -n "$revision" ] && plusargs+=("+revision=$revision")

# Build the testbench
sources=("$source_dir"/pfe_tables_pkg.sv)
for file in "$source_dir"/pfe_*.sv; do
  [ "$file" = "$source_dir/pfe_tables_pkg.sv" ] || sources+=("$file")
done
if [ ${#runs[@]} -gt 0 ]; then
  echo "== building pfe_tb"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pfe_tb -j "$jobs" \
      --Mdir "$build/obj" -o pfe_tb_sim \
      "${sources[@]}" macros/fakeram7_64x28.v \
      "$build/models/fakeram_256x64.v" "$build/models/fakeram_256x128.v" tb/pfe_tb.sv \
      > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "testbench build FAILED"
    exit 1
  fi
fi

# Run each test and keep its log
passed=0
failed=()
for run in "${runs[@]}"; do
  name=${run// +seed=/_seed}
  read -r -a words <<< "$run"
  arguments=("+test=${words[0]}" "${words[@]:1}" "${plusargs[@]}")
  start=$SECONDS
  "$build/obj/pfe_tb_sim" "${arguments[@]}" +period_ns=1.25 > "$build/$name.log" 2>&1
  if grep -q '^BENCH PASS' "$build/$name.log"; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s): $(grep -m 1 '^BENCH FAIL' "$build/$name.log" || tail -1 "$build/$name.log")"
    failed+=("$name")
  fi
done

# Run the top unit bench on the same RTL
if [ "${UNIT_TOP:-1}" = 1 ]; then
  if RTL_DIR="$source_dir" UNIT_BUILD="$build/unit_top" VERILATOR_JOBS="$jobs" \
      bash tests/unit/top/run.sh > "$build/unit_top.log" 2>&1; then
    echo "PASS unit_top"
    passed=$((passed + 1))
  else
    echo "FAIL unit_top: $(grep -m 1 '^FAIL' "$build/unit_top.log" || tail -1 "$build/unit_top.log")"
    failed+=("unit_top")
  fi
fi

# Run the cluster unit bench on the same RTL
if [ "${UNIT_CLUSTER:-1}" = 1 ]; then
  if RTL_DIR="$source_dir" UNIT_BUILD="$build/unit_cluster" VERILATOR_JOBS="$jobs" \
      bash tests/unit/cluster/run.sh --revision "${revision:-0}" > "$build/unit_cluster.log" 2>&1; then
    echo "PASS unit_cluster"
    passed=$((passed + 1))
  else
    echo "FAIL unit_cluster: $(grep -m 1 -E 'FAIL|mismatch|ERROR' "$build/unit_cluster.log" || tail -1 "$build/unit_cluster.log")"
    failed+=("unit_cluster")
  fi
  grep "ENABLE set adds" "$build/unit_cluster.log" || true
fi

echo "== $passed passed, ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
