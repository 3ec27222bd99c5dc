# Scan flip-flop swap and clock-gate test enables

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term == "NULL" || [$scan_en_term getNet] == "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]

# Collect the flip-flops to swap
# Only DFFHQN has a scan twin (SDFH of the same drive). The synchronizer
# stages are asynchronous-clear flip-flops, so they never match, and the
# exclusion patterns keep them out even if their cell changes.
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set flops {}
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx[0-9]+_ASAP7_75t_} $master_name] } {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if { [string match $pattern [$inst getName]] } {
      set skip 1
    }
  }
  if { $skip } {
    incr excluded
    continue
  }
  lappend flops $inst
}
puts "scan swap: [llength $flops] flip-flops to swap, $excluded excluded by name"

# Swap each flip-flop for its scan twin
# SDFH inverts like DFFHQN (QN follows the inverse of D), so with SE low
# the swap is exact. Until the chains are stitched, SI takes the flop's own
# QN, which keeps every new net local.
set swapped {}
foreach inst $flops {
  set name [$inst getName]
  set scan_name [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "scan swap: no master $scan_name for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  set own_output [dict get $nets QN]
  if { $own_output == "NULL" } {
    set own_output $scan_en_net
  }
  [$scan_inst findITerm SI] connect $own_output
  dict incr swapped $scan_name
}
dict for {scan_name count} $swapped {
  puts "scan swap: $count x $scan_name"
}

# Drive every clock gate's SE from scan_en
# Synthesis tied SE low, and the tie cells left without a load go too.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set old_net [$se getNet]
  if { $old_net == $scan_en_net } {
    incr gates
    continue
  }
  if { $old_net != "NULL" } {
    $se disconnect
    lappend ties $old_net
  }
  $se connect $scan_en_net
  incr gates
}
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $gates clock gates on scan_en, $removed tie cells removed"
