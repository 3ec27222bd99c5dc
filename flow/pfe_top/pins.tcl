# Top pin placement

# Pin groups: edge, anchor, offset and pitch in um, then the ports in order
# along the edge. Each group is centred on its anchor plus the offset. North
# pins run west to east on M5, anchored at a fraction of the die width, so
# 1/8, 3/8, 5/8 and 7/8 sit over the four clusters. West and east pins run
# south to north on M4, anchored at a fraction of the north band's height.
set pin_groups {
  {north 0.125 -6.0 1.152 {
    pclk presetn s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr* s_apb_pwdata*
    s_apb_prdata* s_apb_pready s_apb_pslverr}}
  {north 0.125 48.0 1.152 {scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
  {north 0.375 -14.0 0.864 {
    m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready}}
  {north 0.375 52.0 1.152 {scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11]}}
  {north 0.5 0.0 1.152 {
    scan_en test_mode scan_in[0] scan_in[1] rst_n clk irq scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
  {north 0.625 -8.0 1.152 {
    m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_arready}}
  {north 0.625 48.0 1.152 {scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15]}}
  {north 0.875 0.0 1.152 {scan_in[16] scan_in[17] scan_in[18] scan_in[19]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19]}}
  {west 0.5 0.0 0.864 {s_axis_beam_tdata* s_axis_beam_tvalid s_axis_beam_tlast s_axis_beam_tready}}
  {east 0.5 0.0 0.864 {m_axis_pose_tdata* m_axis_pose_tvalid m_axis_pose_tlast m_axis_pose_tready}}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the north band from the cluster's LEF
set cluster_master [[ord::get_db] findMaster pfe_cluster]
if {$cluster_master eq "NULL"} {
  error "pins.tcl: no LEF for pfe_cluster is loaded"
}
set band_bottom [expr {[$cluster_master getHeight] / double($dbu)}]

# Expand each group into port names
set placed {}
foreach group $pin_groups {
  lassign $group edge anchor offset pitch patterns
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first * $pattern] < 0 ? $name eq $pattern : [string match $pattern $name]} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }

  # Spread the group evenly around its centre
  set span [expr {($pitch * ([llength $names] - 1))}]
  if {$edge eq "north"} {
    set first [expr {$anchor * $die_width + $offset - $span / 2.0}]
  } else {
    set first [expr {$band_bottom + $anchor * ($die_height - $band_bottom) + $offset - $span / 2.0}]
  }
  set index 0
  foreach name $names {
    set position [expr {$first + $index * $pitch}]
    switch $edge {
      north {
        set layer M5
        set location [list $position $die_height]
        set size {0.024 0.48}
      }
      west {
        set layer M4
        set location [list 0 $position]
        set size {0.48 0.024}
      }
      east {
        set layer M4
        set location [list $die_width $position]
        set size {0.48 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    lappend placed $name
    incr index
  }
  puts "pins.tcl: $edge group of [llength $names] pins from [format %.3f $first] um"
}

# Check that every port has its place
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "pins.tcl: ports without a place: $missing"
}
puts "pins.tcl: [llength $placed] pins placed"
