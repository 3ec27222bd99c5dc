# M6 band free-track check

set ::band_ok 0
set block [ord::get_db_block]
source [file join [file dirname [info script]] wire_shapes.tcl]

proc band_fail { message } {
  puts "m6 band: FAIL, $message"
  if { ![info exists ::check_suite] } {
    exit 1
  }
}

proc band_check { block } {
  set tech [[ord::get_db] getTech]
  set m6 [$tech findLayer M6]
  set die [$block getDieArea]

  # Find the band from the blockages
  set bottom {}
  set top {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $m6 } {
      continue
    }
    set bottom [expr {$bottom eq {} ? [$box yMin] : min($bottom, [$box yMin])}]
    set top [expr {$top eq {} ? [$box yMax] : max($top, [$box yMax])}]
  }
  if { $bottom eq {} } {
    band_fail "the design has no M6 blockage"
    return
  }
  puts [format "m6 band: %.3f to %.3f um" [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]

  # Read the M6 track grid
  set grid [$block findTrackGrid $m6]
  if { $grid == "NULL" } {
    band_fail "M6 has no tracks"
    return
  }
  set tracks [$grid getGridY]
  if { [llength $tracks] == 0 } {
    band_fail "M6 has no horizontal tracks"
    return
  }

  # Collect the M6 supply straps and signal wires
  set clearance [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
  set taken {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box getTechLayer] eq $m6 } {
            lappend taken [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
          }
        }
      }
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer low high
      if { $layer eq "M6" } {
        lappend taken [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
      }
    }
  }

  # Count every track of the die and the free ones in the band
  # A track is free when a minimum-width wire on it keeps the minimum spacing
  # to every M6 strap and no signal wire of the cluster uses it.
  set free 0
  foreach y $tracks {
    if { $y < $bottom || $y > $top } {
      continue
    }
    set clear 1
    foreach span $taken {
      if { $y > [lindex $span 0] && $y < [lindex $span 1] } {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  set total [llength $tracks]
  set needed [expr {int(ceil($total / 3.0))}]
  puts "m6 band: $free free tracks in the band, $total M6 tracks over the die"
  puts "m6 band: a third of the tracks is $needed"
  if { $free >= $needed } {
    set ::band_ok 1
    puts "m6 band: PASS"
  } else {
    band_fail "$free free tracks are fewer than $needed"
  }
}

if { $block == "NULL" } {
  band_fail "no database was read"
} else {
  band_check $block
}

if { ![info exists ::check_suite] } {
  exit [expr {!$::band_ok}]
}
