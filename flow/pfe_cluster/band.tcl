# M6 band for the top's wires

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set die [$block getDieArea]
set core [$block getCoreArea]

# Span the die's width over the south SRAM strip
set band_bottom [$core yMin]
set band_top [expr {$band_bottom + [ord::microns_to_dbu $::env(M6_BAND_HEIGHT)]}]
puts "M6 band: [ord::dbu_to_microns $band_bottom] to [ord::dbu_to_microns $band_top] um"

# Collect the M6 straps that cross the band
set straps {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne $m6 } {
        continue
      }
      if { [$box yMax] <= $band_bottom || [$box yMin] >= $band_top } {
        continue
      }
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]

# Block the M6 signal tracks between the straps
# The straps themselves stay in the band, so each blockage stops one M6
# spacing short of them.
set spacing [$m6 getSpacing]
set bottom $band_bottom
set count 0
foreach strap [concat $straps [list [list [expr {$band_top + $spacing}] $band_top]]] {
  lassign $strap strap_bottom strap_top
  set top [expr {$strap_bottom - $spacing}]
  if { $top > $bottom } {
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
    incr count
  }
  set bottom [expr {max($bottom, $strap_top + $spacing)}]
}
puts "M6 band: $count blockages between [llength $straps] straps"
