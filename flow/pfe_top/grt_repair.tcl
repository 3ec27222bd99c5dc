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
global_route -start_incremental
repair_timing_helper
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts [format "grt_repair: repaired, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d load violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Write the guides again
write_guides $::env(RESULTS_DIR)/route.guide
