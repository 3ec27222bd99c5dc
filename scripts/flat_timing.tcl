# Flat timing of pfe_top

proc fail { message } {
  puts "flat timing: FAIL $message"
  exit 1
}

proc progress { message } {
  puts "flat timing: $message"
  flush stdout
}

# Refuse OpenROAD
# Its hierarchical link drops the cluster side of every boundary net's
# parasitics, so only OpenSTA can time the netlists as read here.
if { [info commands ord::get_db] ne "" } {
  fail "run this script with sta, not openroad"
}

# Check the settings
foreach name {FLAT_CORNER FLAT_MODE TOP_NETLIST CLUSTER_NETLIST TOP_SPEF CLUSTER_SPEF FLAT_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if { $corner ni {slow fast} } {
  fail "FLAT_CORNER must be slow or fast, not $corner"
}
if { $mode ni {func shift} } {
  fail "FLAT_MODE must be func or shift, not $mode"
}
set sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints pfe_top.sdc]
foreach name {TOP_NETLIST CLUSTER_NETLIST TOP_SPEF CLUSTER_SPEF} {
  if { ![file isfile $::env($name)] } {
    fail "$name file $::env($name) is missing"
  }
}
if { ![file isfile $sdc] } {
  fail "constraints $sdc are missing"
}
progress "corner $corner, mode $mode"

# Clear this run's old results
set out $::env(FLAT_OUT)
file mkdir $out
set run ${corner}_${mode}
set report [file join $out $run.rpt]
set summary [file join $out $run.summary]
set annotation [file join $out ${run}_parasitics.txt]
file delete -force $report $summary $annotation

# Read the cells of the corner
# The SRAMs have a typical view only, which the constraints derate.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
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

# Link the top over the cluster's gate netlist
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
if { [catch {link_design -no_black_boxes pfe_top} linked] || $linked != 1 } {
  fail "pfe_top does not link"
}
if { [get_lib_cells -quiet */pfe_cluster] ne {} } {
  fail "a Liberty view of pfe_cluster was read"
}
progress "linked pfe_top with [llength [get_cells -hierarchical *]] instances"

# Check the four copies
set clusters {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
foreach cluster $clusters {
  set cell [get_cells -quiet $cluster]
  if { $cell eq {} } {
    fail "instance $cluster is missing"
  }
  if { [get_property $cell ref_name] ne "pfe_cluster" || ![get_property $cell is_hierarchical] } {
    fail "$cluster is not linked from the pfe_cluster netlist"
  }
  set leaves [llength [get_cells -quiet $cluster/*]]
  if { $leaves == 0 } {
    fail "$cluster is empty"
  }
  progress "$cluster holds $leaves cells"
}
set copies [llength [get_cells -quiet -filter "ref_name == pfe_cluster" *]]
if { $copies != [llength $clusters] } {
  fail "pfe_top holds $copies clusters, not [llength $clusters]"
}

# Read the parasitics
# The top comes first. A copy's boundary nets then join the top nets that
# already hold parasitics, which OpenSTA does only in this order.
read_spef $::env(TOP_SPEF)
foreach cluster $clusters {
  read_spef -path $cluster $::env(CLUSTER_SPEF)
}
progress "read the top SPEF and the cluster SPEF once for each of [llength $clusters] copies"

# Check the annotation
# A driver with nothing else on its net has no wire to annotate. These are
# the tree's dummy loads, unused outputs and unused ports, and they are
# counted by kind. Every other driver must be fully annotated.
proc dangling { name } {
  set driver [get_pins -quiet $name]
  if { $driver ne {} } {
    set net [$driver net]
  } elseif { [get_ports -quiet $name] ne {} } {
    set net [get_nets -quiet $name]
  } else {
    fail "annotation report names $name, which is neither a pin nor a port"
  }
  if { $net eq {} || $net eq "NULL" } {
    return 1
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_full_name $pin] ne $name } {
      return 0
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if { [get_full_name $port] ne $name } {
      return 0
    }
  }
  return 1
}

report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set lines [split [string trimright [read $stream]] "\n"]
close $stream
if { ![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated] } {
  fail "annotation report $annotation does not parse at line 1"
}
set kinds {}
set wired {}
foreach line [lrange $lines 1 $unannotated] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    fail "annotation report line does not parse: $line"
  }
  if { [dangling $name] } {
    regsub -all {[0-9]+} [regsub {^u_cluster[0-9]+/} $name {u_cluster*/}] {*} kind
    dict incr kinds $kind
  } else {
    lappend wired $name
  }
}
set line [lindex $lines [expr {$unannotated + 1}]]
if { ![regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial] } {
  fail "annotation report does not parse after the unannotated drivers: $line"
}
set partial_lines [lrange $lines [expr {$unannotated + 2}] end]
foreach line $partial_lines {
  if { ![regexp {^  ?\S+$} $line] } {
    fail "annotation report line does not parse: $line"
  }
}
dict for {kind count} $kinds {
  progress "no wire, left unannotated: $count x $kind"
}
if { [llength $wired] > 0 || $partial > 0 } {
  foreach name [lrange $wired 0 9] {
    puts "  unannotated: $name"
  }
  foreach line [lrange $partial_lines 0 9] {
    puts "  partial: $line"
  }
  fail "[llength $wired] wired drivers without parasitics and $partial partly annotated, listed in $annotation"
}
progress "every wired net is annotated"

# Read the constraints as sign-off does
# The flow exports PFE_TEST_PINS=free, which would release the test pins, so
# it is cleared first. Warnings are held as errors because a pattern that
# finds nothing drops its constraint silently.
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
progress "read $sdc in mode $mode with [llength [all_clocks]] clocks"

# Time both checks
# The paths between registers, SRAMs and the clusters' registers are judged
# here. The port paths are judged by sign-off's port budgets on the top,
# which count from the mean clock arrival at the top's own registers. Read
# flat, the clusters' registers outnumber the top's, so the SDC's reference
# register lies in a cluster and moves every port budget by the difference.
# Their worst slack is reported and not judged.
proc worst_slack { delay args } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set registers [all_registers]
set setup_wns [worst_slack max -from $registers -to $registers]
set hold_wns [worst_slack min -from $registers -to $registers]
set port_setup [expr {min([worst_slack max -from [all_inputs]], [worst_slack max -to [all_outputs]])}]
set port_hold [expr {min([worst_slack min -from [all_inputs]], [worst_slack min -to [all_outputs]])}]
set endpoints [sta::endpoint_count]
if { $endpoints == 0 || abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20 } {
  fail "no constrained paths between registers were timed"
}
if { abs($port_setup) > 1e20 || abs($port_hold) > 1e20 } {
  fail "no constrained port paths were timed"
}
set result [format "corner %s mode %s register paths setup WNS %.2f hold WNS %.2f ps, port paths setup %.2f hold %.2f ps (not judged), endpoints %d" \
  $corner $mode $setup_wns $hold_wns $port_setup $port_hold $endpoints]
progress $result

# Write the worst paths
# report_checks counts paths in each group, so the tenth worst slack over
# all groups bounds the list to the ten worst endpoints.
proc worst_paths { delay file args } {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 10 -sort_by_slack]
  set bound {}
  if { [llength $ends] > 10 } {
    set bound [list -slack_max [expr {[get_property [lindex $ends 9] slack] + 0.001}]]
  }
  report_checks -path_delay $delay {*}$args -group_path_count 10 -sort_by_slack {*}$bound \
    -format full_clock_expanded -fields {capacitance slew fanout input_pin net} \
    -digits 2 >> $file
}

set stream [open $report w]
puts $stream "Flat timing of pfe_top: $result"
puts $stream "Top netlist $::env(TOP_NETLIST), SPEF $::env(TOP_SPEF)"
puts $stream "Cluster netlist $::env(CLUSTER_NETLIST), SPEF $::env(CLUSTER_SPEF)"
puts $stream "\nTen worst setup paths between registers\n"
close $stream
worst_paths max $report -from $registers -to $registers
set stream [open $report a]
puts $stream "\nTen worst hold paths between registers\n"
close $stream
worst_paths min $report -from $registers -to $registers
set stream [open $report a]
puts $stream "\nTen worst hold paths from input ports, not judged\n"
close $stream
worst_paths min $report -from [all_inputs]
progress "wrote $report"

# Judge the slack
set verdict PASS
if { $setup_wns < 0 } {
  set verdict "FAIL setup"
}
if { $hold_wns < 0 } {
  set verdict [expr {$verdict eq "PASS" ? "FAIL hold" : "$verdict and hold"}]
}
set stream [open $summary w]
puts $stream "$verdict $result"
close $stream
if { $verdict ne "PASS" } {
  fail "negative slack, $result"
}
puts "flat timing: PASS $result"
