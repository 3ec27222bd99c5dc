# Global route capacity

# Keep more of M3 and M5 for the SRAM pin channels
# With the platform's 0.25 on every layer the 6 um channels between facing
# SRAMs ran out of vertical tracks, and the router came down onto the
# macros' blocked M4 beside their pins (14 overflows).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25

# Keep M5 off each SRAM's pin edge
# The router reached some read-data pins from inside the macro, with a V4
# on the macro's M4 obstruction and the supply bar beside the pin (shorts
# and spacing markers). A 1 um M5 blockage inside every pin edge makes it
# take the pins from the channel side.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set depth [ord::microns_to_dbu 1.0]
set blockages 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] } {
      dict set edges west 1
    }
    if { [$pin xMax] == [$box xMax] } {
      dict set edges east 1
    }
  }
  foreach edge [dict keys $edges] {
    if { $edge eq "west" } {
      odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]
    }
    incr blockages
  }
}
puts "global route: $blockages M5 blockages on SRAM pin edges"
