# Clock leaf split

# The tree builder can leave a few sinks of a leaf far from the rest, when a
# clock gate's registers are spread out. Such a leaf spanned 100 um in the
# cluster and broke the clock-pin slew limit at TT. Each group of far sinks
# gets a copy of the leaf's driver on the same parent net, placed among them,
# so its arrival stays near that of the leaf.
set split_block [ord::get_db_block]
set split_reach [ord::microns_to_dbu $::env(PFE_CLOCK_SPLIT_DISTANCE)]
set split_count 0
set split_buffers 0
set split_sinks 0

# Find the leaves of the tree
set split_leaves {}
foreach net [$split_block getNets] {
  set driver {}
  set branches 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
      continue
    }
    if { ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] } {
      continue
    }

    # Count a buffer or inverter as a branch only if it drives something
    # The tree builder hangs dummy loads (clkload*) with open outputs on
    # leaves to balance them, and such a leaf is still a leaf.
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        incr branches
      }
    }
  }
  if { $driver ne {} && !$branches && [string match clkbuf_* [$driver getName]] } {
    lappend split_leaves [list $net $driver]
  }
}

foreach leaf $split_leaves {
  lassign $leaf net driver
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y

  # Collect the sinks beyond the reach of the driver
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $split_reach } {
      lappend far [list $iterm $x $y]
    }
  }

  # Group them around the first one left, and drive each group
  while { [llength $far] } {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if { abs($x - $first_x) + abs($y - $first_y) <= $split_reach } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set parent [[$driver findITerm A] getNet]
    while { [$split_block findInst clkbuf_split_$split_count] != "NULL" } {
      incr split_count
    }
    set buffer [odb::dbInst_create $split_block [$driver getMaster] clkbuf_split_$split_count]
    set split_net [odb::dbNet_create $split_block clknet_split_$split_count]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $split_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts [format "clock split: %d sinks of %s on %s" [llength $group] [$net getName] [$buffer getName]]
    incr split_count
    incr split_buffers
    incr split_sinks [llength $group]
  }
}
puts "clock split: $split_sinks sinks moved onto $split_buffers new leaf buffers"
