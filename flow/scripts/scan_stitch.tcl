# Scan chain stitching by location

set block [ord::get_db_block]

# Read the chain plan
# PFE_SCAN_CHAINS pairs each clock port with the chain numbers that it
# clocks, for example "clk {0 1 2} pclk {3}". Chain i runs from scan_in[i]
# to scan_out[i].
set plan $::env(PFE_SCAN_CHAINS)
set band_height [ord::microns_to_dbu 4.32]

# Find the clock port behind a clock pin
# The walk goes back through clock gates and clock buffers to a port.
proc clock_root { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [$net_iterm getInst]
      }
    }
    if { $driver eq {} } {
      return {}
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if { $input != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return {}
}

# Find a scan port's bit
proc scan_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 941 "scan stitch: the design has no port $name"
  }
  return $bterm
}

# Give an output pin a net if it has none
proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Group the scan flip-flops by clock port
set by_clock [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root eq {} || ![dict exists $plan $root] } {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend by_clock $root $inst
}
if { [llength $unclocked] } {
  utl::error FLW 942 "scan stitch: [llength $unclocked] scan flip-flops on no planned clock, first [lindex $unclocked 0]"
}

# Key a point for a walk in bands of four rows from north to south
# The walk turns at the end of every band, which keeps each hop short.
proc walk_key { x y } {
  set band [expr {-($y / $::band_height)}]
  list $band [expr {($band % 2) ? -$x : $x}]
}

# Order flip-flops, given as {inst x y}, along the walk
proc walk_order { flops } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend keyed [list $inst {*}[walk_key $x $y]]
  }
  set ordered {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $flop 0]
  }
  return $ordered
}

# Find the clock gate that drives a flip-flop, if any
proc clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

# Order one strip of a chain
# With PFE_SCAN_ORDER set to gates, the ungated flip-flops come first and
# then the flip-flops of each clock gate together, gate after gate along
# the walk. A hop between two branches of the tree then happens once per
# gate, and the one hop between the ungated and the gated registers runs
# from the later clock to the earlier, which has no hold to repair.
proc strip_order { flops } {
  if { $::scan_order ne "gates" } {
    return [walk_order $flops]
  }
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate [lindex $flop 0]] $flop
  }
  set ordered {}
  if { [dict exists $groups {}] } {
    set ordered [walk_order [dict get $groups {}]]
    dict unset groups {}
  }
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set count [llength $members]
    lappend centres [list $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach gate [walk_order $centres] {
    lappend ordered {*}[walk_order [dict get $groups $gate]]
  }
  return $ordered
}

# Order each clock's flip-flops into its chains
# The flip-flops are cut into equal strips from west to east, one strip a
# chain.
set ::band_height $band_height
set ::scan_order [expr {[info exists ::env(PFE_SCAN_ORDER)] ? $::env(PFE_SCAN_ORDER) : "location"}]
if { $::scan_order ni {location gates} } {
  utl::error FLW 945 "scan stitch: unknown order $::scan_order"
}
puts "scan stitch: order by $::scan_order"
set chains [dict create]
set chain_clock [dict create]
dict for {clock numbers} $plan {
  if { ![dict exists $by_clock $clock] } {
    utl::error FLW 943 "scan stitch: clock $clock has no scan flip-flops"
  }
  set flops {}
  foreach inst [dict get $by_clock $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $numbers]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    dict set chains [lindex $numbers $strip] [strip_order [lrange $flops $first $last]]
    dict set chain_clock [lindex $numbers $strip] $clock
  }
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so each stage inverts. The scan shift simulation
# allows for that.
set scan_in_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set old_nets {}
dict for {chain flops} $chains {
  set scan_in [scan_port "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $port_net
  }

  # Buffer the scan input at its port
  # The stock flow buffers the ports before the chains exist, so a scan
  # input would meet its first SI pin directly, and sign-off wants a buffer
  # at every port that switches.
  set buffer [odb::dbInst_create $block $scan_in_buffer "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set buffer_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set buffer_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set hops 0
  set last_location {}
  foreach inst $flops {
    set location [$inst getLocation]
    if { $last_location ne {} } {
      incr hops [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
    }
    set last_location $location
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  set scan_out [scan_port "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    lappend old_nets $old_net
  }
  $scan_out connect $previous
  lassign [[lindex $flops 0] getLocation] x0 y0
  lassign [[lindex $flops end] getLocation] x1 y1
  puts [format "scan stitch: chain %d on %s, %d flip-flops, from (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um of hops" \
    $chain [dict get $chain_clock $chain] \
    [llength $flops] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $hops]]
}

# Remove the constants that held the scan outputs
set removed 0
foreach net [lsort -unique $old_nets] {
  if { [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads } {
    continue
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}

# Check that every scan flip-flop is on a chain
set stitched 0
dict for {chain flops} $chains {
  incr stitched [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $stitched != $scan_flops } {
  utl::error FLW 944 "scan stitch: $stitched of $scan_flops scan flip-flops stitched"
}
puts "scan stitch: $stitched flip-flops on [dict size $chains] chains, $removed constant drivers removed"
