# Cluster macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set channel $::env(MACRO_CHANNEL)

# Find the SRAMs of one unit, in name order
proc unit_macros { block master pattern count } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if { [llength $found] != $count } {
    utl::error FLW 911 "macro placement: $count $master matching $pattern expected, [llength $found] found"
  }
  return $found
}

lassign [unit_macros $block fakeram_256x64 *u_particle_store*bank* 2] bank_a bank_b
set map_banks [unit_macros $block fakeram_256x64 *u_map_store* 4]
set direction_table [unit_macros $block fakeram_256x64 *u_beam_setup*direction* 1]
set beam_buffer [unit_macros $block fakeram7_64x28 *u_beam_setup*beam* 1]

# Take the sizes from the views
set big [[$block findInst $bank_a] getMaster]
set big_width [ord::dbu_to_microns [$big getWidth]]
set big_height [ord::dbu_to_microns [$big getHeight]]

# Lay out the south strip in facing pairs
# Every pin is on the macro's left edge, so each pair puts one copy in MY and
# the two pin edges face across one channel. Pairs stand back to back.
set x $core_x
set strip {}
foreach {west east} [list $bank_a [lindex $map_banks 0] \
                          [lindex $map_banks 1] [lindex $map_banks 2] \
                          [lindex $map_banks 3] $direction_table] {
  lappend strip [list $west MY $x $core_y]
  set x [expr {$x + $big_width + $channel}]
  lappend strip [list $east R0 $x $core_y]
  set x [expr {$x + $big_width}]
}

# Leave a gap above the strip for the stacked macros
# Their lowest pin lies 48 nm above their bottom edge. Abutting the macro
# below, the router's via landing on that pin came within 24 nm of the
# lower macro's M4 obstruction (one spacing marker each). Six M4 tracks
# keep the pins on their tracks.
set stack_y [expr {$core_y + $big_height + 6 * 0.048}]

# Stack the beam buffer on the direction table, pins toward the logic
# In the strip it took a channel of its own, and the three pin channels
# were then too narrow for the read-data wires of two facing macros.
lappend strip [list $beam_buffer R0 [expr {$x - $big_width}] $stack_y]

# Stack particle bank B on bank A, pins toward the logic
lappend strip [list $bank_b MY $core_x $stack_y]

# Place and fix them
foreach macro $strip {
  lassign $macro name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "macro placement: %-48s %-3s %8.3f %8.3f" $name $orient $x $y]
}
