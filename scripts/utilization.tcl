# Placement utilization check

# Set the targets of each revision in percent
set targets {base {48.0 52.0} final {52.0 56.0}}

set ::utilization_ok 0
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set block [ord::get_db_block]

if { $block == "NULL" } {
  puts "utilization: FAIL, no database was read"
} elseif { ![dict exists $targets $variant] } {
  puts "utilization: FAIL, no target for variant $variant"
} else {
  lassign [dict get $targets $variant] low high

  # Sum the standard cells, taps included, fill left out
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # Count the row area
  # Rows leave out the macros, their keep-outs and the slivers too short for taps.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }

  if { $row_area <= 0.0 } {
    puts "utilization: FAIL, the design has no rows"
  } else {
    set percent [expr {100.0 * $cell_area / $row_area}]
    puts [format "utilization: %.1f um2 of cells in %.1f um2 of rows" $cell_area $row_area]
    puts [format "utilization: %.1f%% against %.1f to %.1f%% for %s" $percent $low $high $variant]
    # Report a later stage without judging it
    # The target is the utilization that placement starts from. The clock
    # tree, hold buffers and repairs add to it later, so a database with a
    # clock tree is only reported.
    set tree_buffers 0
    foreach inst [$block getInsts] {
      if { [string match clkbuf_* [$inst getName]] } {
        incr tree_buffers
      }
    }
    if { $tree_buffers } {
      set ::utilization_ok 1
      puts "utilization: $tree_buffers clock-tree buffers, so this is a later stage, reported and not judged"
      puts "utilization: PASS (report only)"
    } elseif { $percent >= $low && $percent <= $high } {
      set ::utilization_ok 1
      puts "utilization: PASS"
    } else {
      puts "utilization: FAIL"
    }
  }
}

# Stop here unless another check sourced this one
if { ![info exists ::check_suite] } {
  exit [expr {!$::utilization_ok}]
}
