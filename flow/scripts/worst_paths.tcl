# Worst setup paths by endpoint

# Load the placed design
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]

# Name the unit that holds a pin
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [regexp {^([^/.]+)[/.]} $name -> top] } {
    return $top
  }
  return pfe_cluster
}

report_worst_slack -max
report_tns

puts [format "%8s %6s  %-60s %-60s" slack levels startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]

  # Count the gate outputs, less the launching register's own
  set levels 0
  foreach point [get_property $path points] {
    if { [get_property [get_property $point pin] direction] eq "output" } {
      incr levels
    }
  }
  if { [get_ports -quiet [get_full_name $start]] eq "" } {
    incr levels -1
  }
  puts [format "%8.1f %6d  %-60s %-60s" [get_property $path slack] $levels \
    "[get_full_name $start] ([unit_of $start])" "[get_full_name $end] ([unit_of $end])"]
}
