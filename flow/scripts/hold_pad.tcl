# Hold padding at endpoints

# Put buffers in front of each endpoint that repair_timing left under the
# hold margin at the fast corner. repair_timing can stop on a few endpoints
# (RSZ-0064) where one buffer more at the load pin would do. Each round adds
# one buffer at every such endpoint, and an endpoint gets at most
# max_buffers. With a setup guard, an endpoint whose setup slack is under
# the guard is left as it is, since the buffer's delay would take it from
# setup. The prefix keeps the names of a later pass apart.
proc pad_hold_endpoints { margin buffer_cell max_buffers {setup_guard ""} {prefix ""} } {
  set added 0
  set padded [dict create]
  set guarded [dict create]
  for { set round 1 } { $round <= $max_buffers } { incr round } {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]
    set pins {}
    foreach path $paths {
      set pin [$path pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      lappend pins [get_full_name $pin]
    }
    set pins [lsort -unique $pins]
    if { ![llength $pins] } {
      break
    }
    puts "hold pad: round $round, [llength $pins] endpoints under $margin ps"
    foreach name $pins {
      set count [expr {[dict exists $padded $name] ? [dict get $padded $name] : 0}]
      if { $count >= $max_buffers || [dict exists $guarded $name] } {
        continue
      }
      if { $setup_guard ne "" && [get_property [get_pins $name] slack_max] < $setup_guard } {
        dict set guarded $name 1
        continue
      }
      # Name the buffer and its net, since insert_buffer crashes without
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
        -buffer_name hold_pad_${prefix}$added -net_name hold_pad_net_${prefix}$added
      dict set padded $name [expr {$count + 1}]
      incr added
    }
  }
  set left [sta::worst_slack -min -corner fast]
  puts [format "hold pad: %d buffers at %d endpoints, %d endpoints left for their setup slack, fast hold WNS %.1f" \
    $added [dict size $padded] [dict size $guarded] $left]
  return $added
}
