# Clock tree completion and timing repair

set block [ord::get_db_block]

# Collect the register leaves of the tree below a root net
# A register leaf drives flip-flops and no other part of the tree. The walk
# passes through the buffers and inverters of the tree and stops at clock
# gates, whose own trees serve their registers.
proc register_leaves { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    set branches 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
        incr branches
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        incr flops
      }
    }
    if { $flops && !$branches } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find where a net's driver sits
proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Give each SRAM clock pin a buffer of its own on the register tree
# The buffer copies the nearest register leaf's driver and hangs on the same
# parent net, so the macro is clocked with the registers around it. Hung on
# a leaf itself, a macro 50 to 115 um away slowed that leaf and left 137 ps
# of hold to repair at its inputs.
set index 0
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest register leaf
  set best {}
  set best_distance 0
  foreach leaf [register_leaves [$block findNet $root_name]] {
    set location [driver_location $leaf]
    if { $location eq {} } {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if { $best eq {} || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    utl::error FLW 931 "clock tree: no register leaf of $root_name for $inst_name/$pin_name"
  }

  # Copy its driver beside the macro's clock pin
  set leaf_driver {}
  foreach leaf_iterm [$best getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  set parent {}
  foreach driver_iterm [$leaf_driver getITerms] {
    if { [$driver_iterm isInputSignal] } {
      set parent [$driver_iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $parent
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on %s from %s, beside leaf %s %.1f um away" \
    $inst_name $pin_name [$buffer getName] [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}

# Average the clock arrival over a list of pins
# The late arrival is the slow corner's and the early one the fast corner's.
proc mean_arrival { pins property } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Find the clock pins of the registers, and of those on the register tree
set all_pins {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    lappend all_pins [get_pins -quiet "[$inst getName]/CLK"]
  }
}
set register_leaves [register_leaves [$block findNet [lindex $::sram_clock_pins 0 2]]]
set tree_pins {}
foreach leaf $register_leaves {
  foreach iterm [$leaf getITerms] {
    if { [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lappend tree_pins [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
    }
  }
}

# Measure how far the register tree lies from the mean at both corners
proc tree_offsets { tree_pins all_pins } {
  list [expr {[mean_arrival $tree_pins arrival_max_rise] - [mean_arrival $all_pins arrival_max_rise]}] \
       [expr {[mean_arrival $tree_pins arrival_min_rise] - [mean_arrival $all_pins arrival_min_rise]}]
}

# Trim the delay chain ahead of the register tree
# The tree builder balances the ungated registers against the clock gates'
# subtrees with a chain of delay buffers, which put them 48 ps behind the
# gated ones at the fast corner, and the port registers among them then
# needed 60 ps of hold repair each. A buffer of the chain is taken out while
# that brings the register tree nearer the mean at both corners, and its
# loads go to its input net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [tree_offsets $tree_pins $all_pins] late_offset early_offset
puts [format "clock tree: register tree %.1f ps late and %.1f ps early from the mean" $late_offset $early_offset]
set chain {}
set net [lindex $register_leaves 0]
while { $net != "NULL" } {
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq {} } {
    break
  }
  set input {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  if { [string match delaybuf* [$driver getName]] && [llength [$net getITerms]] == 2 } {
    lappend chain $driver
  }
  set net $input
}
set removed 0
foreach buffer $chain {
  set output_pin [get_pins [$buffer getName]/Y]
  set input_pin [get_pins [$buffer getName]/A]
  set late_delay [expr {[get_property $output_pin arrival_max_rise] - [get_property $input_pin arrival_max_rise]}]
  set early_delay [expr {[get_property $output_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise]}]
  set before [expr {max(abs($late_offset), abs($early_offset))}]
  set after [expr {max(abs($late_offset - $late_delay), abs($early_offset - $early_delay))}]
  if { $after >= $before } {
    break
  }
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set late_offset [expr {$late_offset - $late_delay}]
  set early_offset [expr {$early_offset - $early_delay}]
  incr removed
}
estimate_parasitics -placement
lassign [tree_offsets $tree_pins $all_pins] late_offset early_offset
puts [format "clock tree: %d of %d delay buffers taken out, register tree %.1f ps late and %.1f ps early from the mean" \
  $removed [llength $chain] $late_offset $early_offset]

# Read the constraints again with the tree built
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold the tree to the clock-path transition limit
source $::env(PFE_FLOW_SCRIPTS)/clock_repair.tcl

# Place the new buffers
detailed_placement

# Repair setup, then hold at the fast corner
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
