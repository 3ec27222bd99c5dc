# Cluster pin placement

set block [ord::get_db_block]
set top_y [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Pin groups on the north edge, west to east, each from its first x in um
# The groups sit over the logic that they serve: the exchange and log-weight
# ports over the particle banks, the map, settings and clock over the map
# banks, and the beams over the beam setup. The positions are fixed here so
# that both revisions keep them.
set groups {
  5.0   {xrd_valid xrd_index xrd_rvalid xrd_data xwr_valid xwr_index xwr_data
         lw_valid lw_index lw_weight}
  58.0  {map_valid map_addr map_data cfg_valid cfg_addr cfg_data
         ctl_start ctl_command ctl_busy ctl_done clk rst_n}
  122.0 {beam_valid beam_index beam_data stat_select stat_data
         scan_en test_mode scan_in scan_out}
}

# Use every fourth M5 track
set track_offset 0.012
set track_pitch 0.048
set pitch [expr {4 * $track_pitch}]

# Sort the port bits by name and index
set bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> base index] } {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}

# Place each group at the fixed pitch
set placed 0
foreach {start ports} $groups {
  set track [expr {round(($start - $track_offset) / $track_pitch)}]
  set x [expr {$track_offset + $track * $track_pitch}]
  foreach port $ports {
    if { ![dict exists $bits $port] } {
      utl::error FLW 921 "pin placement: port $port is not in the design"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
      place_pin -pin_name [lindex $bit 1] -layer M5 -location [list $x $top_y] \
        -pin_size {0.024 0.192} -force_to_die_boundary
      set x [expr {$x + $pitch}]
      incr placed
    }
    dict unset bits $port
  }
  puts [format "pin placement: group from %.3f to %.3f um" $start [expr {$x - $pitch}]]
}

# Refuse a port that no group names
if { [dict size $bits] } {
  utl::error FLW 922 "pin placement: no group for [dict keys $bits]"
}
puts "pin placement: $placed pins on M5 along the north edge"
