# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Use the parallel-prefix adder map unless the operations are chosen
set synth_args [env_var_or_empty SYNTH_ARGS]
if { [env_var_exists_and_non_empty SYNTH_OPERATIONS_ARGS] } {
  lappend synth_args {*}$::env(SYNTH_OPERATIONS_ARGS)
} else {
  lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
}

# Run the coarse passes, keeping the large units as modules
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -top $::env(DESIGN_NAME) -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine {*}$synth_args
} else {
  synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
}

# Fold synchronous resets into the enables
# A gate that opened on the enable alone would keep its registers from a
# synchronous reset, so the reset becomes part of each register's enable here,
# while the enables are still words.
dffunmap -srst-only
opt_dff -nosdff
opt_clean

# Map to single-bit cells
synth -top $::env(DESIGN_NAME) -run fine:check {*}$synth_args

# Gate the clock of every enabled register group
set gate_cell $::env(CLOCK_GATE_MODULE)
clockgate -pos $gate_cell enable:clk:gated_clk -tie_lo scan_en \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt_clean
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

# Bring in the gate wrapper and dissolve it
read_verilog -defer -sv $::env(CLOCK_GATE_VERILOG)
hierarchy -check -top $::env(DESIGN_NAME)
flatten
opt_clean

# Drop what the netlist can't carry
chformal -remove
delete t:\$print

# Name the flip-flops after their registers
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map latches and flip-flops
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map the logic
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
