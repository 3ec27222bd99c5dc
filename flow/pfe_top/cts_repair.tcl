# Top repair after the clock tree

set block [ord::get_db_block]

# Collect the register tree's leaf nets
# A leaf net reaches flip-flop clock pins through clock buffers alone, back
# to the clk port. Gated branches, the APB clock and the clusters' macro
# tree are left out.
proc ungated_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {DFF*} $master] && ![string match {SDF*} $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [ungated_root $net] ne "clk"} {
    continue
  }
  dict set leaves [$net getName] [[$driver getInst] getLocation]
}
puts "cts_repair: [dict size $leaves] leaf nets on the register tree"

# Hang each SRAM on the nearest leaf
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 0
  dict for {net location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_repair: no register tree leaf for $name"
  }
  $iterm connect [$block findNet $best]
  puts [format "cts_repair: %s on %s, %.1f um from its driver" $name $best \
    [ord::dbu_to_microns $best_distance]]
}

# Split the leaves that reach far sinks
source $::env(PFE_FLOW_SCRIPTS)/clock_split.tcl

# Buffer the clock nets that the split made long
# A leaf driver's copy among far sinks lengthens the net that feeds the
# leaf drivers. One such net at the top spanned 180 um and read 550 ps of
# slew at global route.
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again with the tree built
# Port budgets then count from the registers' mean clock arrival, which
# needs the propagated tree. SDC_FILE is not set in this stage, so the
# configuration passes the path as PFE_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
estimate_parasitics -placement

# Bring the port registers' clocks within reach of their mean
source $::env(PFE_TOP_FLOW)/port_skew.tcl

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
