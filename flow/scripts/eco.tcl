# ECO on the routed database

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Time a database in a session of its own
proc eco_measure { database label } {
  set ::env(ECO_ODB) $database
  set ::env(ECO_LABEL) $label
  set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_4_eco_$label.spef
  set ::env(ECO_RESULT) $::env(RESULTS_DIR)/5_4_eco_$label.txt
  file delete $::env(ECO_RESULT)
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PFE_FLOW_SCRIPTS)/eco_measure.tcl \
    > $::env(REPORTS_DIR)/5_4_eco_$label.rpt 2>@1
  set channel [open $::env(ECO_RESULT)]
  set slack [gets $channel]
  close $channel
  foreach line [split [exec grep {^eco: } $::env(REPORTS_DIR)/5_4_eco_$label.rpt] \n] {
    puts $line
  }
  return $slack
}

# Legalize new and resized cells with every old cell held
proc legalize_new_cells { before } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Time the routed database
lassign [eco_measure 5_route.odb before] setup hold
set timing_repair [expr {$setup < $setup_margin || $hold < $hold_margin}]

# Collect the nets of the router's last violations
# The router ends with the markers that its last iterations could not clear.
# Their nets are routed again from their guides with every other wire in
# place.
set marked_nets [dict create]
set markers 0
set drc_report $reports/5_route_drc.rpt
set reroute_markers [expr {[info exists ::env(ECO_REROUTE_MARKERS)] && $::env(ECO_REROUTE_MARKERS)}]
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if { [string match "*violation type*" $line] } {
      incr markers
    }
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set marked_nets [$net getName] $net
      }
    }
  }
  close $channel
}
puts "eco: $markers router violations left, on [dict size $marked_nets] signal nets"
if { !$reroute_markers } {
  set marked_nets [dict create]
  puts "eco: the markers' nets stay as routed (ECO_REROUTE_MARKERS is off)"
}

# Leave a database that needs nothing as it is
if { !$timing_repair && [dict size $marked_nets] == 0 } {
  puts "eco: nothing to repair, the fill stage's copy of the route stands"
  file delete $results/5_4_eco_before.spef
  return
}

# Repair timing on the extracted wires
if { $timing_repair } {

  # Read the extracted wires at each corner
  set ::clock_tree_built 1
  read_sdc $::env(PFE_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_4_eco_before.spef
  }

  # Note every cell as it stands
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Repair setup, then hold
  remove_fillers
  global_route -start_incremental
  if { $setup < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if { $hold < $hold_margin } {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  # Place the new cells with every old cell held
  legalize_new_cells $before

  # Pad the endpoints that repair left under the margin
  source $::env(PFE_FLOW_SCRIPTS)/hold_pad.tcl
  if { [pad_hold_endpoints $hold_margin BUFx2_ASAP7_75t_R 6] } {
    legalize_new_cells $before
  }

  # Take the wires off every net of a new or resized cell
  set new_cells 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      incr new_cells
    } elseif { [dict get $before $name] ne [[$inst getMaster] getName] } {
      incr resized
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set marked_nets [$net getName] $net
      }
    }
  }
  puts "eco: $new_cells new cells, $resized resized"
  global_route -end_incremental
}

# Take the wires off the nets to route again
dict for {name net} $marked_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $marked_nets] nets to route again"

# Route the changed nets
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1 {*}$route_args

# Repair antennas on the new wires
if { [repair_antennas] } {
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1 {*}$route_args
}
check_antennas -report_file $reports/5_4_eco_antennas.log

# Fill and connect the supplies again
if { $timing_repair } {
  filler_placement $::env(PFE_FILL_CELLS)
}
global_connect
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
orfs_write_db $results/6_1_fill.odb

# Time the result
eco_measure 6_1_fill.odb after
file delete $results/5_4_eco_before.spef $results/5_4_eco_after.spef
