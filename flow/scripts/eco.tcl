# ECO on the routed database

# Repair runs when setup or hold is under its margin at either corner, or,
# unless ECO_ELECTRICAL is 0, when a pin is over its slew, load or fanout
# limit. With both margins at -1e9 and ECO_ELECTRICAL at 0 the ECO only
# measures. Timing misses alone are first taken by Vt swaps, which need no
# route.
source $::env(PFE_FLOW_SCRIPTS)/eco_lib.tcl
source $::env(PFE_FLOW_SCRIPTS)/hold_pad.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set electrical [expr {![info exists ::env(ECO_ELECTRICAL)] || $::env(ECO_ELECTRICAL)}]

# Time the routed database
lassign [eco_measure 5_route.odb before] setup hold slew cap fanout
set timing_repair [expr {$setup < $setup_margin || $hold < $hold_margin}]
set electrical_repair [expr {$electrical && $slew + $cap + $fanout > 0}]
set repair [expr {$timing_repair || $electrical_repair}]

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
if { !$repair && [dict size $marked_nets] == 0 } {
  puts "eco: nothing to repair, the fill stage's copy of the route stands"
  file delete $results/5_4_eco_before.spef
  return
}

# Swap Vt flavours for timing misses alone
# A swap keeps every pin where it was, so the route stands. The routed
# repair below runs only if the swaps leave a miss, and then starts from the
# database as it was.
if { $timing_repair && !$electrical_repair && [dict size $marked_nets] == 0 } {
  file copy -force $results/6_1_fill.odb $results/5_4_eco_swapped.odb
  set ::env(ECO_SPEF) $results/5_4_eco_before.spef
  set swaps 0
  if { $hold < $hold_margin } {
    incr swaps [eco_swap 5_4_eco_swapped.odb hold $hold_margin $setup_margin]
  }
  if { $setup < $setup_margin } {
    incr swaps [eco_swap 5_4_eco_swapped.odb setup $setup_margin $hold_margin]
  }
  lassign [eco_measure 5_4_eco_swapped.odb swapped] swapped_setup swapped_hold slew cap fanout
  file delete $results/5_4_eco_swapped.spef
  if { $swapped_setup >= $setup_margin && $swapped_hold >= $hold_margin && $slew + $cap + $fanout == 0 } {
    file rename -force $results/5_4_eco_swapped.odb $results/6_1_fill.odb
    file delete $results/5_4_eco_before.spef
    puts "eco: $swaps Vt swaps took every timing miss, the route stands"
    return
  }
  puts [format "eco: %d Vt swaps left setup %.1f ps and hold %.1f ps, the routed repair follows" \
    $swaps $swapped_setup $swapped_hold]
  file delete $results/5_4_eco_swapped.odb
}

# Repair on the extracted wires
if { $repair } {

  # Read the extracted wires at each corner, then the constraints
  # With the SDC read first, the input budgets of the fifth base top counted
  # from another register, and this session read hold at FF as +7.2 ps where
  # sign-off's order gives -2.9 ps, so the repair left the misses in place.
  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_4_eco_before.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PFE_SDC_FILE)
  set_propagated_clock [all_clocks]

  # Note every cell but the fillers and the pins of every net as they stand
  remove_fillers
  set cells_before [eco_cells]
  set pins_before [eco_net_pins]

  # Keep repair off the cells that the flow bars
  # The fill stage that runs this hook sets no dont-use list. Without it,
  # repair_design on the base top split the 130 to 170 um wires from six APB
  # pins to their input buffers with HB1xp67 delay cells, and the slew rose
  # from 358 to 595 ps.
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # Repair slew, load and fanout, then setup, then hold
  # The slew and load limits are held with the flow's margins.
  global_route -start_incremental
  if { $electrical_repair } {
    set design_args {}
    append_env_var design_args SLEW_MARGIN -slew_margin 1
    append_env_var design_args CAP_MARGIN -cap_margin 1
    log_cmd repair_design -verbose {*}$design_args
    puts [format "eco: repair_design left %d slew, %d cap violations, new nets taken without wires" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  if { [sta::worst_slack -max] < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if { [sta::worst_slack -min] < $hold_margin } {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  # Place the new and resized cells with every other cell held
  legalize_new_cells $cells_before

  # Pad the endpoints that repair left under the margin
  if { [pad_hold_endpoints $hold_margin BUFx2_ASAP7_75t_R 6] } {
    legalize_new_cells $cells_before
  }

  # Route again every net that repair changed
  dict for {name net} [eco_changed_nets $cells_before $pins_before] {
    dict set marked_nets $name $net
  }
  global_route -end_incremental
}

# Keep the fill stage's copy if the repair changed nothing
# The route below would otherwise run the detailed router over every wire of
# the block again.
if { [dict size $marked_nets] == 0 } {
  puts "eco: the repair changed no cell, the fill stage's copy of the route stands"
  file delete $results/5_4_eco_before.spef
  return
}

# Take the wires off the nets to route again
# Repair takes the wires off the nets it changes, so most have none left.
set taken [eco_take_wires $marked_nets]
puts "eco: [dict size $marked_nets] nets to route again, $taken of them with wires still"

# Route, repair antennas and fill in sessions of their own
# The route writes a database of its own, which becomes the stage's only
# once it is whole.
set markers [eco_route 5_4_eco_routed.odb $repair]
file rename -force $results/5_4_eco_routed.odb $results/6_1_fill.odb

# Time the result, and keep the routed database if the ECO made it worse
lassign [eco_measure 6_1_fill.odb after] after_setup after_hold after_slew after_cap after_fanout
file delete $results/5_4_eco_before.spef $results/5_4_eco_after.spef
set worse {}
if { $after_slew + $after_cap + $after_fanout > $slew + $cap + $fanout } {
  lappend worse "electrical"
}
if { $after_setup < min($setup, $setup_margin) } {
  lappend worse "setup"
}
if { $after_hold < min($hold, $hold_margin) } {
  lappend worse "hold"
}
if { [llength $worse] } {
  file copy -force $results/5_route.odb $results/6_1_fill.odb
  puts "eco: the repair left [join $worse {, }] worse than the route, so the routed database stands"
}
