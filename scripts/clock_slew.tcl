# Clock tree slew

proc fail { message } {
  puts "clock slew: FAIL $message"
  exit 1
}

proc progress { message } {
  puts "clock slew: $message"
  flush stdout
}

# Refuse OpenROAD
# Its hierarchical link drops the cluster side of every boundary net's
# parasitics, so only OpenSTA reads the flat top as it is built here.
if { [info commands ord::get_db] ne "" } {
  fail "run this script with sta, not openroad"
}

# Check the settings
# SLEW_NETLISTS lists the gate netlists, the design's own first. SLEW_SPEFS
# pairs each hierarchical path with a SPEF file, {} for the design itself.
foreach name {SLEW_DESIGN SLEW_NETLISTS SLEW_SPEFS SLEW_SDC SLEW_CORNER SLEW_MODE SLEW_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set design $::env(SLEW_DESIGN)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set sdc $::env(SLEW_SDC)
if { $corner ni {slow typical fast} } {
  fail "SLEW_CORNER must be slow, typical or fast, not $corner"
}
if { $mode ni {func shift} } {
  fail "SLEW_MODE must be func or shift, not $mode"
}
if { [llength $::env(SLEW_SPEFS)] % 2 != 0 } {
  fail "SLEW_SPEFS must hold pairs of path and file"
}
foreach file [concat $::env(SLEW_NETLISTS) [dict values $::env(SLEW_SPEFS)] [list $sdc]] {
  if { ![file isfile $file] } {
    fail "input $file is missing"
  }
}
progress "$design, corner $corner, mode $mode"

# Clear this run's old results
set out $::env(SLEW_OUT)
file mkdir $out
set run ${design}_${corner}_${mode}
set report [file join $out $run.rpt]
set summary [file join $out $run.summary]
set annotation [file join $out ${run}_parasitics.txt]
file delete -force $report $summary $annotation

# Read the cells of the corner
# The SRAMs have a typical view only, which the constraints derate.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    if { [llength $matches] != 1 } {
      fail "no single Liberty file for $group $vt $process in $lib_dir"
    }
    lappend libraries [lindex $matches 0]
  }
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  lappend libraries $lib_dir/$sram.lib
}
foreach library $libraries {
  if { ![file isfile $library] } {
    fail "Liberty file $library is missing"
  }
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF
progress "read [llength $libraries] Liberty files"

# Link the gate netlists
foreach netlist $::env(SLEW_NETLISTS) {
  read_verilog $netlist
}
if { [catch {link_design -no_black_boxes $design} linked] || $linked != 1 } {
  fail "$design does not link"
}
progress "linked $design with [llength [get_cells -hierarchical *]] instances"

# Read the parasitics
# The design's own SPEF comes first, so that a partition's boundary nets
# join the top nets that already hold parasitics.
dict for {path spef} $::env(SLEW_SPEFS) {
  if { $path eq "" } {
    read_spef $spef
  } else {
    if { [get_cells -quiet $path] eq {} } {
      fail "no instance $path for $spef"
    }
    read_spef -path $path $spef
  }
}
progress "read [dict size $::env(SLEW_SPEFS)] SPEF files"

# Read the constraints as sign-off does
# Warnings are held as errors because a pattern that finds nothing drops
# its constraint silently.
unset -nocomplain ::env(PFE_TEST_PINS)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
if { $messages ne "" } {
  puts $messages
}
if { $failed } {
  fail "constraints: $message"
}
if { [regexp -line {^(Warning|Error)} $messages] } {
  fail "constraints gave warnings"
}
if { [llength [all_clocks]] == 0 } {
  fail "constraints define no clock"
}
set_propagated_clock [all_clocks]

# Take the limit that the constraints set
# The SDC keeps the clock-path transition in clock_path_transition and
# applies it with set_max_transition -clock_path.
if { ![info exists ::clock_path_transition] || ![string is double -strict $::clock_path_transition] } {
  fail "$sdc sets no clock_path_transition"
}
set limit $::clock_path_transition
progress "read $sdc in mode $mode, [llength [all_clocks]] clocks, clock-path transition limit $limit ps"

# Collect the pins of the clock network
# A pin belongs to it when a clock arrives there as a clock: the tree's
# buffers and inverters, clock gates, any mux on the path, and the clock
# pins of registers, macros and partitions.
set tree {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin is_hierarchical] } {
    continue
  }
  if { [llength [get_property $pin clocks]] == 0 } {
    continue
  }
  lappend tree $pin
}
if { [llength $tree] == 0 } {
  fail "no pin carries a clock"
}

# Check that every clock net is annotated
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set lines [split [string trimright [read $stream]] "\n"]
close $stream
if { ![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated] } {
  fail "annotation report $annotation does not parse at line 1"
}
set bare {}
foreach line [lrange $lines 1 $unannotated] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    fail "annotation report line does not parse: $line"
  }
  dict set bare $name 1
}
set line [lindex $lines [expr {$unannotated + 1}]]
if { ![regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial] } {
  fail "annotation report does not parse after the unannotated drivers: $line"
}
foreach line [lrange $lines [expr {$unannotated + 2}] end] {
  if { ![regexp {^ ?\s*(\S+)$} $line -> name] } {
    fail "annotation report line does not parse: $line"
  }
  dict set bare $name 1
}
set missing 0
set drivers 0
foreach pin $tree {
  if { [get_property $pin direction] ne "output" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq {} || [llength [get_pins -quiet -of_objects $net]] < 2 } {
    continue
  }
  incr drivers
  if { [dict exists $bare [get_full_name $pin]] } {
    puts "  no parasitics: [get_full_name $pin]"
    incr missing
  }
}
if { $missing > 0 } {
  fail "$missing of $drivers clock drivers have no parasitics"
}
progress "[llength $tree] clock pins, $drivers clock drivers, all annotated"

# Read the slew at every pin
set results {}
foreach pin $tree {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    fail "no slew at [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $pin]
  lappend results [list $slew [get_full_name $pin] [get_property $cell ref_name]]
}
set results [lsort -real -decreasing -index 0 $results]
set over 0
foreach entry $results {
  if { [lindex $entry 0] > $limit } {
    incr over
  }
}
lassign [lindex $results 0] worst worst_pin worst_cell

# Count the pins by kind
set kinds {}
foreach entry $results {
  set cell [lindex $entry 2]
  if { [regexp {^(BUF|INV|HB|CKINV)} $cell] } {
    set kind buffer
  } elseif { [regexp {^ICG} $cell] } {
    set kind gate
  } elseif { [regexp {^(SDF|DFF|ASYNC)} $cell] } {
    set kind register
  } elseif { [regexp {^fakeram} $cell] } {
    set kind sram
  } else {
    set kind other
  }
  dict incr kinds $kind
}

# Write the worst pins
set result [format "%s corner %s mode %s worst %.1f ps at %s (%s), %d of %d pins over %.1f ps" \
  $design $corner $mode $worst $worst_pin $worst_cell $over [llength $results] $limit]
set stream [open $report w]
puts $stream "Clock tree slew: $result"
puts $stream "Pins by kind: $kinds"
puts $stream "\nTwenty worst pins\n"
foreach entry [lrange $results 0 19] {
  lassign $entry slew name cell
  puts $stream [format "%8.1f ps  %s (%s)" $slew $name $cell]
}
close $stream
progress "pins by kind: $kinds"
progress "wrote $report"

# Judge the slew
set verdict PASS
if { $over > 0 } {
  set verdict FAIL
}
set stream [open $summary w]
puts $stream "$verdict $result"
close $stream
if { $verdict ne "PASS" } {
  fail $result
}
puts "clock slew: PASS $result"
