# =============================================================================
# tools.mk - the team's synthesis and layout programs
# =============================================================================

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
export OPENROAD_EXE := $(shell command -v laypnr)
LAYOUT_RUN           = $(OPENROAD_EXE) -no_init -exit -threads $(FLOW_THREADS)

# The tree builder spends skew on data paths unless it is bounded, and the
# partitions may have 60 ps of skew in all
export CTS_ARGS = -max_skew 40

export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/after_detail_route.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call synthesize,LEVEL,SDC,OUT_DIR,RTL_FILES,BLOCK_LIBS)
synthesize = gatesyn $(PROJECT_DIR)/tools/synth.tcl $(1) $(2) $(3) $(FLOW_THREADS) \
             "$(4)" "$(5)" > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; false; }

# The stock flow takes the netlist as it stands. The -o words stop make from
# running the stock synthesis step again on the copied files.
# $(call flow_netlist,LEVEL,RESULTS_DIR)
flow_netlist = SYNTH_NETLIST_FILES=$(BUILD_DIR)/$(1)/base/synth/$(1).v \
               -o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc
