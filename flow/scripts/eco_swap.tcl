# Vt swaps on the routed database

# One session times one corner. ECO_SWAP_STEP "find" lists the cells on the
# worst path of each endpoint under its margin at this corner, and "apply"
# swaps those cells whose other check keeps its guard at this corner, then
# writes the database. Hold takes an LVT cell to RVT, setup an RVT cell to
# LVT. The flavours share footprint and pins, so the route stands.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SWAP_IN) 5_route.sdc

# Read the extracted wires, then the constraints with the tree built
# The port budgets count from a register that the SDC picks by its clock
# arrival, so the SDC is read after the parasitics, as sign-off reads it.
set corner $::env(CORNERS)
read_spef -corner $corner $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
set_propagated_clock [all_clocks]

set check $::env(ECO_SWAP_CHECK)
set margin $::env(ECO_SWAP_MARGIN)
set guard $::env(ECO_SWAP_GUARD)
if {$check eq "hold"} {
  set from L
  set to R
  set delay min
  set other slack_max
} else {
  set from R
  set to L
  set delay max
  set other slack_min
}

# Find the swappable cells on each failing path
# The walk runs from the endpoint back to the launching register, which is a
# candidate too, and never enters the clock network.
proc swap_twin {master from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

if {$::env(ECO_SWAP_STEP) eq "find"} {
  set worst [sta::worst_slack -$delay]
  set paths {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin] {
    set names {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {[$pin is_top_level_port]} {
        break
      }
      set master [get_property $inst ref_name]
      set sequential [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|pfe_cluster)} $master]
      if {[$pin is_driver] && [swap_twin $master $from $to] ne ""} {
        lappend names [get_full_name $inst]
      }
      if {$sequential && [$pin is_driver]} {
        break
      }
    }
    lappend paths [list [get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}] \
      [lsort -unique $names]]
  }
  set channel [open $::env(ECO_SWAP_LIST) w]
  foreach path $paths {
    puts $channel $path
  }
  close $channel
  puts [format "eco swap: %s at %s, worst %.1f ps, %d endpoints under %.1f ps" $check $corner \
    $worst [llength $paths] $margin]
  exit
}

# Choose one cell a path, the one with the most slack left in the other check
# Every choice is made on the timing as read, before any swap. After a
# replace_cell the timer's incremental update gave the slow corner's worst
# setup as -453 ps in one query and +101.8 ps in the next, so slack read
# between swaps is not trusted. The final measure, in sessions of its own,
# judges the result.
set channel [open $::env(ECO_SWAP_LIST)]
set paths [split [string trim [read $channel]] \n]
close $channel
set chosen {}
foreach path $paths {
  lassign $path endpoint slack names
  set best ""
  set best_slack 0
  foreach name $names {
    if {[lsearch -exact $chosen $name] >= 0} {
      set best ""
      break
    }
    set room 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set pin_slack [get_property $pin $other]
      if {$pin_slack ne "" && $pin_slack < $room} {
        set room $pin_slack
      }
    }
    if {$room > $guard && ($best eq "" || $room > $best_slack)} {
      set best $name
      set best_slack $room
    }
  }
  if {$best ne ""} {
    lappend chosen $best
  }
}

# Swap the chosen cells and write the database
foreach name $chosen {
  set master [get_property [get_cells $name] ref_name]
  replace_cell $name [swap_twin $master $from $to]
}
puts [format "eco swap: %d cells from %s to %s, chosen at %s" [llength $chosen] $from $to $corner]
write_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_OUT)
set channel [open $::env(ECO_SWAP_RESULT) w]
puts $channel [llength $chosen]
close $channel
