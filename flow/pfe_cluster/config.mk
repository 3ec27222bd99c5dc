# Cluster partition flow settings

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

# Design
export DESIGN_NAME     = pfe_cluster
export DESIGN_NICKNAME = pfe_cluster
export RTL_DIR        ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES   = $(addprefix $(RTL_DIR)/, \
                           pfe_sram_256x64.sv \
                           pfe_sram_64x28.sv \
                           pfe_noise.sv \
                           pfe_motion.sv \
                           pfe_particle_store.sv \
                           pfe_event_counter.sv \
                           pfe_cluster_ctrl.sv \
                           pfe_beam_setup.sv \
                           pfe_map_store.sv \
                           pfe_tile_walker.sv \
                           pfe_marcher.sv \
                           pfe_scorer.sv \
                           pfe_weight_collector.sv \
                           pfe_cluster.sv)
export SDC_FILE        = $(PROJECT_DIR)/constraints/pfe_cluster.sdc

# Synthesize flat
# Kept unit boundaries cost 16% more cells (32,965 against 28,442) and 11%
# more cell area, and left 6 ps less slack at placement.
export SYNTH_HIERARCHICAL = 0

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Floorplan
# The outline serves both revisions unchanged. It is sized so that the base
# places near 50% of the row area and the final revision, 8% larger, at 54%:
# 4,420 um2 of placed cells need 8,840 um2 of rows, and the macro strip,
# bank B and their keep-outs take 6,230 um2 more of a 1.3 : 1 core.
export DIE_AREA            = 0 0 142.236 109.89
export CORE_AREA           = 1.08 1.08 141.156 108.81
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/pfe_cluster/floorplan.tcl
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/pfe_cluster/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pfe_cluster/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pfe_cluster/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/pfe_cluster/band.tcl
# Each pin channel carries the pins of two facing macros, about 280 nets,
# which leave it on M3 and M5 only. At 6 um the router ran short of tracks
# and climbed onto the macros beside their pins (14 markers). With the beam
# buffer moved onto the direction table, 7.5 um channels still leave 17 um
# of rows at the strip's east end, which keeps the base near 50% of the rows.
export MACRO_CHANNEL       = 7.5

# A third of the 1,717 M6 tracks over the die must stay free for the top.
# One track in seven lies under a supply strap, so the band is 43.5 um tall.
export M6_BAND_HEIGHT      = 43.5

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PFE_SCAN_CHAINS       = clk {0 1 2 3}
# The chains take the ungated flip-flops first and then each clock gate's
# flip-flops together. Against the order by location alone this gave 2,042
# hold buffers at the clock tree instead of 5,659, 33,068 cells instead of
# 36,750, and 44.0 ps setup slack at global route instead of 33.7 ps.
export PFE_SCAN_ORDER        = gates
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/supply_connect.tcl

# Timing corners
# Hold is repaired at the fast corner and setup at the slow one. The SRAMs
# have one typical view, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The ECO reads the clock pins at the typical corner, as sign-off does.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the SRAM clock pins are on the
# tree and the constraints are read with it built. The stock flow unsets
# SDC_FILE by then, so the path goes under a name of its own.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pfe_cluster/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/pfe_cluster/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PFE_SDC_FILE           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# Hold the clock pins to 48 ps at SS, 80% of sign-off's 60 ps bar at TT
# A leaf's slew is mostly its wire's and reads about the same at both
# corners. One register 90 um from the rest of its leaf read 64 ps at TT.
export PFE_CLOCK_SINK_SLEW    = 48

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pfe_cluster/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/supply_connect.tcl

# Keep a fifth of the slew and load limits in hand in the repairs
# Without it, an INVx1 drove five loads 79 um away at 0.335 ns at SS on the
# routed cluster, against the 0.32 ns limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
