# Register-to-register timing of the trial netlist at the slow corner
# Run from the repository root after synth.tcl: sta tests/unit/top/timing.tcl

set build build/unit_top/synth
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

puts "== reading libraries and netlist"
foreach lib {ao.lib invbuf.lib oa.lib simple.lib} {
  read_liberty $build/$lib
}
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeram_256x128.lib
read_verilog $build/pfe_top.v
link_design pfe_top

puts "== constraining"
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_clock_uncertainty -setup 35 [all_clocks]

puts "== worst paths"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout}
report_wns
report_tns
