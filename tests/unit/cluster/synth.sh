#!/usr/bin/env bash
# Cluster trial synthesis
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_cluster/synth"
marchers=${1:-4}
mkdir -p "$build"

lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"

# Unpack the RVT SS standard-cell libraries
echo "== unpacking the RVT SS libraries"
read_libs=""
for group in AO INVBUF OA SIMPLE SEQ; do
  file=$(ls "$lib_dir"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib* | head -1)
  case "$file" in
    *.gz)
      gunzip -c "$file" > "$build/$(basename "${file%.gz}")"
      file="$build/$(basename "${file%.gz}")"
      ;;
  esac
  read_libs="$read_libs -liberty $file"
done

sources=(
  "$root/rtl/pfe_sram_256x64.sv"
  "$root/rtl/pfe_sram_64x28.sv"
  "$root/rtl/pfe_noise.sv"
  "$root/rtl/pfe_motion.sv"
  "$root/rtl/pfe_particle_store.sv"
  "$root/rtl/pfe_beam_setup.sv"
  "$root/rtl/pfe_scorer.sv"
  "$root/rtl/pfe_weight_collector.sv"
  "$root/rtl/pfe_event_counter.sv"
  "$root/rtl/pfe_cluster_ctrl.sv"
  "$root/rtl/pfe_tile_walker.sv"
  "$root/rtl/pfe_marcher.sv"
  "$root/rtl/pfe_map_store.sv"
  "$root/rtl/pfe_cluster.sv"
)

cat > "$build/synth.ys" <<SCRIPT
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeram7_64x28.lib
read_slang ${sources[*]} --top pfe_cluster -G NUM_MARCHERS=$marchers --ignore-assertions --keep-hierarchy
hierarchy -check -top pfe_cluster
synth -top pfe_cluster
dfflibmap $read_libs
abc -D 1250 $read_libs
opt_clean
tee -o $build/cells_by_module.txt stat $read_libs
flatten
opt_clean
tee -o $build/cells_flat.txt stat $read_libs
write_verilog -noattr $build/pfe_cluster_netlist.v
SCRIPT

echo "== synthesizing pfe_cluster with NUM_MARCHERS=$marchers"
yosys -q -l "$build/synth.log" -s "$build/synth.ys"
grep -E "^=== |Number of cells| cells$" "$build/cells_by_module.txt" || true
grep -E "Number of cells| cells$|Chip area" "$build/cells_flat.txt" | tail -3
