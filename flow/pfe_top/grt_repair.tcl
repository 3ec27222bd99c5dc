# Top repair after global routing

# Read the constraints again on the global routes
# The port budgets count from a register that the SDC picks by its clock
# arrival. This stage loads the pick that the tree stage made on placement
# estimates, and the stock repair above works against it. On the fourth top
# that register lay 7 ps before the one that sign-off picks, and on the final
# revision's top the stock repair left -27.9 ps at the slow corner, on
# m_axis_pose_tready to a clock gate's enable, where it read +2.7 ps.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "grt_repair: picked again, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup and hold against the new pick, then slew and load
# Timing repair can take out a buffer of a long wire, and the stage repairs
# no slew after it. On the fifth base top the stock timing repair left a
# 160 um net from a BUFx12f at 385 ps of slew at SS, so the slew and load
# limits are repaired once more at the end.
# Hold the registers that data inputs reach to a wider margin
# Detailed routing slows some of the tree's branch nets against their global
# routes. On the fifth base top the AXI read data registers read +20.3 ps of
# hold at FF here and -2.9 ps on the routed layout: their leaf hangs on a
# branch net of 136 um to twelve leaves, which came 30 ps later at FF once
# routed. An input path's launch has no tree to follow its capture clock, so
# all of that lateness comes off its hold slack. During this repair alone, the
# registers that data input ports reach carry the hold uncertainty
# PFE_PORT_HOLD_UNCERTAINTY (the SDC's hold uncertainty and the allowance for
# routing) in place of the SDC's.
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
  -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path pin]
  if { [$pin is_top_level_port] } {
    continue
  }
  set inst [$pin instance]
  if { [regexp {^(DFF|SDF)} [get_name [$inst cell]]] } {
    dict set port_registers [get_full_name $inst]/CLK 1
  }
}
set port_clock_pins [get_pins [dict keys $port_registers]]
set_clock_uncertainty -hold $::env(PFE_PORT_HOLD_UNCERTAINTY) $port_clock_pins
puts [format "grt_repair: %d registers that data inputs reach repaired with %s ps of hold uncertainty, hold WNS %.1f ps" \
  [dict size $port_registers] $::env(PFE_PORT_HOLD_UNCERTAINTY) [sta::worst_slack -min]]

global_route -start_incremental
repair_timing_helper
unset_clock_uncertainty -hold $port_clock_pins
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts [format "grt_repair: repaired, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d load violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Write the guides again
write_guides $::env(RESULTS_DIR)/route.guide
