# Setup repair after placement

# Buffer the scan ports
# The chains are stitched after buffer_ports has run, so a scan input would
# drive its first flip-flop straight from the pin. Each scan port gets the
# buffer that buffer_ports gives the other ports, placed at the pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_[io]*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set index [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${index}_port_buffer]
  set inner [odb::dbNet_create $block ${index}_port]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$core xMin] + 1000, min($x, [$core xMax] - 1000))}]
  set y [expr {max([$core yMin] + 1000, min($y, [$core yMax] - 1000))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "place repair: $buffered scan ports buffered"
global_connect
detailed_placement


# Buffer the clusters' long outputs
# Each cluster output leaves its partition through a small buffer (331 ps of
# rise transition into 46 fF at SS in its Liberty view). The routed third top
# read 0.27 fF/um on such nets, where the placement estimate takes 0.17, so
# 17 exchange read nets of about 150 um came out over the 320 ps slew limit
# although repair had seen none. An output whose loads reach more than
# PFE_CLUSTER_OUTPUT_REACH from its pin gets a buffer at the pin.
set reach [ord::microns_to_dbu $::env(PFE_CLUSTER_OUTPUT_REACH)]
set buffer_master [[ord::get_db] findMaster $::env(PFE_CLUSTER_OUTPUT_BUFFER)]
set buffered 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pfe_cluster" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set far 0
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      lassign [$load getAvgXY] found x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    foreach load [$net getBTerms] {
      lassign [$load getFirstPinLocation] found x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if { $far <= $reach } {
      continue
    }

    # Drive the net from a buffer just north of the pin
    set name [string map {[ _ ] {} . _ \\ {}} [$inst getName]_[[$iterm getMTerm] getName]]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_out_buffer]
    set inner [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x [expr {$pin_y + 1000}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
global_connect
puts "place repair: $buffered cluster outputs buffered at their pins"
detailed_placement


# Move the input buffers to their pins
# buffer_ports gives each input a buffer, which placement puts beside its
# loads. Six APB input buffers of the routed fourth top lay 130 to 170 um
# from their pins on the north edge, so the specification's BUFx4 driver
# saw the whole wire (358 ps of slew at SS against 320), where no repair
# can reach it. A buffer further than PFE_INPUT_BUFFER_REACH from its pin is
# moved to the pin, and repair then sees the wire on its output.
set reach [ord::microns_to_dbu $::env(PFE_INPUT_BUFFER_REACH)]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set load [lindex [$net getITerms] 0]
  set inst [$load getInst]
  if { ![string match input* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$load getAvgXY] found x y
  if { abs($x - $pin_x) + abs($y - $pin_y) <= $reach } {
    continue
  }
  set x [expr {max([$core xMin] + 1000, min($pin_x, [$core xMax] - 1000))}]
  set y [expr {max([$core yMin] + 1000, min($pin_y, [$core yMax] - 1000))}]
  $inst setLocation $x $y
  incr moved
}
puts "place repair: $moved input buffers moved to their pins"
detailed_placement


# Repair setup on the placed netlist
# Paths from the stream and AXI inputs reach deep into the register file and
# miss by up to 0.17 ns once placed, because placement only repairs slew and
# load. A light repair here, before the tree, recovers them.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
