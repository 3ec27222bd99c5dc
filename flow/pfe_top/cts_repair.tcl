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

# Hang each SRAM on a leaf driver of its own
# An SRAM's clock pin loads 25 fF, forty flip-flops' worth. Hung on the
# nearest leaf, it made that leaf 97 ps late at global route and took the
# AXI address registers on the same leaf out of the port-skew window. The
# SRAM gets a copy of the nearest leaf's driver on the same parent net,
# placed at its pin, so it is clocked at about the leaf's time and the leaf
# keeps its own load.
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
  set leaf_driver [[[$block findNet $best] getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer_name clkbuf_[string map {. _} $name]_clk
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
  set sram_net [odb::dbNet_create $block clknet_[string map {. _} $name]]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts_repair: %s on %s beside it, a copy of %s on %s, %.1f um away" $name $buffer_name \
    [$leaf_driver getName] [$parent getName] [ord::dbu_to_microns $best_distance]]
}

# Drive each cluster's clock pin from a buffer beside it
# The tree builder hangs the clusters on leaves up to 100 um away, one leaf
# for two of them. On the third top the clock then reached a cluster's first
# buffer with 130 ps of slew at FF, where the cluster was timed with a BUFx4
# at its pin, and its own tree skewed so that flat timing read hold 6.4 ps
# worse inside the cluster than the cluster's run did (-5.5 ps at the
# direction table's write data). The buffer keeps the leaf's load on the
# leaf net and gives the cluster a sharp edge.
set cluster_clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pfe_cluster"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $cluster_clock_buffer clkbuf_${name}_pin]
  set pin_net [odb::dbNet_create $block clknet_${name}_pin]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $iterm disconnect
  $iterm connect $pin_net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x [expr {$y + 1000}]
  $buffer setPlacementStatus PLACED
  puts "cts_repair: $name clock pin driven by [$buffer getName] from [$net getName]"
}

# Buffer the long wire from the clock port to the tree's root
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again with the tree built
# Port budgets then count from the registers' mean clock arrival, which
# needs the propagated tree. SDC_FILE is not set in this stage, so the
# configuration passes the path as PFE_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
estimate_parasitics -placement

# Hold the tree to the clock-path transition limit
source $::env(PFE_FLOW_SCRIPTS)/clock_repair.tcl

# Bring the port registers' clocks within reach of their mean
source $::env(PFE_TOP_FLOW)/port_skew.tcl

# Repair setup and hold at both corners
# Most hold buffers go on the write data of the SRAMs and on the AXI read
# data. With the signed-off cluster's views and the cluster outputs buffered
# at placement, repair stopped at its default cap of 20% of the instances
# (RSZ-0060, 5,250 buffers, -17.4 ps left), where the third top had needed
# 4,396. The cap is raised to 30%.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
