# Supply connection check

set failures 0

proc verdict { name ok message } {
  upvar #0 failures failures
  if { $ok } {
    puts "supply: PASS $name: $message"
  } else {
    puts "supply: FAIL $name: $message"
    incr failures
  }
}

proc examples { items } {
  if { [llength $items] == 0 } {
    return ""
  }
  return " ([join [lrange $items 0 3] {, }])"
}

set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "supply: FAIL, no database was read"
  exit 1
}

# Find the supply nets
set supplies {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supplies $net
    puts "supply: net [$net getName] is [$net getSigType]"
  }
}
verdict nets [expr {[llength $supplies] >= 2}] "[llength $supplies] supply nets"

# Check every supply pin of every instance
# A power pin must be on a POWER net and a ground pin on a GROUND net.
set pins 0
set unconnected {}
set wrong_kind {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { $net == "NULL" } {
      lappend unconnected $pin_name
    } elseif { [$net getSigType] ne $kind } {
      lappend wrong_kind "$pin_name on [$net getName]"
    }
  }
}
puts "supply: $pins supply pins on [llength [$block getInsts]] instances"
verdict connected [expr {$pins > 0 && [llength $unconnected] == 0}] \
  "[llength $unconnected] supply pins unconnected[examples $unconnected]"
verdict kind [expr {[llength $wrong_kind] == 0}] \
  "[llength $wrong_kind] supply pins on a net of the other kind[examples $wrong_kind]"

# Check each supply net's grid
# check_power_grid reports shapes cut off from the net's pins and
# instances that the grid doesn't reach.
foreach net $supplies {
  set name [$net getName]
  puts "supply: checking the grid of $name"
  set result 0
  if { [catch { set result [check_power_grid -net $name] } message] } {
    puts "supply: check_power_grid on $name stopped: $message"
    set result 0
  }
  verdict grid [expr {$result == 1}] "check_power_grid on $name"
}

puts "supply: $failures failed"
exit [expr {$failures > 0}]
