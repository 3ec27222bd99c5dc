# Cluster partition constraints

# Choose the mode
# The flow sets PFE_SDC_MODE to flow: the functional clock with the test
# controls left free, so that scan_en gets a buffer tree and the shift paths
# get hold repair. Sign-off names its own mode.
set mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PFE_SDC_MODE)] && $::env(PFE_SDC_MODE) ne ""} {
  set mode $::env(PFE_SDC_MODE)
}
if {$mode ni {func shift flow}} {
  error "pfe_cluster.sdc: unknown mode $mode"
}

# Define the core clock
if {$mode ne "shift"} {
  set period 1250
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Limit the transition at every pin of the tree, at every corner
set clock_path_transition 100
set_max_transition -clock_path $clock_path_transition [get_clocks clk]

# Propagate the clock once the tree is built
# The port budgets below count from the tree's mean arrival, which an ideal
# clock would put at zero, so the clock is propagated before they are set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much, since their views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Hold the test controls
if {$mode eq "func"} {
  # Functional mode has scan shift off and the reset bypass out
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode loads every scan flip-flop from SI and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Leave the test controls' setup to shift mode
# The flow mode keeps scan_en and test_mode free so that the shift paths get
# hold repair. They change only at the shift clock's pace, and their setup at
# the functional period (a 750 ps budget into every clock gate's SE) binds in
# neither sign-off mode.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Drive the inputs and load the outputs
# Timing views for the top are written with PFE_TIMING_VIEW set, because a
# driving cell on the clock port would be counted into every arc of the view.
set inputs [all_inputs -no_clocks]
if {!([info exists ::env(PFE_TIMING_VIEW)] && $::env(PFE_TIMING_VIEW))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budget the boundary from the mean clock arrival
# The top takes 60% of the period on each side, which leaves 40% here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary [expr {0.6 * $period}]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
