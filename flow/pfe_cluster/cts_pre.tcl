# Clock tree preparation

# Estimate clock wires as the tree's routed branch nets
# The figures per um were measured on a routed branch net, vias included.
lassign $::env(PFE_CLOCK_BRANCH_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

# Take the SRAM clock pins off the clock net
# The tree builder would give the eight macros a tree of their own, clocked
# well ahead of the registers. cts_post.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"
