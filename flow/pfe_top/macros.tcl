# Cluster and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Origins go on a 1.728 um grid in x, where the site and the M1, M3, M5 and
# M7 tracks all repeat, so each macro's pins stay on the top's tracks. In y
# the SRAMs use 2.16 um, where rows and M4 tracks repeat.
set grid_x 1.728
set grid_y 2.16

proc snap {value grid} {
  expr {$grid * round($value / $grid)}
}

proc find_by_master {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# Find the clusters
set clusters [find_by_master $block pfe_cluster]
if {[llength $clusters] != 4} {
  error "macros.tcl: expected four pfe_cluster instances, found [llength $clusters]"
}
set master [[$block findInst [lindex $clusters 0]] getMaster]
set cluster_width [expr {[$master getWidth] / double($dbu)}]
set cluster_height [expr {[$master getHeight] / double($dbu)}]

# Space the clusters evenly along the south edge
set core_width [expr {$core_right - $core_left}]
set pitch [expr {$grid_x * floor(($core_width - $cluster_width) / 3.0 / $grid_x)}]
set channel [expr {$pitch - $cluster_width}]
if {$channel > 10.0 || $channel < 2.0} {
  error "macros.tcl: channel of [format %.3f $channel] um between clusters"
}
set row_width [expr {3 * $pitch + $cluster_width}]
set first [expr {$core_left + [snap [expr {($core_width - $row_width) / 2.0}] $grid_x]}]
set index 0
foreach name $clusters {
  set x [expr {$first + $index * $pitch}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macros.tcl: $name at [format {%.3f %.3f} $x $core_bottom]"
  incr index
}
puts "macros.tcl: channels of [format %.3f $channel] um"

# Clear the south strip
# The top has no cells beside or under the clusters, so the rows there are
# removed and the channels and edges get placement blockages. A blockage
# over the clusters too would count their area twice in the macro placer.
set band_bottom [expr {$core_bottom + $cluster_height + 2.0}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($band_bottom * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set left [$core xMin]
foreach name $clusters {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] > $left} {
    odb::dbBlockage_create $block $left [$core yMin] [$box xMin] [expr {round($band_bottom * $dbu)}]
  }
  set left [$box xMax]
}
if {[$core xMax] > $left} {
  odb::dbBlockage_create $block $left [$core yMin] [$core xMax] [expr {round($band_bottom * $dbu)}]
}
puts "macros.tcl: $removed rows removed below [format %.3f $band_bottom] um"

# Place the SRAMs
# Both stand at the north edge, either side of the die's centre line, with
# their pin edges facing each other across the normalizer between them.
set centre [expr {($core_left + $core_right) / 2.0}]
set gap 20.0
foreach {cell side orientation} {fakeram_256x64 west MY fakeram_256x128 east R0} {
  set names [find_by_master $block $cell]
  if {[llength $names] != 1} {
    error "macros.tcl: expected one $cell, found [llength $names]"
  }
  set name [lindex $names 0]
  set sram [[$block findInst $name] getMaster]
  set width [expr {[$sram getWidth] / double($dbu)}]
  set height [expr {[$sram getHeight] / double($dbu)}]
  if {$side eq "west"} {
    set x [snap [expr {$centre - $gap - $width}] $grid_x]
  } else {
    set x [snap [expr {$centre + $gap}] $grid_x]
  }
  set y [expr {$grid_y * floor(($core_top - $height - 2.0) / $grid_y)}]
  if {$y < $band_bottom} {
    error "macros.tcl: $cell does not fit in the north band"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macros.tcl: $name ($cell) at [format {%.3f %.3f} $x $y] $orientation"
}
