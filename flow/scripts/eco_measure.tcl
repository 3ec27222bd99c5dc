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

# Time hold from the hardened blocks' outputs as a flat netlist does
# A block's timing view keeps one delay an arc, its latest, so the sign-off
# derate alone reads hold from the block's outputs too late: the base top
# of the eleventh pass read +16.1 ps of hold at SS on a cluster's output
# path that the flat netlist reads at -1.29 ps. The ECO takes a further
# early derate on the blocks' arcs, which sign-off's own runs never see.
if { [env_var_exists_and_non_empty ECO_BLOCK_EARLY_DERATE] } {
  lassign $::env(ECO_BLOCK_EARLY_DERATE) block_cell block_derate
  set block_instances [get_cells -quiet -filter "ref_name == $block_cell" *]
  if { [llength $block_instances] == 0 } {
    error "eco: no instance of $block_cell for ECO_BLOCK_EARLY_DERATE"
  }
  set_timing_derate -early $block_derate -cell_delay $block_instances
  puts "eco: early derate $block_derate on [llength $block_instances] instances of $block_cell"
}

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

# List the clock pins over the ECO's targets
# Register, gate and macro clock pins are held at the typical corner, where
# sign-off reads them, and the inputs of the tree's buffers at the slow
# corner, against the SDC's clock-path limit less a margin.
set clock_pins {}
set clock_limit ""
if { $corner eq "typical" && [env_var_exists_and_non_empty ECO_CLOCK_PIN_SLEW] } {
  set clock_limit $::env(ECO_CLOCK_PIN_SLEW)
  set clock_kind sink
} elseif { $corner eq "slow" && [env_var_exists_and_non_empty ECO_CLOCK_TREE_SLEW] } {
  set clock_limit $::env(ECO_CLOCK_TREE_SLEW)
  set clock_kind buffer
}
if { $clock_limit ne "" } {
  set checked 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set buffer [regexp {^(BUF|INV|HB)} [$master getName]]
      if { $buffer != ($clock_kind eq "buffer") } {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin eq "NULL" || $pin eq "" } {
        error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      incr checked
      set pin_slew [get_property $pin slew_max]
      if { $pin_slew > $clock_limit } {
        lappend clock_pins [list [$net getName] [get_full_name $pin] $pin_slew]
      }
    }
  }
  if { $checked == 0 } {
    error "eco: no $clock_kind clock pins found to check"
  }
  set channel [open $::env(ECO_CLOCK_LIST) w]
  foreach entry $clock_pins {
    puts $channel $entry
  }
  close $channel
  puts [format "eco: %s %s clock %d of %d %s pins over %.1f ps" $::env(ECO_LABEL) $corner \
    [llength $clock_pins] $checked $clock_kind $clock_limit]
}

# Count the port registers away from their mean clock arrival
# The level's own balance script finds the port registers and only reads
# them here, with no round of repair.
set skew_misses 0
if { $corner ne "typical" && [env_var_exists_and_non_empty ECO_PORT_SKEW_WINDOW] } {
  set rounds $::env(PFE_PORT_SKEW_ROUNDS)
  set ::env(PFE_PORT_SKEW_ROUNDS) 0
  set ::port_skew_routed 1
  source $::env(ECO_PORT_SKEW_TCL)
  set ::env(PFE_PORT_SKEW_ROUNDS) $rounds
  lassign [skew_spread $skew_pins] mean low high
  foreach iterm $skew_pins {
    if { abs([skew_arrival $iterm] - $mean) > $::env(ECO_PORT_SKEW_WINDOW) } {
      incr skew_misses
    }
  }
  puts [format "eco: %s %s port skew %d of %d port registers over %.1f ps from the mean %.1f ps (%.1f to %.1f)" \
    $::env(ECO_LABEL) $corner $skew_misses [llength $skew_pins] $::env(ECO_PORT_SKEW_WINDOW) $mean $low $high]
  set channel [open $::env(ECO_SKEW_RESULT) w]
  puts $channel $skew_misses
  close $channel
}

# Hand the worst slack and the counts to the ECO
set channel [open $::env(ECO_RESULT) w]
puts $channel [list $worst_setup $worst_hold $slew $cap $fanout [expr {[llength $clock_pins] + $skew_misses}]]
close $channel
