# Hand-off views of one level

set project [file normalize [file join [file dirname [info script]] .. ..]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set level $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode ""
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
}

# Read the corner's Liberty
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${date}.lib*]
  }
}

# Read the macros' views
# The fakerams have one typical view, which serves every corner.
if {$level eq "pfe_cluster"} {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
} else {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $::env(HANDOFF_CLUSTER_VIEWS)/pfe_cluster_$corner.lib
}

# Load the routed level and its wires
read_db $database
read_spef [file rootname $database].spef

# Write the mode's constraints
# They are read with the wires in and the tree built, as sign-off reads them,
# because the port budgets count from a register picked by its clock arrival.
if {$mode ne ""} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $project/constraints/$level.sdc
  set_propagated_clock [all_clocks]
  set sdc $out/${level}_$mode.sdc
  write_sdc -no_timestamp $sdc

  # State the units
  # write_sdc writes in the kit's ps and fF without saying so, and a reader
  # that assumes the SDC default of ns would take the period as 1,250 ns.
  set text [read [set channel [open $sdc]]]
  close $channel
  if {![regsub {(\ncurrent_design \S+\n)} $text "\\1set_units -time ps -capacitance fF\n" text]} {
    error "handoff_views.tcl: no current_design line in $sdc"
  }
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
  puts "handoff_views.tcl: wrote $sdc"
  exit
}
if {$level ne "pfe_top"} {
  error "handoff_views.tcl: the cluster's timing views come from abstract_for_top.tcl"
}

# Read the constraints without input drivers
# write_timing_model would count the clock port's driver into every arc, and
# the top's SDC drives every input with no switch to leave it out, so
# set_driving_cell does nothing in this session.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
set ::SIGNOFF_MODE func
read_sdc $project/constraints/pfe_top.sdc
set_propagated_clock [all_clocks]

# The model would carry the source latency into every arc
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -library_name pfe_top_$corner $out/pfe_top_$corner.lib
puts "handoff_views.tcl: wrote $out/pfe_top_$corner.lib"

# Write the LEF once
# Every layer that the top uses is blocked whole.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pfe_top.lef
  puts "handoff_views.tcl: wrote $out/pfe_top.lef"
}
