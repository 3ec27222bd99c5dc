# Routed timing for the ECO

# Load the routed database in a session of its own
# Extraction drops the router's patches from the wires in memory, so it
# never runs in the session that writes the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc

# Extract the wires, or read those of the first session
if { ![file exists $::env(ECO_SPEF)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
set corner $::env(CORNERS)
read_spef -corner $corner $::env(ECO_SPEF)

# Read the constraints with the tree built and the wires in
# The port budgets count from a register that the SDC picks by its clock
# arrival, so the SDC is read after the parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
set_propagated_clock [all_clocks]

# Report the corner in ps
set worst_setup [sta::worst_slack -max -corner $corner]
set worst_hold [sta::worst_slack -min -corner $corner]
puts [format "eco: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(ECO_LABEL) $corner \
  $worst_setup [sta::total_negative_slack -max -corner $corner] \
  $worst_hold [sta::total_negative_slack -min -corner $corner]]
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# Count the pins over their slew, load and fanout limits
# The report runs first: the fanout count alone crashed the session
# (CheckFanouts::check) on this design, which sets no fanout limit.
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
puts [format "eco: %s %s electrical %d slew, %d cap, %d fanout violations, worst slew slack %.1f ps" \
  $::env(ECO_LABEL) $corner $slew $cap $fanout [sta::max_slew_check_slack]]

# Hand the worst slack and the counts to the ECO
set channel [open $::env(ECO_RESULT) w]
puts $channel [list $worst_setup $worst_hold $slew $cap $fanout]
close $channel
