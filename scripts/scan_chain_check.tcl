# Scan chain structure check

set block [ord::get_db_block]
set failures 0

proc verdict { name ok message } {
  upvar #0 failures failures
  if { $ok } {
    puts "scan chains: PASS $name: $message"
  } else {
    puts "scan chains: FAIL $name: $message"
    incr failures
  }
}

if { $block == "NULL" } {
  puts "scan chains: FAIL, no database was read"
  exit 1
}

# Find a net's driving pin and instance
proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc net_driver { net } {
  set iterm [driver_pin $net]
  if { $iterm eq {} } {
    return {}
  }
  return [$iterm getInst]
}

# Find the clock port behind a clock pin
proc clock_root { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq {} } {
      return {}
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if { $input != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return {}
}

# Walk each chain back from scan_out to scan_in
# Buffers and inverters that repair put on the chain are passed through, and
# so is a hardened block from its scan output to the scan input of the same
# number, whose own check covers the chain inside. Any other cell on the way
# breaks the chain.
set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set blocks {}
  set end {}
  while { $net != "NULL" } {
    set source {}
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        set source [$port getName]
      }
    }
    if { $source ne {} } {
      set end $source
      break
    }
    set driver [net_driver $net]
    if { $driver eq {} } {
      set end "an undriven net [$net getName]"
      break
    }
    set master [[$driver getMaster] getName]
    set pin [[[driver_pin $net] getMTerm] getName]
    if { [[$driver getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner] } {
      lappend blocks "[$driver getName] chain $inner"
      set net [[$driver findITerm "scan_in\[$inner\]"] getNet]
    } elseif { [string match SDFH* $master] } {
      lappend flops [$driver getName]
      dict incr on_chain [$driver getName]
      lappend clocks [clock_root [$driver findITerm CLK]]
      set net [[$driver findITerm SI] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      set end "$master [$driver getName]"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set through [expr {[llength $blocks] ? ", through [join $blocks {, }]" : ""}]
  verdict "chain $chain" [expr {$end eq "scan_in\[$chain\]" && [llength $flops] + [llength $blocks] > 0}] \
    "[llength $flops] flip-flops from $end$through"
  if { [llength $flops] } {
    verdict "chain $chain clock" [expr {[llength $clocks] == 1 && [lindex $clocks 0] ne {}}] \
      "clocked by [join $clocks {, }]"
  }
}
verdict count [expr {$chains > 0}] "$chains scan outputs"

# Check that every scan flip-flop is on exactly one chain
set scan 0
set missing 0
set twice 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  incr scan
  set name [$inst getName]
  if { ![dict exists $on_chain $name] } {
    incr missing
  } elseif { [dict get $on_chain $name] > 1 } {
    incr twice
  }
}
verdict cover [expr {$scan > 0 && $missing == 0 && $twice == 0}] \
  "$scan scan flip-flops, $missing on no chain, $twice on more than one"

puts "scan chains: $failures failed"
exit [expr {$failures > 0}]
