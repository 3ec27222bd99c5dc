# Routed top on the final cluster LEF

# Write the routed top as DEF, then read it back on the final views
# The top is routed on views of the cluster's global route. Their LEF has the
# same size and pins as the final one, but the obstructions are drawn round
# every shape of the layout and can differ. odb keeps a master's
# obstructions once read, so the design goes through DEF.
set database $::env(REFRESH_ODB)
set def [file rootname $database]_views.def
if { ![info exists ::env(REFRESH_READ)] } {
  read_db $database
  write_def $def
  file copy -force $database [file rootname $database]_old_views.odb
  set ::env(REFRESH_READ) 1
  exec openroad -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr
  exit
}

# Read the technology, the cells and the final views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def

# Connect the supplies again
# DEF carries the wires but not the global connection rules, so every cell's
# supply pins come back unconnected.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Check the routed design came through whole
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
if { $unrouted } {
  utl::error FLW 964 "refresh cluster: $unrouted nets lost their wires through DEF"
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
    }
  }
}
if { $floating } {
  utl::error FLW 965 "refresh cluster: $floating supply pins on no net"
}
write_db $database
file delete $def
puts "refresh cluster: [file tail $database] written on $::env(CLUSTER_LEF)"
