# Port register clock balance

# Port budgets count from the mean clock arrival at the port registers, and
# each port register may sit at most 5% of the period from that mean. The
# tree builder balances gated branches against free ones only coarsely, so
# the pose stream's data registers, behind one clock gate, came 80 ps before
# the mean and a few free leaves 100 ps after it. Early groups get a
# chain of clock buffers of their own in front of their clock pins, about
# one buffer for each stage delay that they lie early, and a late free
# register moves to a nearby free leaf that is nearer the mean. The resets
# are left out, since their paths are timed without the tree's latency, and
# so are the scan inputs, whose paths the functional mode holds off. The
# last flip-flop of each chain drives its scan output in both modes, so it
# counts: the base top has routed twice with the end of chain 0
# (u_map_reader.map_data[110]) 78 to 81 ps before the mean at SS.
set skew_block [ord::get_db_block]
set skew_window $::env(PFE_PORT_SKEW_WINDOW)
set skew_reach [ord::microns_to_dbu $::env(PFE_PORT_SKEW_REACH)]
set skew_buffer [[ord::get_db] findMaster $::env(PFE_PORT_SKEW_BUFFER)]
set skew_skip {clk pclk rst_n presetn scan_en test_mode}
set skew_stage $::env(PFE_PORT_SKEW_STAGE)
set skew_changed 0
set ::port_skew_nets {}
set skew_estimate [expr {![info exists ::port_skew_routed] || !$::port_skew_routed}]

# Find the register behind each data input and ahead of each data output
proc skew_sequential {master} {
  return [regexp {^(DFF|SDF|ICG|fakeram|pfe_cluster)} $master]
}

set skew_registers [dict create]
foreach bterm [$skew_block getBTerms] {
  set port [$bterm getName]
  if {$port in $skew_skip || [string match scan_in* $port] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$input} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[skew_sequential $master]} {
          if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            dict set skew_registers [$inst getName] $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[skew_sequential $master]} {
        if {[regexp {^(DFF|SDF)} $master]} {
          dict set skew_registers [$inst getName] $inst
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
}

# Trace a clock net back to its port, through buffers alone or through gates
proc skew_root {net through_gates} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Keep the core clock's port registers
set skew_pins {}
dict for {name inst} $skew_registers {
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL" && [skew_root [$iterm getNet] 1] eq "clk"} {
    lappend skew_pins $iterm
  }
}
puts "port skew: [llength $skew_pins] port registers on clk"

proc skew_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

proc skew_spread {pins} {
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach iterm $pins {
    set arrival [skew_arrival $iterm]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {$sum / [llength $pins]}] $low $high]
}

# Free leaves that can take a late register
set skew_leaves {}
foreach net [$skew_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set has_register 1
      break
    }
  }
  if {$has_register && [skew_root $net 0] eq "clk"} {
    lappend skew_leaves $net
  }
}

lassign [skew_spread $skew_pins] mean low high
puts [format "port skew: before, mean %.1f ps, from %.1f to %.1f ps" $mean $low $high]

set skew_count 0
for {set round 1} {$round <= $::env(PFE_PORT_SKEW_ROUNDS)} {incr round} {
  lassign [skew_spread $skew_pins] mean low high
  set changed 0

  # Group the early registers by the net that clocks them
  set early [dict create]
  set late {}
  foreach iterm $skew_pins {
    set arrival [skew_arrival $iterm]
    if {$arrival < $mean - $skew_window} {
      dict lappend early [[$iterm getNet] getName] $iterm
    } elseif {$arrival > $mean + $skew_window} {
      lappend late [list $iterm $arrival]
    }
  }

  # Put a chain of buffers in front of each early group
  dict for {net_name group} $early {
    set net [$skew_block findNet $net_name]
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      set sum_arrival [expr {$sum_arrival + [skew_arrival $iterm]}]
    }
    set count [llength $group]
    set stages [expr {max(1, round(($mean - $sum_arrival / $count) / $skew_stage))}]
    set input_net $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      while {[$skew_block findInst clkbuf_port_$skew_count] ne "NULL"} {
        incr skew_count
      }
      set buffer [odb::dbInst_create $skew_block $skew_buffer clkbuf_port_$skew_count]
      set new_net [odb::dbNet_create $skew_block clknet_port_$skew_count]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $buffer setPlacementStatus PLACED
      set input_net $new_net
      incr skew_count
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $input_net
    }
    lappend ::port_skew_nets $net_name
    puts "port skew: round $round, $count early registers of $net_name behind $stages buffers"
    incr changed
  }

  # Move each late free register to the nearby free leaf nearest the mean
  foreach entry $late {
    lassign $entry iterm arrival
    if {[skew_root [$iterm getNet] 0] ne "clk"} {
      puts "port skew: [[$iterm getInst] getName] is late behind a clock gate and stays"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    foreach leaf $skew_leaves {
      if {$leaf eq [$iterm getNet]} {
        continue
      }
      lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $skew_reach} {
        continue
      }
      set driver [$leaf getFirstOutput]
      set leaf_arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
      set error [expr {abs($leaf_arrival + 5 - $mean)}]
      if {$error < $best_error} {
        set best $leaf
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts "port skew: [[$iterm getInst] getName] is late and has no better leaf within reach"
      continue
    }
    puts "port skew: round $round, [[$iterm getInst] getName] moves from [[$iterm getNet] getName] to [$best getName]"
    lappend ::port_skew_nets [[$iterm getNet] getName] [$best getName]
    $iterm disconnect
    $iterm connect $best
    incr changed
  }

  incr skew_changed $changed
  if {!$changed || !$skew_estimate} {
    break
  }
  estimate_parasitics -placement
}

# Report the estimate, where there is one
# On a routed database the new nets have no extracted wires yet, so the ECO
# times the result in a session of its own instead.
if {$skew_estimate} {
  lassign [skew_spread $skew_pins] mean low high
  puts [format "port skew: after, mean %.1f ps, from %.1f to %.1f ps" $mean $low $high]
}
