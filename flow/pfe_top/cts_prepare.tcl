# Top clock tree set-up

# Estimate clock wires as the tree's routed branch nets
# Built for M5's 19 ohm/um, the tree's branch nets came out too long for
# their routed wires, which measured 31.3 ohm/um with their vias, and
# fifteen buffer inputs read over 100 ps at SS.
lassign $::env(PFE_CLOCK_BRANCH_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

# Take the SRAMs off the clock before the tree is built
# The tree builder would put them on a macro tree with the clusters, clocked
# well before the flops that read them. cts_repair.tcl hangs them on a leaf
# of the register tree instead.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram_* $master]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
  puts "cts_prepare: [$inst getName] ($master) taken off [$net getName]"
}
