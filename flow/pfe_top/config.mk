# Top flow settings

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

TOP_FLOW = $(PROJECT_DIR)/flow/pfe_top

# Design
# pfe_cluster comes in as a hard macro from its Liberty and LEF, so its own
# file stays out and the views must exist before synthesis. The cluster's
# other modules are read but go unused. slang still resolves their SRAM
# wrapper, which is why fakeram7_64x28's Liberty is loaded below.
export DESIGN_NAME        = pfe_top
export DESIGN_NICKNAME    = pfe_top
export RTL_DIR           ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES      = $(RTL_DIR)/pfe_tables_pkg.sv \
                            $(filter-out %/pfe_tables_pkg.sv %/pfe_cluster.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
# The top is synthesised flat, so its registers keep the dotted names that
# the sign-off crossing list uses.
export SYNTH_HIERARCHICAL = 0
export SDC_FILE           = $(PROJECT_DIR)/constraints/pfe_top.sdc
export PFE_TEST_PINS      = free

# Cluster views
export CLUSTER_VIEWS ?= $(PROJECT_DIR)/build/flow/pfe_top/views
export CLUSTER_LEF    = $(CLUSTER_VIEWS)/pfe_cluster.lef

# Cluster layout for the GDS merge
export CLUSTER_GDS    ?= $(PROJECT_DIR)/build/flow/pfe_cluster/results/asap7/pfe_cluster/$(VARIANT)/6_final.gds
export ADDITIONAL_GDS  = $(CLUSTER_GDS)

# Macros
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(CLUSTER_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(CLUSTER_VIEWS)/pfe_cluster_slow.lib

# Outline
# The clusters stand in a row on the south edge of the die with equal
# channels, and the north band above them holds the top logic and both SRAMs.
# The die follows the cluster's LEF, so a new cluster outline resizes the
# top, and is rounded up to the grid that macros.tcl places on. The core
# keeps a margin from the east, west and north edges, where the pins are.
export CLUSTER_CHANNEL = 6.912
export TOP_EDGE        = 5.184
export NORTH_BAND      = 95.04
CLUSTER_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(CLUSTER_LEF) 2>/dev/null)
ifeq ($(strip $(CLUSTER_SIZE)),)
  $(warning pfe_top: no cluster LEF at $(CLUSTER_LEF); write the views first)
  CLUSTER_SIZE := 0 0
endif
TOP_DIE := $(shell echo $(CLUSTER_SIZE) | awk '{ \
  w = 2 * $(TOP_EDGE) + 4 * $$1 + 3 * $(CLUSTER_CHANNEL); \
  h = $$2 + $(NORTH_BAND); \
  printf "%.3f %.3f", 1.728 * int(w / 1.728 + 0.999), 2.16 * int(h / 2.16 + 0.999) }')
export DIE_AREA  = 0 0 $(TOP_DIE)
export CORE_AREA = $(TOP_EDGE) 0 \
  $(shell echo $(TOP_DIE) | awk '{printf "%.3f %.3f", $$1 - $(TOP_EDGE), $$2 - 2.16}')

# Floorplan
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pdn_trim.tcl

# Placement
# Timing-driven global placement stops with RSZ-2008 while it rebuffers an
# input port's net at the top, so the top places by wirelength and leaves
# timing to the repair that follows.
export PLACE_DENSITY        = 0.45
export GPL_TIMING_DRIVEN    = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export PFE_CLUSTER_OUTPUT_REACH  = 80
export PFE_CLUSTER_OUTPUT_BUFFER = BUFx6f_ASAP7_75t_R
export PFE_INPUT_BUFFER_REACH    = 40

# Scan chains
# The APB domain's 86 flip-flops get a chain of their own, so that no chain
# mixes clocks and no lockup latch is needed. The chains take the ungated
# registers first and then each clock gate's registers together: stitched
# by location alone, hops from gated registers to the register tree, which
# the tree builder clocks up to 150 ps later here, left 3,674 shift-path
# hold misses that repair could not clear (-50.6 ps).
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PFE_SCAN_CHAINS       = clk {0 1 2} pclk {3}
export PFE_SCAN_ORDER        = gates
# Routability-driven placement is off as well. The congestion that it
# estimates lies inside the clusters' outlines just below their pin edges,
# where no cell can move, so inflating cells never reached the target there
# and only cost time. Global routing clears that overflow by itself.
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# The tree uses BUFx12 in the flops' Vt. Timing is repaired in the hook after
# the tree, which first reads the constraints again so that the port budgets
# count from the built tree. SDC_FILE is unset by then, hence PFE_SDC_FILE.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PFE_SDC_FILE            = $(SDC_FILE)
export PFE_TOP_FLOW           = $(TOP_FLOW)

# Port registers within 30 ps of their mean arrival in the tree's estimate,
# half of the 62.5 ps that sign-off allows, so that routing and extraction
# can move them a little. A late register looks for a new leaf within 30 um.
export PFE_PORT_SKEW_WINDOW   = 30
export PFE_PORT_SKEW_REACH    = 30
export PFE_PORT_SKEW_ROUNDS   = 4
export PFE_PORT_SKEW_BUFFER   = BUFx12_ASAP7_75t_L
export PFE_PORT_SKEW_STAGE    = 22

# Hold the clock pins to the tree's own 80 ps target
# At 54 ps the repair climbed the pose stream's gated subtree, the port
# registers spread to 804 ps against a mean of 640 ps, and hold repair
# stopped at -86 ps. The sixth top's clock pins read at most 40.7 ps at TT.
export PFE_CLOCK_SINK_SLEW    = 80

# Lift each repair copy only once
# The macro tree is one level deep and its legs end in single long wires. A
# split whose far half is one such load moved the wire one level up in each
# round, until the range-noise top's root net read 194.4 ps. Once a copy
# stands, a net over the target gets a buffer halfway out to its far loads.
export PFE_CLOCK_LIFT_ONCE    = 1

# Port registers on the routed database
# The ECO reads the port registers' clock arrival on the extracted wires at
# SS and FF, and balances them again where one lies over 50 ps from the mean,
# 80% of sign-off's 62.5 ps. The tenth pass's base top was routed with one
# map register 77.7 ps early, from a tree balanced to 30 ps on estimated
# wires.
export ECO_PORT_SKEW_WINDOW = 50
export ECO_PORT_SKEW_TCL    = $(TOP_FLOW)/port_skew.tcl

# Hold from the clusters' outputs in the ECO
# The cluster's timing view keeps the latest delay of each arc, about 5%
# over the earliest (flat timing of the eleventh pass), so the ECO times the
# cluster instances 10% early in place of the SDC's 5%.
export ECO_BLOCK_EARLY_DERATE = pfe_cluster 0.90

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CLUSTER_VIEWS)/pfe_cluster_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CLUSTER_VIEWS)/pfe_cluster_fast.lib
# The ECO reads the clock pins at the typical corner, as sign-off does.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CLUSTER_VIEWS)/pfe_cluster_typical.lib
export HOLD_SLACK_MARGIN = 20
# The SDC's 8 ps of hold uncertainty and 20 ps for what detailed routing
# takes from the hold of input paths (grt_repair.tcl)
export PFE_PORT_HOLD_UNCERTAINTY = 28

# Routing
# The repair after global routing keeps a fifth of the slew and load limits
# in hand. Without it, 248 pins of the routed top were over the 320 ps slew
# limit at SS, led by a net of 88 loads across 69 um.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PFE_CLOCK_MIN_LAYER   = M5
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_repair.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
