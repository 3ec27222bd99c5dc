# Power grid trim

# Remove the rail-to-M7 via stacks where a rail ends under an M7 strap
# There pdngen cuts the stack's arrays short, and the M5 landing of the
# shorter array sticks out of the stack's M5 pad. The deck reads that as a
# bent M5 shape (M5.AUX.3, 524 markers beside the 256x128 SRAM). The
# stack's vias and its pads on M3 to M6 go, since pads left alone float.
# The rail stays joined to the M7 straps that it crosses in full. The
# script can run again on a later database of the same grid.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rail_layer [$tech findLayer M2]
set strap_layer [$tech findLayer M7]
set pad_limit [ord::microns_to_dbu 1.0]
set removed 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Collect the rails by height and the straps by micron
  set rails [dict create]
  set straps [dict create]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        lappend vias $box
      } elseif { [[$box getTechLayer] getName] in {M3 M4 M5 M6}
                 && [$box getDX] < $pad_limit && [$box getDY] < $pad_limit } {
        lappend vias $box
      } elseif { [$box getTechLayer] eq $rail_layer } {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      } elseif { [$box getTechLayer] eq $strap_layer } {
        for {set bin [expr {[$box xMin] / 1000}]} {$bin <= [$box xMax] / 1000} {incr bin} {
          dict lappend straps $bin [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # Remove the vias where a rail ends inside the strap above it
  foreach via $vias {
    set y [expr {([$via yMin] + [$via yMax]) / 2}]
    if { ![dict exists $rails $y] } {
      continue
    }
    set x [expr {([$via xMin] + [$via xMax]) / 2}]
    set bin [expr {$x / 1000}]
    if { ![dict exists $straps $bin] } {
      continue
    }
    set partial 0
    foreach strap [dict get $straps $bin] {
      lassign $strap strap_left strap_right
      if { $x < $strap_left || $x > $strap_right } {
        continue
      }
      foreach rail [dict get $rails $y] {
        lassign $rail rail_left rail_right
        if { ($rail_left > $strap_left && $rail_left < $strap_right)
             || ($rail_right > $strap_left && $rail_right < $strap_right) } {
          set partial 1
        }
      }
    }
    if { $partial } {
      odb::dbSBox_destroy $via
      incr removed
    }
  }
}
puts "pdn trim: $removed vias and pads removed where a rail ends under an M7 strap"
