#!/bin/bash
# Scan shift simulation

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/scan"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
cores="${SCAN_CORES:-11-12}"

fail() {
  echo "scan: $*" >&2
  echo "scan: FAIL" >&2
  exit 1
}

usage() {
  echo "usage: tests/scan/run.sh [--tie-si] pfe_cluster|pfe_top [NETLIST] [CLUSTER_NETLIST]" >&2
  exit 2
}

tie_si=0
if [ "${1:-}" = "--tie-si" ]; then
  tie_si=1
  shift
fi
level="${1:-}"
case "$level" in
  pfe_cluster|pfe_top) ;;
  *) usage ;;
esac
[ $# -le 3 ] || usage
netlist="${2:-$root/build/flow/$level/results/asap7/$level/base/6_final.v}"
cluster="${3:-$root/build/flow/pfe_cluster/results/asap7/pfe_cluster/base/6_final.v}"

for tool in yosys iverilog vvp taskset; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
if [ "$level" = pfe_top ]; then
  [ -s "$cluster" ] || fail "cluster netlist $cluster is missing or empty"
fi
work="${SCAN_BUILD:-$root/build/scan}/$level"
[ "$tie_si" = 1 ] && work="${work}_tied_si"
mkdir -p "$work"
start=$(date +%s)

# Break one scan input for the negative test
# Tying the SI pin of the 100th scan flop to 0 cuts its chain in two.
if [ "$tie_si" = 1 ]; then
  broken="$work/$level.v"
  awk 'flop == 100 && !done && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { done = 1 }
       /^ *SDFH[A-Za-z0-9_]* / { flop++ }
       { print }
       END { if (!done) exit 1 }' "$netlist" > "$broken" || fail "no SI pin to tie in $netlist"
  echo "scan: tied one SI pin to 0 in $broken"
  grep -n -m1 "SI(1'b0)" "$broken"
  netlist="$broken"
fi

# Build the cell models from the Liberty files
# Yosys leaves out cells it cannot model (the clock gates), and those
# get the model in icg.v under each clock-gate name.
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_TT_*.lib* 2>/dev/null) || true
[ -n "$libraries" ] || fail "no ASAP7 Liberty files in $platform/lib/NLDM"
echo "scan: building cell models from $(echo "$libraries" | wc -l) Liberty files"
reads=""
for library in $libraries; do
  reads="$reads read_liberty -ignore_miss_func $library;"
done
taskset -c $cores yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" \
  > /dev/null || fail "yosys could not build the cell models, see $work/cells.log"

rm -f "$work/icg_cells.v"
for cell in $(zgrep -ho 'cell *( *ICG[A-Za-z0-9_]*' $libraries | sed 's/.*( *//' | sort -u); do
  sed "s/ICG_CELL/$cell/" "$here/icg.v" >> "$work/icg_cells.v"
done
[ -s "$work/icg_cells.v" ] || fail "no clock-gate cells found in the Liberty files"

# Stub the physical-only cells from the LEF
# Taps, fillers, decaps and antenna cells have no function, so they
# become empty modules with their signal pins as inputs.
awk '/^MACRO / { name = $2; class = ""; pins = ""; pin = ""; next }
     /^ *CLASS / && name != "" && class == "" { class = $2 " " $3 }
     /^ *PIN / { pin = $2; use = "SIGNAL" }
     /^ *USE / && pin != "" { use = $2; sub(/;/, "", use) }
     /^ *END / && pin != "" && $2 == pin {
       if (use != "POWER" && use != "GROUND") pins = pins (pins == "" ? "" : ", ") pin
       pin = ""
     }
     /^END / && $2 == name {
       if (class ~ /SPACER|WELLTAP|ANTENNACELL|ENDCAP/) {
         printf "module %s (%s);\n", name, pins
         if (pins != "") printf "  input %s;\n", pins
         print "endmodule\n"
       }
       name = ""
     }' "$platform"/lef/asap7sc7p5t_28_*.lef > "$work/physical_cells.v"

# Count the cells of each netlist
count_cells() {
  awk '$0 ~ /\(/ && $1 ~ /^[A-Za-z_][A-Za-z0-9_$]*$/ && $2 != "" &&
       $1 !~ /^(module|input|output|inout|wire|reg|assign|supply0|supply1|tri)$/ { print $1 }' "$1" |
    sort | uniq -c
}
sources=("$netlist")
[ "$level" = pfe_top ] && sources+=("$cluster")
used=$(for source in "${sources[@]}"; do count_cells "$source"; done | awk '{ print $2 }' | sort -u)
[ -n "$used" ] || fail "no cell instances found in $netlist"

flops=$(count_cells "$netlist" | awk '$2 ~ /^SDFH/ { n += $1 } END { print n + 0 }')
if [ "$level" = pfe_top ]; then
  cluster_flops=$(count_cells "$cluster" | awk '$2 ~ /^SDFH/ { n += $1 } END { print n + 0 }')
  instances=$(count_cells "$netlist" | awk '$2 == "pfe_cluster" { print $1 }')
  [ "${instances:-0}" -gt 0 ] || fail "the top netlist instantiates no pfe_cluster"
  echo "scan: $flops SDFH cells in the top, $instances clusters of $cluster_flops"
  own_flops=$flops
  flops=$((flops + instances * cluster_flops))
fi
[ "$flops" -gt 0 ] || fail "no SDFH cells in the netlist"
echo "scan: $flops SDFH cells in the simulated netlists"

# Check that every cell has a model
models="$work/cells.v $work/icg_cells.v $work/physical_cells.v $here/sram_stubs.v"
defined=$(cat $models "${sources[@]:1}" | awk '$1 == "module" { sub(/\(.*/, "", $2); print $2 }' | sort -u)
missing=$(comm -23 <(echo "$used") <(echo "$defined"))
if [ -n "$missing" ]; then
  echo "$missing" | sed 's/^/scan: no model for /' >&2
  fail "$(echo "$missing" | wc -l) cell types have no model"
fi
echo "scan: $(echo "$used" | wc -l) cell types, all modelled"

# Size the shift from the scan ports
chains=$(awk '$1 == "output" && $NF == "scan_out;" { if ($2 ~ /^\[/) { split($2, range, /[\[:\]]/); print range[2] + 1 } else print 1 }' "$netlist")
[ -n "$chains" ] || fail "no scan_out port in $netlist"
# A chain stays inside one netlist, so no chain is longer than the larger flop count.
longest=$flops
[ "$level" = pfe_top ] && longest=$(( own_flops > cluster_flops ? own_flops : cluster_flops ))
limit=$(( (longest / 64 + 2) * 64 ))
defines=(-DSCAN_CHAINS=$chains -DSCAN_LIMIT=$limit)
[ "$level" = pfe_top ] && defines+=(-DSCAN_TOP)

# Compile
echo "scan: compiling $level with $(iverilog -V 2>&1 | head -1)"
rm -f "$work/$level.vvp"
files=("$here/scan_tb.sv" "${sources[@]}" $models)
taskset -c $cores iverilog -g2012 "${defines[@]}" -s scan_tb -o "$work/$level.vvp" "${files[@]}" \
  > "$work/$level.compile.log" 2>&1 || { cat "$work/$level.compile.log" >&2; fail "iverilog failed"; }
[ -s "$work/$level.vvp" ] || fail "iverilog wrote no simulation"

# Shift
echo "scan: shifting $chains chains of $level"
status=0
taskset -c $cores vvp -n "$work/$level.vvp" +flops=$flops 2>&1 | tee "$work/$level.log" || status=$?
elapsed=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ] || grep -q 'scan: FAIL' "$work/$level.log" || ! grep -q '^scan: PASS' "$work/$level.log"; then
  fail "$level failed after $elapsed s, see $work/$level.log"
fi
echo "scan: $level PASS in $elapsed s"
