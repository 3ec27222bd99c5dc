# Trial synthesis of the top with the clusters as black boxes
# Run from the repository root: yosys -c tests/unit/top/synth.tcl

set build build/unit_top/synth
file mkdir $build
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Unpack the RVT SS libraries into one file for abc
puts "== preparing liberty"
set merged $build/asap7_rvt_ss.lib
exec sh -c "zcat $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz > $build/ao.lib"
exec sh -c "zcat $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz > $build/invbuf.lib"
exec sh -c "zcat $libs/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz > $build/oa.lib"
exec sh -c "zcat $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz > $build/simple.lib"
set sequential $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set cells [list $build/ao.lib $build/invbuf.lib $build/oa.lib $build/simple.lib $sequential]

foreach lib $cells {
  yosys read_liberty -lib $lib
}
yosys read_liberty -lib $libs/fakeram_256x64.lib
yosys read_liberty -lib $libs/fakeram_256x128.lib

puts "== reading RTL"
set sources {
  rtl/pfe_tables_pkg.sv rtl/pfe_sync.sv rtl/pfe_sram_256x64.sv rtl/pfe_sram_256x128.sv
  rtl/pfe_reset.sv rtl/pfe_apb_regs.sv rtl/pfe_registers.sv rtl/pfe_map_reader.sv
  rtl/pfe_beam_in.sv rtl/pfe_sequencer.sv rtl/pfe_bank_accumulator.sv rtl/pfe_normalizer.sv
  rtl/pfe_resampler.sv rtl/pfe_exchange.sv rtl/pfe_pose_out.sv tests/unit/top/cluster_ports.sv rtl/pfe_top.sv
}
yosys read_slang --top pfe_top --keep-hierarchy --blackboxed-module pfe_cluster {*}$sources

puts "== synthesizing"
yosys chformal -remove
yosys synth -top pfe_top
yosys opt_clean -purge

puts "== mapping to ASAP7 RVT"
yosys dfflibmap -liberty $sequential
set abc_libs {}
foreach lib $cells {
  lappend abc_libs -liberty $lib
}
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
yosys abc -D 1250 -constr $constraints -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

puts "== cells by module"
yosys tee -o $build/stat.txt stat {*}[concat {*}[lmap lib $cells {list -liberty $lib}]]
# Drop the black-box parameter, which the timing reader cannot take
yosys setparam -unset NUM_MARCHERS t:pfe_cluster
yosys write_verilog -noattr $build/pfe_top.v
