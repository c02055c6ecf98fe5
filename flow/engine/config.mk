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
# The ECO revision's top reads its partitions' ECO views and GDS
export PARTITION_VARIANT ?= base
SLICE_DIR  = $(BUILD_DIR)/slice/$(PARTITION_VARIANT)
SWITCH_DIR = $(BUILD_DIR)/pair_switch/$(PARTITION_VARIANT)
export ADDITIONAL_LEFS = $(SLICE_DIR)/views/slice.lef $(SWITCH_DIR)/views/pair_switch.lef
export ADDITIONAL_LIBS = $(SLICE_DIR)/views/slice_slow.lib $(SWITCH_DIR)/views/pair_switch_slow.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(SLICE_DIR)/final/slice.gds $(SWITCH_DIR)/final/pair_switch.gds

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 12 um west channel, two 205.2 um slices with a 12 um channel, another
# 12 um channel, the 43.47 um pair switch and a 20 um east strip across;
# a 10 um south strip, two 190.08 um slices with a 12 um channel and a
# 23 um north strip up. That is 510.12 by 425.1 um, 1.2 to 1. The east
# strip holds about 5,700 cells of port registers, and at 10 um the egress
# port's 2,600 spilled round the south end of the pair switch, where global
# routing overflowed.
export DIE_AREA  = 0 0 510.12 425.1
export CORE_AREA = 1.08 1.08 509.04 424.02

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
export FAST_MACRO_LIBS = $(SLICE_DIR)/views/slice_fast.lib $(SWITCH_DIR)/views/pair_switch_fast.lib

# Clock nets above the leaves on M6 and M7, which have about 40 % less
# resistance than M4 and M5, because the tree crosses the whole die
export MIN_CLK_ROUTING_LAYER = M6

# The builder's own choice of cells put BUFx2 and INVx2 stages on long wires
# and took the top's tree to 750 ps from the root; strong LVT buffers alone
# took it to 450 ps. The stock flow reads the arguments from this file
# alone, so the skew bound of every level is repeated here.
export CTS_ARGS = -max_skew 40 \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L


# The router's extraction reads the top's routed paths faster than sign-off's
# does: on the layout of this commit's parent a clock gate enable path read
# +2.6 ps here and -9.5 ps in sign-off, and the host_tvalid input hold path
# +3.4 ps against -4.2 ps at FF. Sign-off's own parasitics, read into the
# router's timer, gave -9.8 and -3.0 ps, so the gap lies in the extraction.
# The repair after detailed routing therefore keeps 15 ps of setup in hand.
# A hold margin of 10 ps left the host data inputs padded with four hold
# buffers and 26 ps of hold at FF in sign-off, and missing setup at SS by up
# to 6 ps; 6 ps lets the setup repair take a surplus hold buffer out.
export ROUTED_SETUP_MARGIN = 15
export ROUTED_HOLD_MARGIN  = 6

# The partitions are fed by a trunk and H-tree of the top's own
export LEVEL_CLOCK_TREE_TCL = $(PROJECT_DIR)/flow/engine/clock_tree.tcl

# Global routing reads the channel between the slice columns about 10 %
# over its capacity, which it counts with the platform's 25 % reduction of
# every layer, so its result goes on to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# A net whose global route crosses the pair switch gets a buffer in the strip
# above or below it (flow/engine/switch_crossings.tcl)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/engine/after_global_route.tcl

# The platform gives M8 and M9 no resistance, which stops the final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/engine/upper_layers_rc.tcl
include $(PROJECT_DIR)/flow/stages.mk
