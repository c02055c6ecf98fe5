# =============================================================================
# config.mk - engine top
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = engine
export DESIGN_NICKNAME = engine
export PLATFORM        = asap7
export VERILOG_FILES   = $(BUILD_DIR)/engine/base/synth/engine.v
export SDC_FILE        = $(PROJECT_DIR)/constraints/engine_func.sdc

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(BUILD_DIR)/slice/base/views/slice.lef \
                         $(BUILD_DIR)/pair_switch/base/views/pair_switch.lef
export ADDITIONAL_LIBS = $(BUILD_DIR)/slice/base/views/slice_slow.lib \
                         $(BUILD_DIR)/pair_switch/base/views/pair_switch_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 12 um west channel, two 205.2 um slices with a 12 um channel, another
# 12 um channel, the 43.47 um pair switch and a 10 um east strip across;
# a 10 um south strip, two 190.08 um slices with a 12 um channel and a
# 15 um north strip up. That is 500.04 by 417.15 um, 1.2 to 1.
export DIE_AREA  = 0 0 500.04 417.15
export CORE_AREA = 1.08 1.08 498.96 416.07

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scripts/dont_use.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/engine/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/engine/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/engine/pdn.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY                    = 0.55
export POST_GLOBAL_PLACE_TCL            = $(PROJECT_DIR)/flow/engine/after_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

export SCAN_CHAIN_CLOCKS        = clk clk clk clk clk clk clk clk hclk
export SCAN_FIRST_STAGE_PATTERN = *.meta*
export SPARE_GROUPS             = 24

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------
# The partitions' routed views of each corner
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(BUILD_DIR)/slice/base/views/slice_fast.lib \
                         $(BUILD_DIR)/pair_switch/base/views/pair_switch_fast.lib

# The platform gives M8 and M9 no resistance, which stops the final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/engine/upper_layers_rc.tcl
include $(PROJECT_DIR)/flow/stages.mk
