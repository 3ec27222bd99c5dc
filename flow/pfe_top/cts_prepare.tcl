# Top clock tree set-up

# Estimate clock wires on the clock layer
# The platform's clock wire is 51 ohm/um, where M5 has 19, which would
# make the tree builder insert far more buffers than the wires need.
set_wire_rc -clock -layer $::env(PFE_CLOCK_LAYER)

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
