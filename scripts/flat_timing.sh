#!/usr/bin/env bash
# Flat timing runs of pfe_top

set -u -o pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
results=$project/build/flow

# Inputs, the final results of both levels unless set
# A SPEF path may hold {corner} or {process}, which each session replaces by
# its corner (slow, fast) or the kit's name for it (SS, FF).
export TOP_NETLIST=${TOP_NETLIST:-$results/pfe_top/results/asap7/pfe_top/base/6_final.v}
export TOP_SPEF=${TOP_SPEF:-$results/pfe_top/results/asap7/pfe_top/base/6_final.spef}
export CLUSTER_NETLIST=${CLUSTER_NETLIST:-$results/pfe_cluster/results/asap7/pfe_cluster/base/6_final.v}
export CLUSTER_SPEF=${CLUSTER_SPEF:-$results/pfe_cluster/results/asap7/pfe_cluster/base/6_final.spef}
export FLAT_OUT=${FLAT_OUT:-$project/build/flat}
cores=${FLAT_CORES:-11-14}
limit=${FLAT_TIMEOUT:-3600}
runs="slow_func slow_shift fast_func fast_shift"

# Check the tools
for tool in sta taskset timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "flat timing: FAIL $tool is not on PATH"
    exit 1
  fi
done

# Expand the core list
core_list=()
for part in ${cores//,/ }; do
  if [[ $part =~ ^([0-9]+)-([0-9]+)$ ]]; then
    for ((core = BASH_REMATCH[1]; core <= BASH_REMATCH[2]; core++)); do
      core_list+=("$core")
    done
  elif [[ $part =~ ^[0-9]+$ ]]; then
    core_list+=("$part")
  else
    echo "flat timing: FAIL core list '$cores' does not parse"
    exit 1
  fi
done
if ((${#core_list[@]} == 0)); then
  echo "flat timing: FAIL core list '$cores' is empty"
  exit 1
fi

mkdir -p "$FLAT_OUT"

# Run one session on one core
session() {
  local run=$1 core=$2
  local corner=${run%_*} mode=${run#*_}
  echo "flat timing: $run started on core $core"
  local process=SS
  [[ $corner == fast ]] && process=FF
  local top_spef=${TOP_SPEF//\{corner\}/$corner} cluster_spef=${CLUSTER_SPEF//\{corner\}/$corner}
  TOP_SPEF=${top_spef//\{process\}/$process} CLUSTER_SPEF=${cluster_spef//\{process\}/$process} \
  FLAT_CORNER=$corner FLAT_MODE=$mode timeout "$limit" \
    taskset -c "$core" sta -no_splash -exit "$project/scripts/flat_timing.tcl" \
    > "$FLAT_OUT/$run.log" 2>&1
  local status=$?
  echo "$status" > "$FLAT_OUT/$run.status"
  if ((status == 124)); then
    echo "flat timing: $run timed out after $limit s"
  else
    echo "flat timing: $run finished with exit code $status"
  fi
}

# Share the runs out over the cores
# A core with more than one run takes them in turn, so no core ever carries
# two sessions.
for run in $runs; do
  rm -f "$FLAT_OUT/$run.status" "$FLAT_OUT/$run.summary"
done
index=0
declare -A queue
for run in $runs; do
  slot=$((index % ${#core_list[@]}))
  queue[$slot]="${queue[$slot]:-} $run"
  index=$((index + 1))
done
for slot in "${!queue[@]}"; do
  (
    for run in ${queue[$slot]}; do
      session "$run" "${core_list[$slot]}"
    done
  ) &
done
wait

# Collect the verdicts
failed=0
echo "flat timing: summary"
for run in $runs; do
  status=$(cat "$FLAT_OUT/$run.status" 2> /dev/null || echo none)
  line=$(cat "$FLAT_OUT/$run.summary" 2> /dev/null || true)
  if [[ -z $line ]]; then
    echo "FAIL $run gave no summary (exit code $status), see $FLAT_OUT/$run.log"
    failed=1
  elif [[ $status != 0 && $line == PASS* ]]; then
    echo "FAIL $run exit code $status after: $line"
    failed=1
  elif [[ $line != PASS* ]]; then
    echo "$line"
    failed=1
  else
    echo "$line"
  fi
done
exit $failed
