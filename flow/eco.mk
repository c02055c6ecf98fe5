# =============================================================================
# eco.mk - late change on the routed base databases
# =============================================================================

eco_dir     = $(BUILD_DIR)/$(1)/eco
eco_results = $(BUILD_DIR)/$(1)/eco/orfs/results/asap7/$(1)/eco

# Synthesized netlist of the patched RTL copy, one per level
ECO_NETLIST_slice       ?= $(BUILD_DIR)/slice/eco/synth/slice.v
ECO_NETLIST_pair_switch ?= $(BUILD_DIR)/pair_switch/eco/synth/pair_switch.v
ECO_NETLIST_engine      ?= $(BUILD_DIR)/engine/eco/synth/engine.v

# The stock makefile runs each session, so that the level's settings and
# margins are those of its base flow. The top reads its partitions' ECO views.
orfs_eco = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
           PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
           WORK_HOME=$(BUILD_DIR)/$(1)/eco/orfs FLOW_VARIANT=eco PARTITION_VARIANT=eco \
           NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
           $(call flow_netlist,$(1),$(call eco_results,$(1)))

.PHONY: eco eco-slice eco-pair_switch eco-engine eco-views-slice eco-views-pair_switch \
        $(addprefix eco-report-,$(FLOW_LEVELS)) eco-cells eco-change

eco: flow eco-slice eco-pair_switch eco-views-slice eco-views-pair_switch eco-engine \
     eco-report-slice eco-report-pair_switch eco-report-engine eco-cells eco-change

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# $(call eco_session,LEVEL,BASE_INPUT): the scripted change writes
# 6_1_fill.odb, and the stock steps write the final views and the GDS
define eco_session
mkdir -p $(call eco_dir,$(1))/patch $(call eco_dir,$(1))/final
$(call orfs_eco,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/$(1).tcl RUN_LOG_NAME_STEM=6_0_eco \
  BASE_INPUT=$(2) BASE_SDC=$(call level_dir,$(1))/final/$(1).sdc \
  ECO_NETLIST=$(ECO_NETLIST_$(1)) ECO_WORK=$(call eco_dir,$(1))/patch
$(call orfs_eco,$(1)) do-6_report do-gds
for kind in v def odb $(if $(filter engine,$(1)),gds); do \
  cp $(call eco_results,$(1))/6_final.$$kind $(call eco_dir,$(1))/final/$(1).$$kind; \
done
cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_dir,$(1))/final/$(1).sdc
endef

eco-slice: final-slice $(ECO_NETLIST_slice)
	$(call eco_session,slice,$(call level_dir,slice)/final/slice.odb)
	cd $(call eco_dir,slice)/final && \
	  $(PYTHON) $(PROJECT_DIR)/flow/scripts/gds_cell_names.py $(call eco_results,slice)/6_final.gds slice.gds slice

# The top's odb holds the slice master of the base abstract, so its session
# starts from the routed DEF and reads the ECO abstracts
eco-engine: final-engine eco-views-slice eco-views-pair_switch $(ECO_NETLIST_engine)
	$(call eco_session,engine,$(call level_dir,engine)/final/engine.def)

# The change leaves the pair switch as it is
eco-pair_switch: final-pair_switch $(ECO_NETLIST_pair_switch)
	mkdir -p $(call eco_dir,pair_switch)/final
	for kind in v odb sdc gds; do \
	  cp $(call level_dir,pair_switch)/final/pair_switch.$$kind $(call eco_dir,pair_switch)/final/; \
	done
	cd $(call eco_dir,pair_switch)/final && \
	  ECO_ODB=pair_switch.odb ECO_DEF=pair_switch.def \
	  $(LAYOUT_RUN) $(PROJECT_DIR)/flow/eco/pair_switch.tcl > pair_switch_def.log 2>&1

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
eco-views-slice: eco-slice
	$(call write_views,slice,eco)

# The unchanged pair switch keeps its base views
eco-views-pair_switch: eco-pair_switch
	mkdir -p $(call eco_dir,pair_switch)/views
	for file in $(call level_dir,pair_switch)/views/pair_switch{*.lib,*.spef,.lef}; do \
	  cmp -s $$file $(call eco_dir,pair_switch)/views/$${file##*/} || cp $$file $(call eco_dir,pair_switch)/views/; \
	done

# -----------------------------------------------------------------------------
# Routed timing and cell counts
# -----------------------------------------------------------------------------
$(addprefix eco-report-,$(FLOW_LEVELS)): eco-report-%: eco-%
	for corner in slow fast; do \
	  cd $(call eco_dir,$*)/final && LEVEL=$* CORNER_NAME=$$corner PARTITION_VARIANT=eco \
	    FINAL_ODB=$(call eco_dir,$*)/final/$*.odb SDC_FILE=$(PROJECT_DIR)/constraints/$*_func.sdc \
	    $(TIMING_RUN) $(PROJECT_DIR)/flow/scripts/report_final.tcl > report_$$corner.log 2>&1 || exit 1; \
	done

# At most 300 cells of each level may be added or moved
eco-cells: $(addprefix eco-,$(FLOW_LEVELS))
	@status=0; for level in $(FLOW_LEVELS); do \
	  $(PYTHON) $(PROJECT_DIR)/scripts/eco_cells.py $(call level_dir,$$level)/final/$$level.def \
	    $(call eco_dir,$$level)/final/$$level.def --limit 300 || status=1; \
	done; exit $$status

# A path through the change that misses setup or hold fails unless
# signoff/pending lists it; the pair switch takes no change. It reads the
# sessions' files and runs no session, so make eco orders it last.
eco-change:
	@status=0; for level in slice engine; do \
	  $(PYTHON) $(PROJECT_DIR)/scripts/check_eco_change.py $$level \
	    $(call eco_dir,$$level)/patch/change_slack.txt || status=1; \
	done; exit $$status
