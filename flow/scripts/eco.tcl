# ECO on the routed database

# Repair runs when setup or hold is under its margin at either corner, or,
# unless ECO_ELECTRICAL is 0, when a pin is over its slew, load or fanout
# limit, or when a clock pin is over the ECO's clock targets. With both
# margins at -1e9, ECO_ELECTRICAL at 0 and no clock targets the ECO only
# measures. Timing misses alone are first taken by Vt swaps, which need no
# route. A pass that leaves a miss is followed by another, in a session of
# its own on the result, up to ECO_PASSES in all.
source $::env(PFE_FLOW_SCRIPTS)/eco_lib.tcl
source $::env(PFE_FLOW_SCRIPTS)/hold_pad.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : $hold_margin}]
set setup_margin $::env(ECO_SETUP_MARGIN)
set electrical [expr {![info exists ::env(ECO_ELECTRICAL)] || $::env(ECO_ELECTRICAL)}]
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
set base [expr {$pass > 1 ? $::env(ECO_BASE) : "5_route.odb"}]
set label [expr {$pass > 1 ? "pass${pass}_" : ""}]
puts "eco: pass $pass of at most $passes, on $base"

# Go on from a saved pass
# With ECO_RESUME_PASS set to N, a stopped ECO starts again at pass N on the
# result of pass N-1 that the stopped run saved, instead of repeating the
# passes before it. A top's pass takes about an hour.
if { $pass == 1 && [env_var_exists_and_non_empty ECO_RESUME_PASS] } {
  set next $::env(ECO_RESUME_PASS)
  set saved 5_4_eco_pass[expr {$next - 1}].odb
  if { $next < 2 || $next > $passes || ![file exists $results/$saved]
       || [file mtime $results/$saved] < [file mtime $results/5_route.odb] } {
    error "eco: pass $next cannot resume, no $saved saved after 5_route.odb"
  }
  file copy -force $results/$saved $results/6_1_fill.odb
  set ::env(ECO_BASE) $saved
  set ::env(ECO_PASS) $next
  set log $reports/5_4_eco_pass$next.log
  puts "eco: resuming at pass $next on $saved, log $log"
  if { [catch {
    exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PFE_FLOW_SCRIPTS)/eco_pass.tcl > $log 2>@1
  } message] } {
    error "eco: pass $next failed, see $log: $message"
  }
  foreach line [split [exec grep {^eco: } $log] \n] {
    puts $line
  }
  return
}

# Time the routed database
# The count of clock misses has a name of its own because a later pass runs
# at global scope, where the top's SDC loops over a variable named clock.
lassign [eco_measure $base ${label}before] setup hold slew cap fanout clock_misses
set timing_repair [expr {$setup < $setup_margin || $hold < $hold_margin}]
set electrical_repair [expr {$electrical && $slew + $cap + $fanout > 0}]
set clock_repair [expr {$clock_misses > 0}]

# Split clock nets only ahead of the last pass
# A split net has no wires until it is routed, so its loads' clock arrivals
# are read wrong in the pass that splits it, and the last pass must time and
# repair on extracted wires alone. A pass that follows a turned-back split
# pass splits nothing either.
set split_allowed [expr {![info exists ::env(ECO_SPLIT)] || $::env(ECO_SPLIT)}]
set clock_split [expr {$clock_repair && $pass < $passes && $split_allowed}]
set split 0
set repair [expr {$timing_repair || $electrical_repair || $clock_repair}]

# Collect the nets of the router's last violations
# The router ends with the markers that its last iterations could not clear.
# Their nets are routed again from their guides with every other wire in
# place.
set marked_nets [dict create]
set markers 0
set drc_report $reports/5_route_drc.rpt
set reroute_markers [expr {[info exists ::env(ECO_REROUTE_MARKERS)] && $::env(ECO_REROUTE_MARKERS) && $pass == 1}]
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
  puts "eco: nothing to repair, $base stands"
  file delete $results/5_4_eco_${label}before.spef
  return
}

# Swap Vt flavours for timing misses alone
# A swap keeps every pin where it was, so the route stands. The routed
# repair below runs only if the swaps leave a miss, and then starts from the
# database as it was.
if { $timing_repair && !$electrical_repair && !$clock_repair && [dict size $marked_nets] == 0 } {
  file copy -force $results/6_1_fill.odb $results/5_4_eco_swapped.odb
  set ::env(ECO_SPEF) $results/5_4_eco_${label}before.spef
  set swaps 0
  if { $hold < $hold_margin } {
    incr swaps [eco_swap 5_4_eco_swapped.odb hold $hold_margin $setup_margin]
  }
  if { $setup < $setup_margin } {
    incr swaps [eco_swap 5_4_eco_swapped.odb setup $setup_margin $hold_margin]
  }
  lassign [eco_measure 5_4_eco_swapped.odb ${label}swapped] swapped_setup swapped_hold slew cap fanout clock_misses
  file delete $results/5_4_eco_${label}swapped.spef
  if { $swapped_setup >= $setup_margin && $swapped_hold >= $hold_margin && $slew + $cap + $fanout + $clock_misses == 0 } {
    file rename -force $results/5_4_eco_swapped.odb $results/6_1_fill.odb
    file delete $results/5_4_eco_${label}before.spef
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
    read_spef -corner $corner $results/5_4_eco_${label}before.spef
  }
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

  # Split the clock nets whose pins are over the clock targets
  # The new nets have no extracted wires until the next pass, so timing
  # repair in this pass sees them without wires.
  global_route -start_incremental
  if { $clock_split } {
    dict for {name pins} [eco_clock_nets ${label}before] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "eco: listed clock net $name is not in the database"
      }
      incr split [eco_clock_split $net ${pass}_$split]
    }
    puts "eco: split $split clock nets"
  }

  # Balance the port registers on the extracted wires
  # A pass that split clock nets leaves this to the next one, since the
  # split nets have no wires to time yet.
  if { $clock_repair && [eco_skew_misses ${label}before] > 0 } {
    if { $split > 0 } {
      puts "eco: the port registers are balanced in the next pass, after the split nets are routed"
    } else {
      set ::port_skew_routed 1
      set ::env(PFE_PORT_SKEW_WINDOW) $::env(ECO_PORT_SKEW_WINDOW)
      source $::env(ECO_PORT_SKEW_TCL)
    }
  }

  # Repair slew, load and fanout
  # The slew and load limits are held with the flow's margins.
  if { $electrical_repair } {
    set design_args {}
    append_env_var design_args SLEW_MARGIN -slew_margin 1
    append_env_var design_args CAP_MARGIN -cap_margin 1
    log_cmd repair_design -verbose {*}$design_args
    puts [format "eco: repair_design left %d slew, %d cap violations, new nets taken without wires" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }

  # Repair setup and hold only in a pass that split no clock net
  # The base top of the release run split seven nets and moved one buffer in
  # its first pass. Timed with those nets unwired, repair added 598 hold
  # buffers, and the routed result read hold at FF as -29.4 ps.
  if { $split > 0 } {
    puts "eco: setup and hold are repaired in the next pass, after the split nets are routed"
  } else {
    if { [sta::worst_slack -max] < $setup_margin } {
      repair_timing -setup -setup_margin $setup_margin -verbose
    }
    if { [sta::worst_slack -min] < $hold_target } {
      repair_timing -hold -hold_margin $hold_target -verbose
    }
  }

  # Place the new and resized cells with every other cell held
  legalize_new_cells $cells_before

  # Pad the endpoints that repair left under the target
  if { $split == 0 && [pad_hold_endpoints $hold_target BUFx2_ASAP7_75t_R 6 $::env(ECO_PAD_SETUP_GUARD) pass${pass}_] } {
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
  puts "eco: the repair changed no cell, $base stands"
  file delete $results/5_4_eco_${label}before.spef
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

# Time the result, and keep the database that the pass began on if the ECO
# made it worse
# A pass that brought clock pins under their target is kept even where its
# timing fell, since the next pass repairs the timing on extracted wires.
lassign [eco_measure 6_1_fill.odb ${label}after] after_setup after_hold after_slew after_cap after_fanout after_clock
file delete $results/5_4_eco_${label}before.spef $results/5_4_eco_${label}after.spef
set worse {}
if { $after_slew + $after_cap + $after_fanout > $slew + $cap + $fanout } {
  lappend worse "electrical"
}

# Count a rise in clock misses only where the pass split clock nets
# A pass of timing repair moves some clock wires as the router makes room,
# and the base top of the release run lost a second pass that took hold at
# FF from -29.4 to -26.4 ps because one more tree buffer read over 95 ps.
if { $after_clock > $clock_misses && $split > 0 } {
  lappend worse "clock"
}
set clock_gain [expr {$after_clock < $clock_misses && $pass < $passes}]
if { $after_setup < min($setup, $setup_margin) && !$clock_gain } {
  lappend worse "setup"
}
if { $after_hold < min($hold, $hold_margin) && !$clock_gain } {
  lappend worse "hold"
}
# Follow a turned-back split pass with one that repairs timing on the
# database that the split pass began on, since the split pass repaired none.
if { [llength $worse] } {
  file copy -force $results/$base $results/6_1_fill.odb
  puts "eco: the repair left [join $worse {, }] worse than $base, so that database stands"
  if { $split == 0 || $pass == $passes } {
    return
  }
  set ::env(ECO_SPLIT) 0
  set left 1
} else {
  set left [expr {$after_setup < $setup_margin || $after_hold < $hold_margin || $after_clock > 0 ||
    ($electrical && $after_slew + $after_cap + $after_fanout > 0)}]
}

# Run another pass on the result while a miss is left
if { $left && $pass < $passes } {
  set next [expr {$pass + 1}]
  file copy -force $results/6_1_fill.odb $results/5_4_eco_pass$pass.odb
  set ::env(ECO_BASE) 5_4_eco_pass$pass.odb
  set ::env(ECO_PASS) $next
  set log $reports/5_4_eco_pass$next.log
  puts "eco: misses left after pass $pass, pass $next follows, log $log"
  if { [catch {
    exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PFE_FLOW_SCRIPTS)/eco_pass.tcl > $log 2>@1
  } message] } {
    error "eco: pass $next failed, see $log: $message"
  }
  foreach line [split [exec grep {^eco: } $log] \n] {
    puts $line
  }
}
