# ----------------------------------------------------------------------------
# config.mk
# ORFS settings of the rfix block
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rfix
export DESIGN_NICKNAME = rfix
export PLATFORM        = ihp-sg13g2

export RFIX_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export RFIX_FLOW_DIR  = $(RFIX_ROOT)/flow
export RFIX_BUILD    ?= $(RFIX_ROOT)/build/flow

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# rfix (one lane) or rfix16 (two lanes), from one RTL and one flow
export RFIX_LEVEL ?= rfix
include $(RFIX_FLOW_DIR)/levels/$(RFIX_LEVEL).mk

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The file list of the level's design JSON, else every file in rtl/
RFIX_DESIGN ?= $(if $(filter rfix,$(RFIX_LEVEL)),design.json,designs/$(RFIX_LEVEL).json)
RFIX_FILES  ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(RFIX_ROOT)/$(RFIX_DESIGN)'))['files']))" 2>/dev/null)
ifeq ($(strip $(RFIX_FILES)),)
  RFIX_FILES = $(patsubst $(RFIX_ROOT)/%,%,$(sort $(wildcard $(RFIX_ROOT)/rtl/*.sv)))
endif
export VERILOG_FILES ?= $(addprefix $(RFIX_ROOT)/,$(RFIX_FILES))

export SDC_FILE               = $(RFIX_FLOW_DIR)/rfix_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis maps against the slow corner, which sets the clock
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1

export SYNTH_CANONICALIZE_TCL = $(RFIX_FLOW_DIR)/synth_keep.tcl
export POST_SYNTH_TCL         = $(RFIX_FLOW_DIR)/synth_names.tcl

# The reciprocal table is a 6,400-bit constant array that maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline and margin written by floorplan.py from the synthesized netlist
-include $(RFIX_BUILD)/floorplan/outline.mk

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(RFIX_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(RFIX_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(RFIX_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(RFIX_BUILD)/floorplan/rfix_floorplan.tcl
export TAPCELL_TCL         = $(RFIX_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(RFIX_FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         ?= 0.62

# Routed nets carried up to 30% more capacitance than placement and global
# routing estimated (run route-1), so repair leaves that much room
export CAP_MARGIN            = 20
export SLEW_MARGIN           = 20
export IO_CONSTRAINTS         = $(RFIX_BUILD)/floorplan/rfix_pins.tcl
export POST_IO_PLACEMENT_TCL  = $(RFIX_FLOW_DIR)/pins_frozen.tcl
export PRE_GLOBAL_PLACE_TCL   = $(RFIX_FLOW_DIR)/regfile_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(RFIX_FLOW_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(RFIX_FLOW_DIR)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL  = $(RFIX_FLOW_DIR)/detail_place_post.tcl
# Estimates carry the routed extraction's layer values and sign-off's corner
# scale of capacitance (run record of the correlation). Placement estimates
# still read 0.31 ns better than sign-off on route-7, so setup is repaired
# 0.3 ns beyond the period. Global routing reads worse than sign-off and
# repairs without a margin (global_route_pre.tcl).
export LAYER_PARASITICS_FILE  = $(RFIX_FLOW_DIR)/rc_corners.tcl
export SETUP_SLACK_MARGIN     = 0.3
export HOLD_SLACK_MARGIN      = 0.04
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# CTS_ARGS replaces the separate settings, so the fanout limit of 8 is
# repeated here. Clock gates are clustered by two, the smallest size the
# tree builder accepts, so that each pair gets its own delay buffers against
# the register tree (run record of the clock tree)
RFIX_CTS_DISTANCE ?= 100

# Leaf buffers drive at most eight flops within 100 um. sg13g2_buf_16, the
# tree builder's own choice for every level, is four times stronger than
# that needs, and each of its inputs loads the level above with 17 fF.
# Dummy loads only balance the tree, which the skew floor does instead.
export RFIX_CLOCK_LEAF_BUFFER ?= sg13g2_buf_4
RFIX_CTS_DUMMY_LOADS ?= 0

export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -sink_clustering_buffer $(RFIX_CLOCK_LEAF_BUFFER) \
  -distance_between_buffers $(RFIX_CTS_DISTANCE) \
  -macro_clustering_size 2 -macro_clustering_max_diameter 100 \
  $(if $(filter 0,$(RFIX_CTS_DUMMY_LOADS)),-dont_use_dummy_load)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(RFIX_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(RFIX_FLOW_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(RFIX_FLOW_DIR)/global_route_pre.tcl
export PRE_FINAL_REPORT_TCL = $(RFIX_FLOW_DIR)/final_report_pre.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
