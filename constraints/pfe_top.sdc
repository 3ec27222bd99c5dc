# Tarboro-PFE top constraints

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "pfe_top.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Limit the transition at every pin of the trees, at every corner
set clock_path_transition 100
set_max_transition -clock_path $clock_path_transition [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test pins
# Sign-off holds them in both modes. The flow sets PFE_TEST_PINS to free, so
# that placement and the tree also repair hold on the shift paths.
set test_pins_free [expr {[info exists ::env(PFE_TEST_PINS)] && $::env(PFE_TEST_PINS) eq "free"}]
if {!$test_pins_free} {
  if {$mode eq "shift"} {
    # Shift: scan enabled, reset synchronizers bypassed by test_mode
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  } else {
    # Functional: scan muxes and the reset bypass are off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

proc ports_of {pattern direction} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

proc filter_ports {ports direction} {
  set kept {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend kept $port
    }
  }
  return $kept
}

# AXI4 read master
set_input_delay {*}$core_clock -max 625 [ports_of m_axi_* input]
set_input_delay {*}$core_clock -min 0 [ports_of m_axi_* input]
set_output_delay {*}$core_clock -max 560 [ports_of m_axi_* output]
set_output_delay {*}$core_clock -min 0 [ports_of m_axi_* output]

# Beam stream
set_input_delay {*}$core_clock -max 500 [ports_of s_axis_beam_* input]
set_input_delay {*}$core_clock -min 0 [ports_of s_axis_beam_* input]
set_output_delay {*}$core_clock -max 500 [ports_of s_axis_beam_* output]
set_output_delay {*}$core_clock -min 0 [ports_of s_axis_beam_* output]

# Pose stream
set_input_delay {*}$core_clock -max 500 [ports_of m_axis_pose_* input]
set_input_delay {*}$core_clock -min 0 [ports_of m_axis_pose_* input]
set_output_delay {*}$core_clock -max 500 [ports_of m_axis_pose_* output]
set_output_delay {*}$core_clock -min 0 [ports_of m_axis_pose_* output]

# Interrupt
set_output_delay {*}$core_clock -max 500 [get_ports irq]
set_output_delay {*}$core_clock -min 0 [get_ports irq]

# Scan
# The test pins are quasi-static and the chains shift at 100 MHz, so a fifth
# of the core period is left outside on each side. Chain 3 shifts the APB
# domain's registers, so its ports count from pclk.
set scan_budget [expr {0.2 * $clk_period}]
set apb_chain [get_ports {scan_in[3] scan_out[3]}]
set core_chain {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_full_name $port] ni {scan_in[3] scan_out[3]}} {
    lappend core_chain $port
  }
}
foreach {clock ports} [list $core_clock $core_chain $apb_clock $apb_chain] {
  set inputs [filter_ports $ports input]
  set outputs [filter_ports $ports output]
  set_input_delay {*}$clock -max $scan_budget $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max $scan_budget $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# Leave the test controls untimed in the flow
# They are free in the flow only so that the shift and functional paths are
# repaired in one session. Both sign-off modes hold them constant, so no path
# from them is timed there. Left timed, their hold into the SE pins stopped
# the global route's repair at -69 ps after 23 minutes.
if {$test_pins_free} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -max $scan_budget $test_controls
  set_input_delay {*}$core_clock -min 0 $test_controls
  set_false_path -from $test_controls
}

# APB3 slave
set_input_delay {*}$apb_clock -max 4000 [ports_of s_apb_* input]
set_input_delay {*}$apb_clock -min 0 [ports_of s_apb_* input]
set_output_delay {*}$apb_clock -max 4000 [ports_of s_apb_* output]
set_output_delay {*}$apb_clock -min 0 [ports_of s_apb_* output]

# APB handshake, pclk to clk
# The request, address and write data cross into pfe_sync stages and
# registers that the synchronized request enables. One clk period bounds the
# skew between the held word and the request, and hold is not checked
# because the clocks have no fixed phase.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# APB handshake, clk to pclk
# The acknowledge and the core reset state enter pfe_sync. The read data
# and error are written with the acknowledge and held, through a core reset
# too, until the next access, so one pclk period bounds them.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# rst_n and presetn are asynchronous and enter pfe_sync clears, or the reset
# tree through the test bypass. One period of the clock they reset bounds
# them, and removal is not checked because they have no clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
