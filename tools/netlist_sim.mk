# =============================================================================
# netlist_sim.mk - scan shift and four-state runs on the final netlists
# =============================================================================

# Four-state event simulation from X with timing off; one thread so that runs
# repeat exactly
NETSIM_SIMULATE := poppy sim --threads 1 --build-threads 2 -nospecify --timescale 1ns/1ps
NETSIM_LEVELS   := slice pair_switch engine
NETSIM_NAME     := netsim$(if $(filter-out base,$(VARIANT)),_$(VARIANT))
NETSIM_DIR      := $(BUILD_DIR)/$(NETSIM_NAME)
NETSIM_SEED     ?= 1
NETSIM_TB       := $(PROJECT_DIR)/tb/netlist

# VARIANT=eco runs the ECO layouts' netlists
netsim_netlist = $(BUILD_DIR)/$(1)/$(VARIANT)/final/$(1).v

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit's RVT models are read where they lie; cell_views.py names the LVT
# and SLVT cells over them
NETSIM_KIT := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
                asap7sc7p5t_OA_RVT_TT_201020.v)

NETSIM_MACROS_slice       := $(PROJECT_DIR)/tb/models/fakeram_256x64.sv
NETSIM_MACROS_pair_switch := $(PROJECT_DIR)/tb/models/fakeregfile_64x64.sv
NETSIM_MACROS_engine      := $(NETSIM_MACROS_slice) $(NETSIM_MACROS_pair_switch)

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# The top links the partitions' final netlists as its hard blocks
NETSIM_PARTS_slice       := slice
NETSIM_PARTS_pair_switch := pair_switch
NETSIM_PARTS_engine      := slice pair_switch engine

NETSIM_CLOCKS_slice       := clk,clk,clk,clk
NETSIM_CLOCKS_pair_switch := clk,clk
NETSIM_CLOCKS_engine      := clk,clk,clk,clk,clk,clk,clk,clk,hclk

NETSIM_BLOCKS_slice       :=
NETSIM_BLOCKS_pair_switch :=
NETSIM_BLOCKS_engine      := --block $(NETSIM_DIR)/engine/slice.v:$(NETSIM_CLOCKS_slice) \
                             --block $(NETSIM_DIR)/engine/pair_switch.v:$(NETSIM_CLOCKS_pair_switch)

# The reset synchronizers assert asynchronously, and the kit has no scan flop
# with an asynchronous reset, so their flops stay off the chains.
# test_mode bypasses them in scan.
NETSIM_UNSCANNED_engine := --unscanned 'u_reset_control.u_core_reset_sync.*' \
                           --unscanned 'u_reset_control.u_fabric_reset_sync.*' \
                           --unscanned 'u_ready_reset_sync.*'
NETSIM_FIRST_STAGE      := *.meta*

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# $(call netsim_prepare,LEVEL): copy the netlists, which a layout run may
# replace at any time, and name their cells
define netsim_prepare
@mkdir -p $(NETSIM_DIR)/$(1)
@for part in $(NETSIM_PARTS_$(1)); do \
  netlist=$(call netsim_netlist,$$part); \
  test -f $$netlist || { echo "$(1): FAIL, no netlist at $$netlist"; exit 1; }; \
  cp $$netlist $(NETSIM_DIR)/$(1)/$$part.v; \
done
@$(PYTHON) $(NETSIM_TB)/cell_views.py $(NETSIM_DIR)/$(1)/cells.v $(NETSIM_KIT) -- \
  $(addprefix $(NETSIM_DIR)/$(1)/,$(addsuffix .v,$(NETSIM_PARTS_$(1))))
endef

# $(call netsim_trace,LEVEL,NETLIST,HEADER,LOG)
define netsim_trace
$(PYTHON) $(PROJECT_DIR)/scripts/scan_chains.py $(2) --top $(1) --clocks $(NETSIM_CLOCKS_$(1)) \
  $(NETSIM_BLOCKS_$(1)) $(NETSIM_UNSCANNED_$(1)) --first-stage '$(NETSIM_FIRST_STAGE)' \
  --svh $(3) > $(4) 2>&1
endef

# $(call netsim_files,LEVEL,FOLDER,TESTBENCH)
netsim_files = $(PROJECT_DIR)/rtl/are_pkg.sv $(NETSIM_KIT) $(2)/cells.v $(NETSIM_MACROS_$(1)) \
               $(addprefix $(2)/,$(addsuffix .v,$(NETSIM_PARTS_$(1)))) \
               $(NETSIM_TB)/scan_shift_check.sv $(NETSIM_TB)/$(3).sv

# $(call netsim_show,LOG): the first three errors, the last one and the other lines
netsim_show = grep -v -i warning $(1) | awk '/^ERROR/ { last = $$0; if (++errors <= 3) print; next } \
                /^ +Time:/ { next } { print } END { if (errors > 3) print last }'

# $(call netsim_run,LEVEL,FOLDER,TESTBENCH,LOG,OPTIONS)
define netsim_run
cd $(2) && $(NETSIM_SIMULATE) --top $(3) -I$(2) -I$(NETSIM_TB) $(5) \
  $(call netsim_files,$(1),$(2),$(3)) > $(4) 2>&1
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: scan-shift four-state scan-shift-fault four-state-fault clock-gate-model \
        $(addprefix scan-shift-,$(NETSIM_LEVELS)) $(addprefix four-state-,$(NETSIM_LEVELS))

# Every level runs, and the target fails if any level failed
scan-shift four-state:
	@status=0; for level in $(NETSIM_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $@-$$level || status=1; \
	done; exit $$status

$(addprefix scan-shift-,$(NETSIM_LEVELS)): scan-shift-%:
	$(call netsim_prepare,$*)
	@start=$$(date +%s); \
	$(call netsim_trace,$*,$(NETSIM_DIR)/$*/$*.v,$(NETSIM_DIR)/$*/scan_chains.svh,$(NETSIM_DIR)/$*/scan_chains.log) \
	  || { grep -v ' is on no chain$$' $(NETSIM_DIR)/$*/scan_chains.log | tail -30; \
	       echo "$*: FAIL, scan chain trace (build/$(NETSIM_NAME)/$*/scan_chains.log)"; exit 1; }; \
	grep "^$*: " $(NETSIM_DIR)/$*/scan_chains.log; \
	$(call netsim_run,$*,$(NETSIM_DIR)/$*,$*_shift_tb,$(NETSIM_DIR)/$*/scan_shift.log,+seed=$(NETSIM_SEED)) \
	  && status=0 || status=$$?; \
	$(call netsim_show,$(NETSIM_DIR)/$*/scan_shift.log); \
	echo "$*: scan shift simulation $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s (build/$(NETSIM_NAME)/$*/scan_shift.log)"; \
	exit $$status

$(addprefix four-state-,$(NETSIM_LEVELS)): four-state-%:
	$(call netsim_prepare,$*)
	@start=$$(date +%s); \
	$(call netsim_run,$*,$(NETSIM_DIR)/$*,$*_four_state_tb,$(NETSIM_DIR)/$*/four_state.log,) \
	  && status=0 || status=$$?; \
	$(call netsim_show,$(NETSIM_DIR)/$*/four_state.log); \
	echo "$*: four-state simulation $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( $$(date +%s) - start )) s (build/$(NETSIM_NAME)/$*/four_state.log)"; \
	exit $$status

# -----------------------------------------------------------------------------
# Checks of the checks
# -----------------------------------------------------------------------------
# Both must fail on the pair switch netlist with the SI nets of two scan flops
# exchanged: the trace, and the shift simulation with the intact netlist's
# chain table. The target passes only when both fail.
NETSIM_FAULT_DIR := $(NETSIM_DIR)/fault

scan-shift-fault:
	$(call netsim_prepare,pair_switch)
	@mkdir -p $(NETSIM_FAULT_DIR)
	@cp $(NETSIM_DIR)/pair_switch/cells.v $(NETSIM_FAULT_DIR)/cells.v
	@$(call netsim_trace,pair_switch,$(NETSIM_DIR)/pair_switch/pair_switch.v,$(NETSIM_FAULT_DIR)/scan_chains.svh,$(NETSIM_FAULT_DIR)/intact_chains.log) \
	  || { echo "scan-shift-fault: FAIL, the intact netlist does not trace"; exit 1; }
	@$(PYTHON) $(NETSIM_TB)/break_chain.py $(NETSIM_DIR)/pair_switch/pair_switch.v \
	  $(NETSIM_FAULT_DIR)/pair_switch.v --swap 1000 3000
	@if $(call netsim_trace,pair_switch,$(NETSIM_FAULT_DIR)/pair_switch.v,$(NETSIM_FAULT_DIR)/broken_chains.svh,$(NETSIM_FAULT_DIR)/broken_chains.log); then \
	  echo "scan-shift-fault: FAIL, the trace passed a broken chain"; exit 1; fi; \
	grep -m 4 ERROR $(NETSIM_FAULT_DIR)/broken_chains.log; \
	if $(call netsim_run,pair_switch,$(NETSIM_FAULT_DIR),pair_switch_shift_tb,$(NETSIM_FAULT_DIR)/scan_shift.log,+seed=$(NETSIM_SEED)); then \
	  echo "scan-shift-fault: FAIL, the simulation passed a broken chain"; exit 1; fi; \
	$(call netsim_show,$(NETSIM_FAULT_DIR)/scan_shift.log); \
	echo "scan-shift-fault: PASS, the trace and the shift simulation both failed on the broken chain"

# Without a reset pulse the pair switch outputs stay unknown, which the
# four-state run must report
four-state-fault:
	$(call netsim_prepare,pair_switch)
	@if $(call netsim_run,pair_switch,$(NETSIM_DIR)/pair_switch,pair_switch_four_state_tb,$(NETSIM_DIR)/pair_switch/four_state_fault.log,+reset_cycles=0); then \
	  echo "four-state-fault: FAIL, the run passed without a reset"; exit 1; fi; \
	$(call netsim_show,$(NETSIM_DIR)/pair_switch/four_state_fault.log); \
	echo "four-state-fault: PASS, the run failed on unknown outputs without a reset"

# The project's clock gate model, used by the RTL testbenches, against the
# kit's ICGx1 and ICGx8DC under enables that change in both clock phases
clock-gate-model:
	@mkdir -p $(NETSIM_DIR)/clock_gate
	@cd $(NETSIM_DIR)/clock_gate && $(NETSIM_SIMULATE) --top icg_model_tb $(firstword $(NETSIM_KIT)) \
	  $(PROJECT_DIR)/tb/models/ICGx1_ASAP7_75t_L.sv $(NETSIM_TB)/icg_model_tb.sv > model.log 2>&1 \
	  && status=0 || status=$$?; \
	$(call netsim_show,$(NETSIM_DIR)/clock_gate/model.log); \
	exit $$status
