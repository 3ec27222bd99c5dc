#!/usr/bin/env bash
# Clock tree slew of both levels

set -u -o pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
results=$project/build/flow
variant=${VARIANT:-base}

# Inputs, the final layouts of both levels unless set
export TOP_NETLIST=${TOP_NETLIST:-$results/pfe_top/results/asap7/pfe_top/$variant/6_final.v}
export TOP_SPEF=${TOP_SPEF:-$results/pfe_top/results/asap7/pfe_top/$variant/6_final.spef}
export CLUSTER_NETLIST=${CLUSTER_NETLIST:-$results/pfe_cluster/results/asap7/pfe_cluster/$variant/6_final.v}
export CLUSTER_SPEF=${CLUSTER_SPEF:-$results/pfe_cluster/results/asap7/pfe_cluster/$variant/6_final.spef}
export SLEW_OUT=${SLEW_OUT:-$project/build/clock_slew/$variant}
cores=${SLEW_CORES:-11-14}
limit=${SLEW_TIMEOUT:-3600}
levels=${SLEW_LEVELS:-pfe_cluster pfe_top}
runs=""
for level in $levels; do
  for corner in slow typical fast; do
    for mode in func shift; do
      runs="$runs ${level}:${corner}:${mode}"
    done
  done
done

# Check the tools
for tool in sta taskset timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "clock slew: FAIL $tool is not on PATH"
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
    echo "clock slew: FAIL core list '$cores' does not parse"
    exit 1
  fi
done
if ((${#core_list[@]} == 0)); then
  echo "clock slew: FAIL core list '$cores' is empty"
  exit 1
fi

mkdir -p "$SLEW_OUT"

# Run one session on one core
# The cluster is read alone with its own constraints, and the top flat over
# four copies of the cluster with the top's constraints.
session() {
  local run=$1 core=$2
  local level corner mode
  IFS=: read -r level corner mode <<< "$run"
  local name=${level}_${corner}_${mode}
  echo "clock slew: $name started on core $core"
  if [[ $level == pfe_cluster ]]; then
    SLEW_DESIGN=pfe_cluster SLEW_NETLISTS="$CLUSTER_NETLIST" \
    SLEW_SPEFS="{} {$CLUSTER_SPEF}" SLEW_SDC=$project/constraints/pfe_cluster.sdc \
    SLEW_CORNER=$corner SLEW_MODE=$mode timeout "$limit" \
      taskset -c "$core" sta -no_splash -exit "$project/scripts/clock_slew.tcl" \
      > "$SLEW_OUT/$name.log" 2>&1
  else
    SLEW_DESIGN=pfe_top SLEW_NETLISTS="$TOP_NETLIST $CLUSTER_NETLIST" \
    SLEW_SPEFS="{} {$TOP_SPEF} u_cluster0 {$CLUSTER_SPEF} u_cluster1 {$CLUSTER_SPEF} u_cluster2 {$CLUSTER_SPEF} u_cluster3 {$CLUSTER_SPEF}" \
    SLEW_SDC=$project/constraints/pfe_top.sdc \
    SLEW_CORNER=$corner SLEW_MODE=$mode timeout "$limit" \
      taskset -c "$core" sta -no_splash -exit "$project/scripts/clock_slew.tcl" \
      > "$SLEW_OUT/$name.log" 2>&1
  fi
  local status=$?
  echo "$status" > "$SLEW_OUT/$name.status"
  if ((status == 124)); then
    echo "clock slew: $name timed out after $limit s"
  else
    echo "clock slew: $name finished with exit code $status"
  fi
}

# Share the runs out over the cores
# A core with more than one run takes them in turn, so no core ever carries
# two sessions.
for run in $runs; do
  name=${run//:/_}
  rm -f "$SLEW_OUT/$name.status" "$SLEW_OUT/$name.summary"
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
echo "clock slew: summary"
for run in $runs; do
  name=${run//:/_}
  status=$(cat "$SLEW_OUT/$name.status" 2> /dev/null || echo none)
  line=$(cat "$SLEW_OUT/$name.summary" 2> /dev/null || true)
  if [[ -z $line ]]; then
    echo "FAIL $name gave no summary (exit code $status), see $SLEW_OUT/$name.log"
    failed=1
  elif [[ $status != 0 && $line == PASS* ]]; then
    echo "FAIL $name exit code $status after: $line"
    failed=1
  elif [[ $line != PASS* ]]; then
    echo "$line"
    failed=1
  else
    echo "$line"
  fi
done
exit $failed
