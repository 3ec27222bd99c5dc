# Flow settings shared by the cluster and the top

# Platform and corner
export PLATFORM     = asap7
export CORNER       = WC
export ASAP7_USE_VT ?= LVT RVT

# Time every stage in the flow mode of the constraints
export PFE_SDC_MODE = flow

# Cells kept out of every stage
# The platform sets its own list, so Makefile.flow passes this one on make's
# command line. DFFHQx4 has no scan twin, SDF* come in only by the scan swap,
# and ICGx1 stays free for the clock gates.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* \
                ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL     ?= 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 1000
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1250
export CLOCK_GATE_MODULE       = pfe_clock_gate
export CLOCK_GATE_VERILOG      = $(PROJECT_DIR)/rtl/pfe_clock_gate.sv
export CLOCK_GATE_MIN_FLOPS    = 4

# Floorplan
export TAPCELL_TCL       = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_ROW_MIN_WIDTH = 14
export SCAN_SWAP_TCL     = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE      = *_sync*stage*

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Every tree net's loads within 80% of the SDC's clock-path transition at SS
# (clock_repair.tcl). Leaf nets are estimated on M2 and M3, where the router
# lays them, and nets that drive buffers at the resistance and capacitance
# per um measured on such a net of the routed top, vias included. The tree
# builder estimates its wires with the same figures.
export PFE_CLOCK_SLEW_MARGIN   = 20
export PFE_CLOCK_REPAIR_BUFFER = BUFx24
export PFE_CLOCK_REPAIR_ROUNDS = 8
export PFE_CLOCK_LEAF_RC       = M2 M3
export PFE_CLOCK_BRANCH_RC     = 0.0313 0.137

# Timing ECO on the routed database
# The ECO runs as the hook after the fill stage, on wires extracted in a
# session of its own and read at each corner, and writes the fill stage's
# database. The fill cells' list is
# passed under a name of its own, since the stage clears the route's.
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/scripts/eco.tcl
export PFE_FLOW_SCRIPTS      = $(PROJECT_DIR)/flow/scripts
export PFE_FILL_CELLS        = $(FILL_CELLS)
# The margins are zero because the ECO times the extracted wires at each
# corner as sign-off does, and any repair sends the whole block through the
# detailed router again (its first pass alone took 25 minutes at the
# cluster). The router's last markers are routed again only with
# ECO_REROUTE_MARKERS = 1. The cluster's route had already failed on them
# for twenty iterations, so a second pass of the same router does not clear
# them by itself.
export ECO_HOLD_MARGIN       = 0
export ECO_SETUP_MARGIN      = 0
export ECO_REROUTE_MARKERS  ?= 0

# Aim hold repair above the margin
# Once a hold miss starts a repair, it is repaired to 13 ps, because each
# routed repair of the thirteenth pass's base top lost 7 to 13 ps of the
# hold that it had found when its new buffers were routed and extracted.
# The padding that follows skips an endpoint with under 50 ps of setup
# slack, since a BUFx2_ASAP7_75t_R adds 24 to 45 ps at SS for loads up to
# 5.8 fF and input transitions up to 40 ps.
export ECO_HOLD_TARGET      = 13
export ECO_PAD_SETUP_GUARD  = 50

# Clock pins on the routed database
# The tree is built on estimated wires, and leaf nets that the router takes
# round crowded bins come out slower: the tenth pass's range-noise top read
# 114.9 ps at TT on a leaf of 14 loads 25 um from its buffer, routed over
# 117 um. The ECO splits each leaf whose register or gate clock pins read
# over 58 ps at TT against sign-off's 60 ps, and each tree net whose buffer
# inputs read over 98 ps at SS against the SDC's 100 ps clock-path limit.
# The targets keep 2 ps for the wires that a later pass moves. In three
# runs with targets of 54 and 95 ps each pass that split cost 20 to 30 ps
# of hold at FF, and some of its splits mended pins that sign-off passes.
# A pass that splits repairs no timing, and the last pass splits nothing,
# so that setup and hold are repaired on extracted wires only. Four passes
# leave room for a split of the net above a split copy, as in the fifteenth
# pass's base top, whose copy hung 105 um from its input net's driver and
# read 150.6 ps. The tree target leaves alone the cluster's SRAM clock
# buffers, whose inputs read up to 91.0 ps in the tenth pass, at the far
# end of the branch nets that they share with the register leaves.
export ECO_CLOCK_PIN_SLEW   = 58
export ECO_CLOCK_TREE_SLEW  = 98
export ECO_PASSES           = 4

# Resume a stopped ECO at a pass
# ECO_RESUME_PASS=3 on make's command line starts again at pass 3 on the
# result of pass 2 that the stopped run saved (5_4_eco_pass2.odb).
export ECO_RESUME_PASS     ?=

# Name the repeater that a split puts behind a net under a name of its own,
# since the fill stage clears the tree's buffer list.
export ECO_CLOCK_BUFFER     = BUFx12_ASAP7_75t_L

# Keep a split's copy within 110 um of the driver of its input net
# At the branch nets' 31.3 ohm and 0.137 fF per um, 110 um of wire into a
# BUFx24 input (2.27 fF at SS) has an Elmore delay of 34 ps, about 74 ps of
# transition by itself, which leaves the input of the copy under the 98 ps
# target with a sharp driver.
export ECO_CLOCK_COPY_REACH = 110

# Detailed routing
# The cluster's route came down to five markers at SRAM pin edges by its
# 29th iteration and held them through the 51st. The cap ends the stage
# there, and the ECO stage routes those markers' nets again.
export DETAILED_ROUTE_END_ITERATION = 32
