# Top floorplan check

set failures 0

proc verdict {name ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "top_floorplan: PASS $name: $message"
  } else {
    puts "top_floorplan: FAIL $name: $message"
    incr failures
  }
}

proc um {value} {
  upvar #0 dbu dbu
  format %.3f [expr {$value / double($dbu)}]
}

# Open the top database
# TOP_ODB can name one. Otherwise the placed top of the base revision is read.
set project [file normalize [file join [file dirname [info script]] ..]]
set database $project/build/flow/pfe_top/results/asap7/pfe_top/base/3_place.odb
if {[info exists ::env(TOP_ODB)]} {
  set database $::env(TOP_ODB)
}
if {![file exists $database] || [catch {read_db $database} message]} {
  puts "top_floorplan: FAIL, can't read $database"
  exit 1
}
puts "top_floorplan: reading $database"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Check the clusters
# Four in R0, in one row on the die's south edge.
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfe_cluster"} {
    lappend clusters $inst
  }
}
verdict cluster_count [expr {[llength $clusters] == 4}] "[llength $clusters] instances of pfe_cluster"
set band_bottom [$die yMin]
foreach inst $clusters {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set on_edge [expr {[$box yMin] == [$die yMin]}]
  verdict cluster/[$inst getName] [expr {$orient eq "R0" && $on_edge}] \
    "$orient at ([um [$box xMin]], [um [$box yMin]])"
  set band_bottom [expr {max($band_bottom, [$box yMax])}]
}
set band_height [expr {[$die yMax] - $band_bottom}]
puts "top_floorplan: north band from [um $band_bottom] um, [um $band_height] um tall"

# Check the SRAMs
# Both lie wholly inside the north band.
foreach cell {fakeram_256x64 fakeram_256x128} {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    incr found
    set box [$inst getBBox]
    verdict sram/[$inst getName] [expr {[$box yMin] >= $band_bottom && [$box yMax] <= [$die yMax]}] \
      "$cell [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
  }
  verdict sram_count/$cell [expr {$found == 1}] "$found instances"
}

# Keep the south strip free of standard cells
set below 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[[$inst getBBox] yMin] < $band_bottom} {
    incr below
  }
}
verdict south_strip [expr {$below == 0}] "$below standard cells below the north band"

# Check the pin sides
# Beam and pose pins must also lie within the north band's span.
set sides {
  m_axi_* north s_apb_* north clk north pclk north rst_n north presetn north
  irq north scan_en north test_mode north scan_in* north scan_out* north
  s_axis_beam_* west m_axis_pose_* east
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side {}
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    lappend wrong $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $side {
    north {set ok [expr {[$box yMax] == [$die yMax]}]}
    west {set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_bottom}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_bottom}]}
  }
  if {!$ok} {
    lappend wrong $name
  }
  incr checked
}
verdict pin_sides [expr {![llength $wrong]}] \
  "$checked pins checked, [llength $wrong] on the wrong side or unplaced [lrange $wrong 0 9]"

# Check the routing layers
# Signals stay on M7 and below, and the grid reaches M8 and M9.
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # Walk the wire's paths and vias
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer NULL
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      incr high_signal
      break
    }
  }
}
verdict signal_layers [expr {$high_signal == 0}] "$high_signal signal nets above M7"
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  verdict flow_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict grid/$supply [expr {"M8" in $layers && "M9" in $layers && "M7" in $layers}] "straps on $layers"
}

if {$failures} {
  puts "top_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "top_floorplan: PASS"
exit 0
