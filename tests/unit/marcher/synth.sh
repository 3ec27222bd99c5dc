#!/usr/bin/env bash
# Trial synthesis of the marcher and the map store
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_marcher/synth"
mkdir -p "$build"
libs="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM"

# Unpack the slow-corner RVT libraries
echo "== preparing SS RVT libraries"
liberty=()
for group in SIMPLE AO OA INVBUF; do
  file=$(ls "$libs"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz | head -1)
  gzip -dc "$file" > "$build/${group}.lib"
  liberty+=("$build/${group}.lib")
done
cp "$libs"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib "$build/SEQ.lib"
liberty+=("$build/SEQ.lib")
abc_liberty=""
for file in "${liberty[@]}"; do
  abc_liberty+=" -liberty $file"
done

# Map one unit with abc at the 1250 ps period
# The weak xp cells are kept out as in the place and route flow.
synthesize() {
  local top=$1
  shift
  echo "== synthesizing $top"
  yosys -q -l "$build/$top.log" -p "
    read_liberty -lib $libs/fakeram_256x64.lib
    read_slang --ignore-assertions $* --top $top
    hierarchy -top $top
    synth -flatten -top $top
    dfflibmap -liberty $build/SEQ.lib
    abc -D 1250 $abc_liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
    opt_clean
    stat $abc_liberty
    write_verilog -noattr $build/$top.v
  " > /dev/null
  cells=$(grep -E '^ +[0-9]+ +[0-9.]+ +cells$' "$build/$top.log" | tail -1 | awk '{print $1}')
  flops=$(grep -cE '^ +DFF' "$build/$top.v" || true)
  area=$(grep 'Chip area' "$build/$top.log" | tail -1 | awk '{print $NF}')
  echo "$top: $cells cells, $flops flip-flops, $area um2"
}

synthesize pfe_marcher "$root/rtl/pfe_marcher.sv" "$root/rtl/pfe_tile_walker.sv"
synthesize pfe_map_store "$root/rtl/pfe_map_store.sv" "$root/rtl/pfe_sram_256x64.sv"

# Report the stepper loop, from the crossing registers back to themselves
echo "== timing the stepper loop at SS, unplaced"
cat > "$build/loop.tcl" <<TCL
foreach lib {SIMPLE AO OA INVBUF SEQ} { read_liberty $build/\$lib.lib }
read_verilog $build/pfe_marcher.v
link_design pfe_marcher
create_clock -name clk -period 1250 [get_ports clk]
set loop [get_cells -of_objects [get_nets {cross_x[*] cross_y[*]}] -filter "ref_name=~DFF*"]
report_checks -from \$loop -to \$loop -digits 1
TCL
sta -no_init -exit "$build/loop.tcl" > "$build/loop.log" 2>&1
levels=$(sed -n '/Startpoint/,/data arrival time/p' "$build/loop.log" | grep -c '/Y ')
arrival=$(grep -m1 'data arrival time' "$build/loop.log" | awk '{print $1}')
slack=$(grep -m1 'slack' "$build/loop.log" | awk '{print $1}')
echo "stepper loop: $levels cells deep, arrival $arrival ps, slack $slack ps"
