# Floorplan and scan check

set ::check_suite 1
set failures 0
set script_dir [file dirname [info script]]
source [file join $script_dir wire_shapes.tcl]

proc verdict { name ok message } {
  upvar #0 failures failures
  if { $ok } {
    puts "floorplan: PASS $name: $message"
  } else {
    puts "floorplan: FAIL $name: $message"
    incr failures
  }
}

# Read a flow setting, which make check-floorplan puts in the environment
proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "floorplan: FAIL settings: $name is not set"
    exit 1
  }
  return $::env($name)
}

set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "floorplan: FAIL, no database was read"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the utilization
source [file join $script_dir utilization.tcl]
verdict utilization $::utilization_ok "placed cells against the row area"

# Check the macro orientations and their edges
# A macro counts as flush with a core edge within one row, since placement
# puts its pins on the routing tracks.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set plan {
  {*u_particle_store*bank*0*  MY  south west}
  {*u_particle_store*bank*1*  MY  {}    west}
  {*u_map_store*bank*0*       R0  south {}}
  {*u_map_store*bank*1*       MY  south {}}
  {*u_map_store*bank*2*       R0  south {}}
  {*u_map_store*bank*3*       MY  south {}}
  {*u_beam_setup*direction*   R0  south {}}
  {*u_beam_setup*beam*        R0  {}    {}}
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict macros [expr {[llength $macros] == [llength $plan]}] "[llength $macros] macros, [llength $plan] planned"
foreach entry $plan {
  lassign $entry pattern orient edge side
  set found {}
  foreach inst $macros {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    verdict orientation 0 "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set ok [expr {[$inst getOrient] eq $orient && [$inst isFixed]}]
  if { $edge eq "south" } {
    set ok [expr {$ok && abs([$box yMin] - [$core yMin]) < $row_height}]
  }
  if { $side eq "west" } {
    set ok [expr {$ok && abs([$box xMin] - [$core xMin]) < $row_height}]
  }
  set ok [expr {$ok && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict orientation $ok "[$inst getName] [$inst getOrient] [$inst getPlacementStatus], planned $orient $edge $side"
}

# Check the keep-outs around the macros
set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
set intruders 0
set rows_in 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
      incr rows_in
    }
  }
}
verdict keepout [expr {$intruders == 0 && $rows_in == 0}] "$intruders cells and $rows_in rows inside the macro keep-outs"

# Check that every pin is on the north edge on M5
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net != "NULL" && [$net isSpecial]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { $supply } {
        continue
      }
      incr pins
      if { [$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne "M5" } {
        incr misplaced
      }
    }
  }
  if { !$supply && [llength [$bterm getBPins]] == 0 } {
    incr misplaced
  }
}
verdict pins [expr {$pins > 0 && $misplaced == 0}] "$pins signal pins, $misplaced off the north edge or off M5"

# Check the routing layers
set top_layer [setting MAX_ROUTING_LAYER]
verdict layers [expr {$top_layer eq "M6"}] "signal routing up to $top_layer, M6 required"
set high_wires 0
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  foreach segment [wire_segments $net] {
    set layer [$tech findLayer [lindex $segment 0]]
    if { [$layer getRoutingLevel] > 6 } {
      incr high_wires
    }
  }
}
verdict layers [expr {$high_wires == 0}] "$high_wires signal shapes above M6"
set supply_pins 0
set high_supply 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if { [[$box getTechLayer] getName] ne "M6" } {
          incr high_supply
        }
      }
    }
  }
}
verdict supply [expr {$supply_pins > 0 && $high_supply == 0}] "$supply_pins supply pin shapes, $high_supply off M6"

# Check the scan flip-flops
set excluded [setting SCAN_EXCLUDE]
set scan 0
set plain 0
set scan_sync 0
set loose_enable 0
set scan_en [[$block findBTerm scan_en] getNet]

# Follow a net back through buffers to the net that the port drives
proc buffered_from { net } {
  while { $net != "NULL" } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} || ![string match BUF* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan
    foreach pattern $excluded {
      if { [string match $pattern [$inst getName]] } {
        incr scan_sync
      }
    }
    if { [buffered_from [[$inst findITerm SE] getNet]] ne $scan_en } {
      incr loose_enable
    }
  } elseif { [string match DFFHQN* $master] } {
    incr plain
  } elseif { [string match ICG* $master] } {
    if { [buffered_from [[$inst findITerm SE] getNet]] ne $scan_en } {
      incr loose_enable
    }
  }
}
verdict scan [expr {$scan > 0 && $plain == 0}] "$scan scan flip-flops, $plain plain DFFHQN left"
verdict scan [expr {$scan_sync == 0}] "$scan_sync synchronizer stages among the scan flip-flops"
verdict scan [expr {$loose_enable == 0}] "$loose_enable scan flip-flops or clock gates with SE off scan_en"

puts "floorplan: $failures failed"
exit [expr {$failures > 0}]
