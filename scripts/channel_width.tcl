# Channels between clusters

proc fail {message} {
  puts "channel_width: FAIL: $message"
  exit 1
}

# Open the top database
# TOP_ODB can name one. Otherwise the placed top of the base revision is read.
set project [file normalize [file join [file dirname [info script]] ..]]
set database $project/build/flow/pfe_top/results/asap7/pfe_top/base/3_place.odb
if {[info exists ::env(TOP_ODB)]} {
  set database $::env(TOP_ODB)
}
if {![file exists $database]} {
  fail "no database at $database"
}
puts "channel_width: reading $database"
if {[catch {read_db $database} message]} {
  fail "can't read $database: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 10.0

# Collect the clusters from west to east
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pfe_cluster"} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[llength $boxes] != 4} {
  fail "found [llength $boxes] pfe_cluster instances, not 4"
}
set boxes [lsort -integer -index 0 $boxes]

# Measure each channel
set failures 0
set previous {}
foreach box $boxes {
  lassign $box left bottom right top name
  if {[llength $previous]} {
    lassign $previous previous_left previous_bottom previous_right previous_top previous_name
    set width [expr {($left - $previous_right) / double($dbu)}]
    set overlap [expr {min($top, $previous_top) - max($bottom, $previous_bottom)}]
    set verdict ok
    if {$overlap <= 0} {
      set verdict "not side by side"
      incr failures
    } elseif {$width < 0} {
      set verdict overlapping
      incr failures
    } elseif {$width > $limit} {
      set verdict "over $limit um"
      incr failures
    }
    puts [format "channel_width: %s to %s: %.3f um, %s" $previous_name $name $width $verdict]
  }
  set previous $box
}

if {$failures} {
  fail "$failures of 3 channels break the rule"
}
puts "channel_width: PASS: 3 channels of at most $limit um"
exit 0
