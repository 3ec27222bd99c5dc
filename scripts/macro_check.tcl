# Macro legality check

set failures 0

proc verdict { name ok message } {
  upvar #0 failures failures
  if { $ok } {
    puts "macros: PASS $name: $message"
  } else {
    puts "macros: FAIL $name: $message"
    incr failures
  }
}

proc um { value } {
  format %.3f [ord::dbu_to_microns $value]
}

# Name the first few offenders
proc examples { items } {
  if { [llength $items] == 0 } {
    return ""
  }
  return " ([join [lrange $items 0 3] {, }])"
}

# Test whether a coordinate lies on one of a grid's track patterns
proc on_tracks { grid axis coordinate } {
  set count [$grid getNumGridPatterns$axis]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [$grid getGridPattern$axis $i] origin tracks step
    set offset [expr {$coordinate - $origin}]
    if { $offset >= 0 && $offset <= $step * ($tracks - 1) && $offset % $step == 0 } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "macros: FAIL, no database was read"
  exit 1
}
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
puts "macros: [llength $macros] macros in [$block getName]"
verdict count [expr {[llength $macros] > 0}] "[llength $macros] macros placed"

# Check the core, the manufacturing grid and the status
set grid 1
if { [$tech hasManufacturingGrid] } {
  set grid [$tech getManufacturingGrid]
}
set outside {}
set off_grid {}
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend outside "[$inst getName] ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
  }
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if { $coordinate % $grid != 0 } {
      lappend off_grid [$inst getName]
      break
    }
  }
  if { ![$inst isFixed] } {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
verdict core [expr {[llength $outside] == 0}] \
  "[llength $outside] macros beyond the core[examples $outside]"
verdict grid [expr {[llength $off_grid] == 0}] \
  "[llength $off_grid] macros off the [um $grid] um manufacturing grid[examples $off_grid]"
verdict fixed [expr {[llength $loose] == 0}] \
  "[llength $loose] macros not fixed[examples $loose]"

# Check that the signal pins sit on their layer's tracks
# A horizontal pin layer needs the pin's centre on a y track and a vertical
# one on an x track. The pin's offset in the master changes with the
# orientation, so the macro's legal positions do too.
set off_track {}
set pins 0
set pin_sides [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set misses 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] != "NULL" } {
          set layer [$shape getTechLayer]
          break
        }
      }
      if { $layer ne {} } {
        break
      }
    }
    if { $layer eq {} } {
      continue
    }
    set track_grid [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    incr pins
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set ok [expr {$track_grid != "NULL" && [on_tracks $track_grid Y [expr {([$pin yMin] + [$pin yMax]) / 2}]]}]
    } else {
      set ok [expr {$track_grid != "NULL" && [on_tracks $track_grid X [expr {([$pin xMin] + [$pin xMax]) / 2}]]}]
    }
    if { !$ok } {
      incr misses
    }

    # Note the edge that the pin touches
    foreach {side touches} [list \
        west [expr {[$pin xMin] == [$box xMin]}] east [expr {[$pin xMax] == [$box xMax]}] \
        south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
      if { $touches } {
        dict set pin_sides [$inst getName] $side 1
      }
    }
  }
  if { $misses } {
    lappend off_track "[$inst getName] [$inst getOrient] ($misses pins)"
  }
}
verdict tracks [expr {$pins > 0 && [llength $off_track] == 0}] \
  "$pins signal pins, [llength $off_track] macros with pins off their tracks[examples $off_track]"

# Build each macro's keep-out
# The pins face a shared channel of MACRO_CHANNEL, so each macro keeps half
# of it clear in front of every edge that carries pins. Macros may abut on
# their other edges. A level without a pin channel keeps the rows' halo.
if { [info exists ::env(MACRO_CHANNEL)] && $::env(MACRO_CHANNEL) ne "" } {
  set depth [ord::microns_to_dbu [expr {$::env(MACRO_CHANNEL) / 2.0}]]
} elseif { [info exists ::env(MACRO_ROWS_HALO_X)] && $::env(MACRO_ROWS_HALO_X) ne "" } {
  set depth [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
} else {
  puts "macros: FAIL settings: neither MACRO_CHANNEL nor MACRO_ROWS_HALO_X is set"
  exit 1
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set sides {}
  if { [dict exists $pin_sides [$inst getName]] } {
    set sides [dict keys [dict get $pin_sides [$inst getName]]]
  }
  foreach side $sides {
    switch $side {
      west  { set rect [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set rect [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
      south { set rect [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
      north { set rect [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    }
    lappend keepouts [list $inst $side $rect]
  }
}

# Check overlaps between macros and with the keep-outs
proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set overlaps {}
set intrusions {}
set index 0
foreach inst $macros {
  incr index
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach other [lrange $macros $index end] {
    set other_box [$other getBBox]
    if { [overlap $rect [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]] } {
      lappend overlaps "[$inst getName] and [$other getName]"
    }
  }
  foreach keepout $keepouts {
    lassign $keepout owner side keepout_rect
    if { $owner ne $inst && [overlap $rect $keepout_rect] } {
      lappend intrusions "[$inst getName] in the $side keep-out of [$owner getName]"
    }
  }
}
verdict overlap [expr {[llength $overlaps] == 0}] \
  "[llength $overlaps] overlapping pairs[examples $overlaps]"
verdict keepout [expr {[llength $intrusions] == 0}] \
  "[llength $keepouts] pin keep-outs of [um $depth] um, [llength $intrusions] entered[examples $intrusions]"

puts "macros: $failures failed"
exit [expr {$failures > 0}]
