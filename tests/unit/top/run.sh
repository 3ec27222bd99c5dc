#!/usr/bin/env bash
# Top unit tests: build the testbench with Verilator and run every case
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source_dir=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
build=$(mkdir -p "${UNIT_BUILD:-$root/build/unit_top}" && cd "${UNIT_BUILD:-$root/build/unit_top}" && pwd)
jobs=${VERILATOR_JOBS:-4}
echo "== RTL from $source_dir, build in $build"

# Correct the kit's SRAM models: a write replaces the word, and no specify block
echo "== preparing SRAM models"
for ram in fakeram_256x64 fakeram_256x128; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
      -e '/specify/,/endspecify/d' \
      "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$build/$ram.v"
done

rtl=(
  "$source_dir/pfe_tables_pkg.sv"
  "$source_dir/pfe_sync.sv"
  "$source_dir/pfe_sram_256x64.sv"
  "$source_dir/pfe_sram_256x128.sv"
  "$source_dir/pfe_reset.sv"
  "$source_dir/pfe_apb_regs.sv"
  "$source_dir/pfe_registers.sv"
  "$source_dir/pfe_map_reader.sv"
  "$source_dir/pfe_beam_in.sv"
  "$source_dir/pfe_sequencer.sv"
  "$source_dir/pfe_bank_accumulator.sv"
  "$source_dir/pfe_normalizer.sv"
  "$source_dir/pfe_resampler.sv"
  "$source_dir/pfe_exchange.sv"
  "$source_dir/pfe_pose_out.sv"
  "$source_dir/pfe_top.sv"
)

echo "== building testbench"
verilator --binary --timing --timescale 1ps/1ps -j "$jobs" --top-module tb_top +define+STAND_IN -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-INITIALDLY \
  --Mdir "$build/obj" -o tb_top \
  "$build/fakeram_256x64.v" "$build/fakeram_256x128.v" \
  "${rtl[@]}" "$here/cluster_stand_in.sv" "$here/tb_top.sv" -I"$here" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# With the argument "integration", also build against the cluster RTL
if [ "${1:-}" = integration ]; then
  echo "== building testbench with the cluster RTL"
  mine=" ${rtl[*]} "
  cluster=()
  for file in "$source_dir"/pfe_*.sv; do
    case "$mine" in
      *" $file "*) ;;
      *) [ "$(basename "$file")" = pfe_clock_gate.sv ] || cluster+=("$file") ;;
    esac
  done
  verilator --binary --timing --timescale 1ps/1ps -j "$jobs" --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-INITIALDLY \
    --Mdir "$build/obj_integration" -o tb_top \
    "$build/fakeram_256x64.v" "$build/fakeram_256x128.v" "$root/macros/fakeram7_64x28.v" \
    "${rtl[@]}" "${cluster[@]}" "$here/tb_top.sv" -I"$here" \
    > "$build/build_integration.log" 2>&1 || { tail -40 "$build/build_integration.log"; exit 1; }
fi

if [ "${BUILD_ONLY:-0}" = 1 ]; then
  exit 0
fi

status=0
run() {
  local name=$1; shift
  echo "== $name"
  if ! (cd "$build" && ./obj/tb_top "$@" > "$name.log" 2>&1); then
    status=1
  fi
  grep -E "^(FAIL|PASS|test|SCORE)" "$build/$name.log" | head -20
  grep -q "^PASS" "$build/$name.log" || status=1
}

run main_n1 +TEST=main +LOG2N=0 +SPREAD=300
python3 "$here/check_trace.py" "$build/trace_main.txt" || status=1
run main_n2 +TEST=main +LOG2N=1 +SPREAD=40
python3 "$here/check_trace.py" "$build/trace_main.txt" || status=1
run main_n16 +TEST=main +LOG2N=4 +SPREAD=600
python3 "$here/check_trace.py" "$build/trace_main.txt" || status=1
run main_n16_behind +TEST=main +LOG2N=4 +SPREAD=900 +INIT_H=8000
python3 "$here/check_trace.py" "$build/trace_main.txt" || status=1
run main_n16_equal +TEST=main +LOG2N=4 +SPREAD=0 +UPDATES=1
python3 "$here/check_trace.py" "$build/trace_main.txt" || status=1
run main_n64_last +TEST=main +LOG2N=6 +SPREAD=65535 +UPDATES=1
python3 "$here/check_trace.py" "$build/trace_main.txt" || status=1
run main_n256 +TEST=main +LOG2N=8 +SPREAD=2000 +UPDATES=2
python3 "$here/check_trace.py" "$build/trace_main.txt" || status=1
for offset in 0 1700 4100 8900; do
  run "reset_$offset" +TEST=reset +PCLK_OFFSET=$offset
done

if [ "${1:-}" = integration ]; then
  for n in 0 2; do
    echo "== integration_n$((1 << n))"
    if ! (cd "$build" && ./obj_integration/tb_top +TEST=integration +LOG2N=$n > "integration_n$((1 << n)).log" 2>&1); then
      status=1
    fi
    grep -E "^(FAIL|PASS|integration)" "$build/integration_n$((1 << n)).log" | head -20
    grep -q "^PASS" "$build/integration_n$((1 << n)).log" || status=1
  done
fi

if [ $status -ne 0 ]; then
  echo "top unit tests FAILED"
else
  echo "top unit tests passed"
fi
exit $status
