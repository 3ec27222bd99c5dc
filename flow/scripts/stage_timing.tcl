# Stage timing in one sign-off mode

# Read both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Load the stage's database
set database $::env(TIMING_ODB)
read_db $database
set stage [string index [file tail $database] 0]
puts "stage timing: $database in mode $::env(SIGNOFF_MODE)"

# Read the constraints as sign-off does, with the tree built from stage 4 on
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
proc read_stage_constraints { stage } {
  read_sdc $::env(TIMING_SDC)
  if { $stage >= 4 } {
    set_propagated_clock [all_clocks]
  }
}
read_stage_constraints $stage

# Estimate the wires from the global routes once they exist
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(PFE_CLOCK_BRANCH_RC)] } {
  lassign $::env(PFE_CLOCK_BRANCH_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}
# The routes come from the database. Read from route.guide as well, they
# broke into pieces (GRT-0008), and the wires of many loads went missing.
proc estimate_stage_wires { stage } {
  if { $stage >= 5 } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
estimate_stage_wires $stage

# Read the constraints again with the wires in
# The port budgets count from a register that the SDC picks by its clock
# arrival, and sign-off picks it with the wires extracted. The second
# estimate takes in the port loads that the SDC sets.
read_stage_constraints $stage
estimate_stage_wires $stage

# Report each corner in ps
foreach corner {slow fast} {
  puts [format "stage timing: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
if { $stage >= 4 } {
  report_clock_skew -setup
  report_clock_skew -hold
}
