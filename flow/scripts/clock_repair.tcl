# Clock tree transition repair

# Set the targets
# The tree's own pins are held below the SDC's clock-path transition, so
# that routing and extraction keep them within it, and the clock pins of
# registers and macros to a target of their own.
set ::repair_block [ord::get_db_block]
set ::repair_target [expr {$::clock_path_transition * (100.0 - $::env(PFE_CLOCK_SLEW_MARGIN)) / 100.0}]
set ::repair_sink_target $::env(PFE_CLOCK_SINK_SLEW)
set ::repair_largest $::env(PFE_CLOCK_REPAIR_BUFFER)
set repair_rounds $::env(PFE_CLOCK_REPAIR_ROUNDS)
set ::repair_lift_once [expr {[info exists ::env(PFE_CLOCK_LIFT_ONCE)] && $::env(PFE_CLOCK_LIFT_ONCE)}]
set ::repair_copies [dict create]
puts [format "clock repair: target %.1f ps, %s%% under the %.1f ps clock-path limit, %.1f ps at clock pins" \
  $::repair_target $::env(PFE_CLOCK_SLEW_MARGIN) $::clock_path_transition $::repair_sink_target]

# Set the clock wires' estimate
# A setting is either the layers that carry the wires or a measured
# resistance and capacitance per um.
proc repair_wire_rc { setting } {
  if { [llength $setting] == 2 && [string is double -strict [lindex $setting 0]] } {
    set_wire_rc -clock -resistance [lindex $setting 0] -capacitance [lindex $setting 1]
  } else {
    set_wire_rc -clock -layers $setting
  }
}

# Name the tree's buffers
proc repair_is_buffer { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Find the tree's nets, each with its driver and its kind
# A leaf net drives no buffer. The tree builder's dummy loads have open
# outputs and count as loads. Nets that a clock gate drives are read too,
# although only buffers are repaired.
proc repair_tree_nets {} {
  set nets {}
  foreach net [$::repair_block getNets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set gate [regexp {^ICG} [[[$driver getInst] getMaster] getName]]
    if { [$net getSigType] ne "CLOCK" && !$gate } {
      continue
    }
    set kind leaf
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [repair_is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL" } {
        set kind branch
      }
    }
    lappend nets [list $net [$driver getInst] $kind]
  }
  return $nets
}

# Read how far a net's loads are over their targets
# The inputs of tree cells are held to the tree's target, and the clock pins
# of registers and macros to the sinks' target. The result is the largest
# ratio of slew to target, with the slew that gave it.
proc repair_net_slew { net } {
  set worst_ratio 0.0
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq {} } {
      continue
    }
    set slew [get_property $pin slew_max]
    set target $::repair_sink_target
    if { [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] } {
      set target $::repair_target
    }
    if { $slew / $target > $worst_ratio } {
      set worst_ratio [expr {$slew / $target}]
      set worst_slew $slew
    }
  }
  return [list $worst_ratio $worst_slew]
}

# Find a net's loads over the target, one kind at a time
proc repair_offenders {} {
  set offenders {}
  set worst 0.0
  foreach {kind setting} [list leaf $::env(PFE_CLOCK_LEAF_RC) branch $::env(PFE_CLOCK_BRANCH_RC)] {
    repair_wire_rc $setting
    estimate_parasitics -placement
    foreach entry [repair_tree_nets] {
      lassign $entry net driver net_kind
      if { $net_kind ne $kind } {
        continue
      }
      lassign [repair_net_slew $net] ratio slew
      set worst [expr {max($worst, $slew)}]
      if { $ratio > 1.0 } {
        lappend offenders [list $net $driver $kind $slew]
      }
    }
  }
  return [list $worst $offenders]
}

# Give a buffer the largest size of its Vt
proc repair_upsize { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {_ASAP7_75t_(\w+)$} $master -> vt] } {
    return 0
  }
  set largest ${::repair_largest}_ASAP7_75t_$vt
  if { $master eq $largest } {
    return 0
  }
  set target [[ord::get_db] findMaster $largest]
  if { $target eq "NULL" } {
    utl::error FLW 941 "clock repair: no master $largest"
  }
  $inst swapMaster $target
  return 1
}

# Drive some of a net's loads from a buffer halfway out to them
# The net keeps its driver, and the buffer stands halfway between the
# driver's output and the centre of the loads that it takes.
proc repair_far_half { net driver far } {
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set index 0
  while { [$::repair_block findInst clkbuf_repeat_$index] != "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $::repair_block [$driver getMaster] clkbuf_repeat_$index]
  set far_net [odb::dbNet_create $::repair_block clknet_repeat_$index]
  $far_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $far_net
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  $buffer setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
  $buffer setPlacementStatus PLACED
  return 1
}

# Move the far half of a net's loads onto a copy of its driver
# The copy loads the driver's input net, so a buffer is copied only where a
# buffer drives that net and the next round can repair it in turn. A clock
# gate's output stays as the gate drives it.
# At the top a copy is lifted onto a parent net only once. A far half that
# holds an earlier copy, or a lone load, goes behind a buffer halfway out
# instead, because lifting it again only moves the long wire one level up
# the tree until it reaches the root.
proc repair_split { net driver } {
  set parent [[$driver findITerm A] getNet]
  set parent_driver [$parent getFirstOutput]
  if { $parent_driver eq "NULL" || ![repair_is_buffer [$parent_driver getInst]] } {
    return 0
  }
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  if { $::repair_lift_once && [llength $loads] == 1 } {
    return [expr {2 * [repair_far_half $net $driver $loads]}]
  }
  if { [llength $loads] < 2 } {
    return 0
  }

  # Cut the loads across their longer side
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set second [lrange $loads $half end]
  set first_distance [tcl::mathfunc::max {*}[lmap load $first {lindex $load 3}]]
  set second_distance [tcl::mathfunc::max {*}[lmap load $second {lindex $load 3}]]
  set far [expr {$second_distance >= $first_distance ? $second : $first}]

  # Keep an earlier copy where it stands
  if { $::repair_lift_once } {
    foreach load $far {
      if { [dict exists $::repair_copies [[[lindex $load 0] getInst] getName]] } {
        return [expr {2 * [repair_far_half $net $driver $far]}]
      }
    }
  }

  # Drive the far half from a copy placed among its loads
  set index 0
  while { [$::repair_block findInst clkbuf_repair_$index] != "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $::repair_block [$driver getMaster] clkbuf_repair_$index]
  set split_net [odb::dbNet_create $::repair_block clknet_repair_$index]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $split_net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $split_net
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  dict set ::repair_copies clkbuf_repair_$index 1
  return 1
}

# Drive the far half of a net's loads from a buffer among them
# The net keeps its driver and its other loads, and the far loads see one
# buffer input in their place, so no net above this one takes more load.
proc repair_repeat { net driver } {
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  if { [llength $loads] < 2 } {
    return 0
  }
  set loads [lsort -integer -index 3 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]

  set index 0
  while { [$::repair_block findInst clkbuf_repeat_$index] != "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $::repair_block [$driver getMaster] clkbuf_repeat_$index]
  set far_net [odb::dbNet_create $::repair_block clknet_repeat_$index]
  $far_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $far_net
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  return 1
}

# Repair round by round
# A net over its target first gets the largest buffer of its driver's Vt.
# Next, the half of its loads farther from the driver moves onto a copy of
# the driver, or, where no buffer drives the driver's input, behind a buffer
# among those loads. Every round estimates the wires again.
set repair_upsized 0
set repair_splits 0
set repair_repeats 0
set repair_halfway 0
for { set round 1 } { $round <= $repair_rounds } { incr round } {
  lassign [repair_offenders] worst offenders
  puts [format "clock repair: round %d, %d nets over the target, worst %.1f ps" $round [llength $offenders] $worst]
  if { [llength $offenders] == 0 } {
    break
  }
  foreach offender $offenders {
    lassign $offender net driver kind slew
    if { ![repair_is_buffer $driver] } {
      puts [format "clock repair: %s net %s at %.1f ps is driven by %s, not a buffer" $kind [$net getName] $slew \
        [[$driver getMaster] getName]]
    } elseif { [repair_upsize $driver] } {
      incr repair_upsized
      puts [format "clock repair: %s net %s at %.1f ps, %s made %s" $kind [$net getName] $slew \
        [$driver getName] [[$driver getMaster] getName]]
    } elseif { [set split [repair_split $net $driver]] == 2 } {
      incr repair_halfway
      puts [format "clock repair: %s net %s at %.1f ps, far loads behind a buffer halfway out" $kind [$net getName] $slew]
    } elseif { $split } {
      incr repair_splits
      puts [format "clock repair: %s net %s at %.1f ps, split from %s" $kind [$net getName] $slew [$driver getName]]
    } elseif { [repair_repeat $net $driver] } {
      incr repair_repeats
      puts [format "clock repair: %s net %s at %.1f ps, far half behind a buffer" $kind [$net getName] $slew]
    } else {
      puts [format "clock repair: %s net %s at %.1f ps has one load and the largest driver" $kind [$net getName] $slew]
    }
  }
}
lassign [repair_offenders] worst offenders
puts [format "clock repair: %d buffers upsized, %d nets split, %d far halves buffered, %d halfway out, %d nets over the target, worst %.1f ps" \
  $repair_upsized $repair_splits $repair_repeats $repair_halfway [llength $offenders] $worst]
foreach offender $offenders {
  lassign $offender net driver kind slew
  puts [format "clock repair: left over, %s net %s at %.1f ps from %s" $kind [$net getName] $slew [$driver getName]]
}

# Estimate the clock wires as the branch nets for the stage's repair
repair_wire_rc $::env(PFE_CLOCK_BRANCH_RC)
estimate_parasitics -placement
