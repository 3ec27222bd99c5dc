# Steps of the ECO on the routed database

# Time a database one corner a session
# Returns the worst setup and hold slack over both corners in ps, the
# counts of slew, load and fanout violations, and the number of clock pins
# over the ECO's clock targets, which a typical session reads where the
# clock-pin target is set. With both corners in one
# session the top read -19.6 ps of output hold at FF where sign-off, one
# corner a session, read +42.6 ps, and the cluster -1.3 ps of hold on a
# register path where sign-off read +0.9 ps. The slow session extracts the
# wires and the fast one reads them.
proc eco_measure { database label } {
  set ::env(ECO_ODB) $database
  set ::env(ECO_LABEL) $label
  set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_4_eco_$label.spef
  set flow_corners $::env(CORNERS)
  file delete $::env(ECO_SPEF)
  set setup 1e9
  set hold 1e9
  set counts {0 0 0}
  set clock 0
  set corners {slow fast}
  if { [env_var_exists_and_non_empty ECO_CLOCK_PIN_SLEW] } {
    if { ![env_var_exists_and_non_empty TYPICAL_LIB_FILES] } {
      error "eco: ECO_CLOCK_PIN_SLEW is set but TYPICAL_LIB_FILES is not"
    }
    lappend corners typical
  }
  foreach corner $corners {
    set ::env(CORNERS) $corner
    set ::env(ECO_RESULT) $::env(RESULTS_DIR)/5_4_eco_${label}_$corner.txt
    set ::env(ECO_CLOCK_LIST) $::env(RESULTS_DIR)/5_4_eco_${label}_${corner}_clock.txt
    set ::env(ECO_SKEW_RESULT) $::env(RESULTS_DIR)/5_4_eco_${label}_${corner}_skew.txt
    file delete $::env(ECO_CLOCK_LIST) $::env(ECO_SKEW_RESULT)
    set report $::env(REPORTS_DIR)/5_4_eco_${label}_$corner.rpt
    file delete $::env(ECO_RESULT)
    set failed [catch {
      exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PFE_FLOW_SCRIPTS)/eco_measure.tcl \
        > $report 2>@1
    } message]
    set ::env(CORNERS) $flow_corners
    if { $failed } {
      error "eco: timing $database at $corner failed, see $report: $message"
    }
    set channel [open $::env(ECO_RESULT)]
    set result [gets $channel]
    close $channel
    if { [llength $result] != 6 } {
      error "eco: $::env(ECO_RESULT) does not hold six figures: $result"
    }
    foreach figure $result {
      if { ![string is double -strict $figure] } {
        error "eco: $::env(ECO_RESULT) holds $figure, which is not a number"
      }
    }
    foreach line [split [exec grep {^eco: } $report] \n] {
      puts $line
    }
    lassign $result corner_setup corner_hold slew cap fanout corner_clock
    incr clock $corner_clock
    if { $corner eq "typical" } {
      continue
    }
    set setup [expr {min($setup, $corner_setup)}]
    set hold [expr {min($hold, $corner_hold)}]
    set counts [lmap total $counts count [list $slew $cap $fanout] { expr {max($total, $count)} }]
  }
  return [list $setup $hold {*}$counts $clock]
}

# Count the port registers that the timing sessions found off their mean
proc eco_skew_misses { label } {
  set misses 0
  foreach file [glob -nocomplain $::env(RESULTS_DIR)/5_4_eco_${label}_*_skew.txt] {
    set channel [open $file]
    set count [string trim [read $channel]]
    close $channel
    if { ![string is integer -strict $count] } {
      error "eco: $file holds $count, which is not a count"
    }
    incr misses $count
  }
  return $misses
}

# Read the clock nets that the timing sessions listed
# Returns a dictionary from net name to its pins over the target.
proc eco_clock_nets { label } {
  set nets [dict create]
  foreach file [glob -nocomplain $::env(RESULTS_DIR)/5_4_eco_${label}_*_clock.txt] {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      if { $line eq "" } {
        continue
      }
      if { [llength $line] != 3 } {
        error "eco: line of $file does not parse: $line"
      }
      lassign $line net pin slew
      dict lappend nets $net [list $pin $slew]
    }
    close $channel
  }
  return $nets
}

# Find the centre of an instance
proc eco_inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a buffer that drives a clock net to the centre of its loads
proc eco_clock_move { net loads index } {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set old [$driver getInst]
  set master [$old getMaster]
  set input_net [[$old findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set old_name [$old getName]
  odb::dbInst_destroy $old
  set name clkbuf_eco_$index
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock net %s: its %d loads lie away from %s, which %s (%s) replaces at %.1f %.1f um" \
    [$net getName] [llength $loads] $old_name $name [$master getName] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
  return 1
}

# Split a clock net in two by the place of its loads
# The loads are parted by two-means on their places, seeded by the two that
# lie farthest apart, and the half farther from the driver gets a driver of
# its own at its centre. A buffer driver is copied onto its own input net,
# so that both halves keep the same number of stages. Behind any other
# driver, and for a lone load, the new buffer is driven by the net itself.
# Where even the nearer half lies farther from a buffer driver than the two
# halves lie apart, the buffer is moved to the centre of all its loads
# instead: it is replaced by a copy there, under a new name, so that the
# legalizer moves it and the router takes both of its nets again.
proc eco_clock_split { net index } {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    puts "eco: clock net [$net getName] has no driver and stays"
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[eco_inst_centre [$iterm getInst]]]
    }
  }
  lassign [eco_inst_centre [$driver getInst]] driver_x driver_y
  set driver_master [[$driver getInst] getMaster]
  set copy [expr {[regexp {^BUF} [$driver_master getName]] && [llength $loads] > 1}]

  # Part the loads
  if { [llength $loads] == 1 } {
    set far $loads
    lassign [lindex $loads 0] - load_x load_y
    set centre_x [expr {($driver_x + $load_x) / 2}]
    set centre_y [expr {($driver_y + $load_y) / 2}]
  } else {
    set seeds {}
    set widest -1
    foreach first $loads {
      foreach second $loads {
        set distance [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
        if { $distance > $widest } {
          set widest $distance
          set seeds [list [lrange $first 1 2] [lrange $second 1 2]]
        }
      }
    }
    for { set round 0 } { $round < 8 } { incr round } {
      set groups [list {} {}]
      foreach load $loads {
        lassign $load - x y
        set nearest 0
        set best 1e18
        foreach seed $seeds side {0 1} {
          set distance [expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}]
          if { $distance < $best } {
            set best $distance
            set nearest $side
          }
        }
        lset groups $nearest [concat [lindex $groups $nearest] [list $load]]
      }
      set seeds {}
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        set count [expr {max(1, [llength $group])}]
        lappend seeds [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    set reach {}
    foreach seed $seeds {
      lappend reach [expr {abs([lindex $seed 0] - $driver_x) + abs([lindex $seed 1] - $driver_y)}]
    }
    set side [expr {[lindex $reach 1] > [lindex $reach 0] ? 1 : 0}]
    set far [lindex $groups $side]
    lassign [lindex $seeds $side] centre_x centre_y
    if { [llength $far] == 0 } {
      puts "eco: clock net [$net getName] has all its loads in one place and stays"
      return 0
    }
    lassign $seeds first second
    set gap [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
    if { $copy && [lindex $reach [expr {1 - $side}]] > $gap } {
      return [eco_clock_move $net $loads $index]
    }
  }

  # Keep a copy within reach of its input net's driver
  # A copy is driven from its original's input net, and its wire shares that
  # net's resistance from the driver out, so the reach counts from the
  # driver. Where the loads' centre lies farther, the copy stands at the
  # reach on the way to them. The fifteenth pass's base top hung a copy
  # 92 um from the nearest pin of its input net but 135 um from the net's
  # driver, on 155 um of routed wire (3.6 kohm, 27 fF), and its input read
  # 150.6 ps at SS.
  if { $copy } {
    set driver_inst [$driver getInst]
    set input_net [[$driver_inst findITerm A] getNet]
    set source_x ""
    foreach iterm [$input_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [eco_inst_centre [$iterm getInst]] source_x source_y
      }
    }
    foreach bterm [$input_net getBTerms] {
      set box [$bterm getBBox]
      set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set source_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if { $source_x eq "" } {
      puts "eco: clock net [$net getName]: the input net [$input_net getName] has no driver, so the net stays"
      return 0
    }
    set distance [expr {abs($centre_x - $source_x) + abs($centre_y - $source_y)}]
    set reach [ord::microns_to_dbu $::env(ECO_CLOCK_COPY_REACH)]
    if { $distance > $reach } {
      set scale [expr {double($reach) / $distance}]
      set centre_x [expr {round($source_x + ($centre_x - $source_x) * $scale)}]
      set centre_y [expr {round($source_y + ($centre_y - $source_y) * $scale)}]
      puts [format "eco: clock net %s: the loads' centre lies %.1f um from the driver of %s, so the copy stands %s um from it" \
        [$net getName] [ord::dbu_to_microns $distance] [$input_net getName] $::env(ECO_CLOCK_COPY_REACH)]
    }
  }

  # Make the new driver and move the far loads to it
  set name clkbuf_eco_$index
  set new_net_name clknet_eco_$index
  if { $copy } {
    set master $driver_master
    set input_net [[$driver getInst] findITerm A]
    set input_net [$input_net getNet]
  } else {
    set master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
    set input_net $net
  }
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block $new_net_name]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $new_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock net %s: %d of %d loads to %s (%s) at %.1f %.1f um, %s" [$net getName] \
    [llength $far] [llength $loads] $name [$master getName] [ord::dbu_to_microns $centre_x] \
    [ord::dbu_to_microns $centre_y] [expr {$copy ? "a copy of [[$driver getInst] getName]" : "behind the net"}]]
  return 1
}

# Legalize new and resized cells with every other cell held
proc legalize_new_cells { before } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Note the cell of each instance
proc eco_cells { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Note the pins of each signal net
proc eco_net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Find the nets that repair changed
# A net is changed if its pins are not those it had, if it is new, or if it
# reaches a new or resized cell. Nets that a removed buffer joined have new
# pins, so they count too.
proc eco_changed_nets { cells_before pins_before } {
  set changed [dict create]
  set new_cells 0
  set resized 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      incr new_cells
    } elseif { [dict get $cells_before $name] ne [[$inst getMaster] getName] } {
      incr resized
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] $net
      }
    }
  }
  set removed [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}]
  dict for {name pins} [eco_net_pins] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
      dict set changed $name [$block findNet $name]
    }
  }
  puts "eco: $new_cells new cells, $resized resized, $removed removed, [dict size $changed] nets changed"
  return $changed
}

# Take the wires off nets
# Returns the number of nets that had wires.
proc eco_take_wires { nets } {
  set taken 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  return $taken
}

# Find an instance by the name that the router prints
proc eco_find_inst { name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if { $inst != "NULL" } {
      return $inst
    }
  }
  return "NULL"
}

# Find the nets around pins that the router found no access point for
# Every net of the pin's instance is taken, and the signal nets of each
# standard cell within radius um of it, and a port's own net. The clock
# nets and the macros' nets around stay, since one macro alone has
# hundreds of pins and a clock leaf reaches far beyond the pin.
proc eco_access_nets { pins radius } {
  set block [ord::get_db_block]
  set reach [expr {round($radius * [$block getDbUnitsPerMicron])}]
  set nets [dict create]
  set boxes {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst "NULL"
    if { $slash > 0 } {
      set inst [eco_find_inst [string range $pin 0 [expr {$slash - 1}]]]
    }
    if { $inst != "NULL" } {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set nets [$net getName] $net
        }
      }
      continue
    }
    set bterm [$block findBTerm [string map {\\ {}} $pin]]
    if { $bterm == "NULL" } {
      error "eco: the router's pin $pin is neither an instance pin nor a port"
    }
    set net [$bterm getNet]
    if { $net != "NULL" } {
      dict set nets [$net getName] $net
    }
  }
  set near 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set hit 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
        set hit 1
        break
      }
    }
    if { !$hit } {
      continue
    }
    incr near
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: $near instances within $radius um of [llength $pins] pins without access, on [dict size $nets] nets"
  return $nets
}

# Count the markers in a router's report
proc eco_marker_count { report } {
  if { ![file exists $report] } {
    error "eco: the router wrote no report $report"
  }
  set channel [open $report]
  set markers [regexp -all -line {violation type} [read $channel]]
  close $channel
  return $markers
}

# Route the database in sessions of their own
# The database in memory has the wires of the nets to route taken off. A
# session writes it, routes it, repairs antennas, fills the rows if fill is
# set and writes the result to out. When the router finds a pin without an
# access point (DRT-1231), the wires of the nets around that pin come off
# too, and the route starts again with a wider reach each round. Any other
# failure, or pins still without access after the last round, ends the
# stage. The time-out stays in the stage's process group, so that stopping
# the stage stops the route too.
proc eco_route { out fill } {
  set results $::env(RESULTS_DIR)
  set reports $::env(REPORTS_DIR)
  set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 4}]
  set radius [expr {[info exists ::env(ECO_ACCESS_RADIUS)] ? $::env(ECO_ACCESS_RADIUS) : 2}]
  set timeout [expr {[info exists ::env(ECO_ROUTE_TIMEOUT)] ? $::env(ECO_ROUTE_TIMEOUT) : 14400}]
  if { ![info exists ::env(ECO_ROUTE_END_ITERATION)] } {
    set ::env(ECO_ROUTE_END_ITERATION) 16
  }
  set ::env(ECO_ROUTE_IN) 5_4_eco_unrouted.odb
  set ::env(ECO_ROUTE_OUT) $out
  set ::env(ECO_ROUTE_DRC) $reports/5_4_eco_drc.rpt
  set ::env(ECO_ROUTE_FILL) $fill
  for { set round 1 } { $round <= $rounds } { incr round } {
    write_db $results/$::env(ECO_ROUTE_IN)
    file delete $results/$out $::env(ECO_ROUTE_DRC)
    set log $reports/5_4_eco_route_$round.log
    set start [clock seconds]
    set failed [catch {
      exec timeout --foreground $timeout openroad -exit -no_init -threads $::env(NUM_CORES) \
        $::env(PFE_FLOW_SCRIPTS)/eco_route.tcl > $log 2>@1
    } message]
    set minutes [expr {([clock seconds] - $start) / 60}]
    if { !$failed } {
      if { ![file exists $results/$out] } {
        error "eco: route round $round ended without writing $out, see $log"
      }
      set markers [eco_marker_count $::env(ECO_ROUTE_DRC)]
      puts "eco: route round $round done in $minutes min, $markers router markers left"
      file delete $results/$::env(ECO_ROUTE_IN)
      return $markers
    }

    # Take the pins without access, and fail on anything else
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {- pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    set pins [lsort -unique $pins]
    set errors [regexp -all -inline -line {^.*\[ERROR (?!DRT-1231\]).*$} $text]
    if { ![llength $pins] || [llength $errors] } {
      error "eco: route round $round failed after $minutes min ($message), see $log: [join $errors {; }]"
    }
    puts "eco: route round $round stopped after $minutes min on [llength $pins] pins without access point: [join $pins {, }]"
    if { $round == $rounds } {
      error "eco: pins still without access point after $rounds route rounds, see $log"
    }
    set taken [eco_take_wires [eco_access_nets $pins [expr {$radius * $round}]]]
    if { !$taken } {
      error "eco: no wires left to take off around [join $pins {, }], see $log"
    }
    puts "eco: $taken nets more to route again"
  }
}

# Swap Vt flavours on the paths under a margin
# Each round lists the failing paths in a session at the check's own corner
# and swaps one cell a path in a session at the other corner, where the
# other check must keep ECO_SWAP_GUARD ps over its margin at the cell.
# Returns the number of cells swapped in database, which is rewritten.
proc eco_swap { database check margin other_margin } {
  set results $::env(RESULTS_DIR)
  set reports $::env(REPORTS_DIR)
  set rounds [expr {[info exists ::env(ECO_SWAP_ROUNDS)] ? $::env(ECO_SWAP_ROUNDS) : 4}]
  set guard [expr {[info exists ::env(ECO_SWAP_GUARD)] ? $::env(ECO_SWAP_GUARD) : 25}]
  set flow_corners $::env(CORNERS)
  set ::env(ECO_SWAP_IN) $database
  set ::env(ECO_SWAP_OUT) $database
  set ::env(ECO_SWAP_CHECK) $check
  set ::env(ECO_SWAP_MARGIN) $margin
  set ::env(ECO_SWAP_GUARD) [expr {$other_margin + $guard}]
  set ::env(ECO_SWAP_LIST) $results/5_4_eco_swap_paths.txt
  set ::env(ECO_SWAP_RESULT) $results/5_4_eco_swap_count.txt
  set corners [expr {$check eq "hold" ? {fast slow} : {slow fast}}]
  set total 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    foreach step {find apply} corner $corners {
      set ::env(ECO_SWAP_STEP) $step
      set ::env(CORNERS) $corner
      set log $reports/5_4_eco_swap_${check}_${round}_$step.log
      file delete $::env(ECO_SWAP_RESULT)
      set failed [catch {
        exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PFE_FLOW_SCRIPTS)/eco_swap.tcl \
          > $log 2>@1
      } message]
      set ::env(CORNERS) $flow_corners
      if { $failed } {
        error "eco: $check swap round $round ($step at $corner) failed, see $log: $message"
      }
      foreach line [split [exec grep {^eco swap: } $log] \n] {
        puts $line
      }
      if { $step eq "find" } {
        set channel [open $::env(ECO_SWAP_LIST)]
        set paths [string trim [read $channel]]
        close $channel
        if { $paths eq "" } {
          return $total
        }
      }
    }
    set channel [open $::env(ECO_SWAP_RESULT)]
    set count [string trim [read $channel]]
    close $channel
    if { ![string is integer -strict $count] } {
      error "eco: $::env(ECO_SWAP_RESULT) holds $count, which is not a count"
    }
    if { $count == 0 } {
      puts "eco: $check swap round $round found no cell to swap"
      return $total
    }
    incr total $count
  }
  return $total
}
