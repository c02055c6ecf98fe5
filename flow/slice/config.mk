# =============================================================================
# config.mk - slice partition
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = slice
export DESIGN_NICKNAME = slice
export PLATFORM        = asap7
export VERILOG_FILES   = $(BUILD_DIR)/slice/base/synth/slice.v
export SDC_FILE        = $(PROJECT_DIR)/constraints/slice_func.sdc

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 23,744 um2 of cells and SRAMs after the scan swap (22,174 synthesized) at
# 62 % of the core, in the plan's proportion of 190 by 175
export DIE_AREA  = 0 0 205.2 190.08
export CORE_AREA = 1.08 1.08 204.12 189.0

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scripts/dont_use.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/slice/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/slice/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/partition_pdn.tcl
export CORE_STRAP_PITCH    = 2.7
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY                    = 0.68
export POST_GLOBAL_PLACE_TCL            = $(PROJECT_DIR)/flow/slice/after_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

export SCAN_CHAIN_CLOCKS        = clk clk clk clk
export SCAN_FIRST_STAGE_PATTERN = *.meta*
export SPARE_GROUPS             = 24

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------
# The SRAMs have one typical view, used at both corners
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)
include $(PROJECT_DIR)/flow/stages.mk
