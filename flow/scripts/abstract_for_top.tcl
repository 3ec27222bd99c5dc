# Cluster views for the top

set project [file normalize [file join [file dirname [info script]] .. ..]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

# Choose the database
# CLUSTER_ODB can name one. Otherwise the newest placed, clock tree or routed
# database of the cluster is taken.
if {[info exists ::env(CLUSTER_ODB)]} {
  set database $::env(CLUSTER_ODB)
} else {
  set candidates [glob -nocomplain -directory $project/build/flow/pfe_cluster/results/asap7/pfe_cluster \
    */3_place.odb */4_cts.odb */5_route.odb */6_final.odb]
  if {![llength $candidates]} {
    error "abstract_for_top.tcl: no placed cluster database under build/flow/pfe_cluster"
  }
  set database [lindex [lsort -command {apply {{a b} {
    expr {[file mtime $a] - [file mtime $b]}
  }}} $candidates] end]
}
set views $project/build/flow/pfe_top/views
if {[info exists ::env(CLUSTER_VIEWS)]} {
  set views $::env(CLUSTER_VIEWS)
}
file mkdir $views

# Start one session a corner
# With several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the top.
if {![info exists ::env(VIEW_CORNER)]} {
  foreach corner {slow typical fast} {
    puts "abstract_for_top.tcl: $corner view from $database"
    set ::env(VIEW_CORNER) $corner
    set ::env(CLUSTER_ODB) $database
    set ::env(CLUSTER_VIEWS) $views
    exec openroad -exit -no_init -threads 4 [file normalize [info script]] >@ stdout 2>@ stderr
  }
  exit
}
set corner $::env(VIEW_CORNER)

# Read the corner's Liberty
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${date}.lib*]
    read_liberty $path
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

# Load the cluster
read_db $database

# Read its constraints without input drivers
# write_timing_model would count the clock port's driver into every arc.
set ::env(PFE_TIMING_VIEW) 1
set ::SIGNOFF_MODE func
read_sdc $project/constraints/pfe_cluster.sdc

# Estimate the wires, or read them once routed
source $platform/setRC.tcl
set stage [string index [file tail $database] 0]
set parasitics [file rootname $database].spef
if {$stage >= 6 && [file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# Propagate the clock once the tree is built
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The model would carry the source latency into every arc
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -library_name pfe_cluster_$corner $views/pfe_cluster_$corner.lib
puts "abstract_for_top.tcl: wrote $views/pfe_cluster_$corner.lib"

if {$corner ne "slow"} {
  exit
}

# Write the LEF once
# Every layer that the cluster uses is blocked whole, since its wires are
# not all there before routing.
set lef $views/pfe_cluster.lef
write_abstract_lef -bloat_occupied_layers $lef

# Open the M6 band
# The cluster blocks its own router from the M6 tracks that it keeps for the
# top (the obstructions between its straps), so the top's M6 obstruction
# leaves exactly those tracks free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set free {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend free [list [$box yMin] [$box yMax]]
  }
}
set free [lsort -integer -index 0 $free]
set rects {}
set bottom [$die yMin]
foreach span $free {
  lassign $span span_bottom span_top
  if {$span_bottom > $bottom} {
    lappend rects [list $bottom $span_bottom]
  }
  set bottom [expr {max($bottom, $span_top)}]
}
lappend rects [list $bottom [$die yMax]]
set text [read [set channel [open $lef]]]
close $channel
set lines {}
foreach rect $rects {
  lassign $rect rect_bottom rect_top
  lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {[$die xMin] / double($dbu)}] [expr {$rect_bottom / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$rect_top / double($dbu)}]]
}
if {![regsub {(\n    LAYER M6 ;\n)[^\n]*RECT[^\n]*\n} $text "\\1[join $lines \n]\n" text]} {
  error "abstract_for_top.tcl: no M6 obstruction in $lef"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "abstract_for_top.tcl: wrote $lef with [llength $free] free M6 spans"
