# =============================================================================
# flow.mk - synthesis, floorplan and placement of the three levels
# =============================================================================

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR    := $(PROJECT_DIR)/build
FLOW_THREADS ?= 8
FLOW_LEVELS  := slice pair_switch engine
export PROJECT_DIR BUILD_DIR
PYTHON       ?= python3

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/eco/eco.mk

rtl_files = $(addprefix $(PROJECT_DIR)/,$(shell cd $(PROJECT_DIR) && $(PYTHON) scripts/design_files.py $(1)))

level_dir   = $(BUILD_DIR)/$(1)/base
results_dir = $(BUILD_DIR)/$(1)/base/orfs/results/asap7/$(1)/base

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The engine sees its partitions through the slow views of their placed layouts
BLOCK_LIBS_slice       :=
BLOCK_LIBS_pair_switch :=
BLOCK_LIBS_engine      := $(BUILD_DIR)/slice/base/views/slice_slow.lib \
                          $(BUILD_DIR)/pair_switch/base/views/pair_switch_slow.lib

# The eco revision reads the patched copy, and its top sees the partitions
# through the views of their layout ECOs
BLOCK_LIBS_slice_eco       :=
BLOCK_LIBS_pair_switch_eco :=
BLOCK_LIBS_engine_eco      := $(BUILD_DIR)/slice/eco/views/slice_slow.lib \
                              $(BUILD_DIR)/pair_switch/eco/views/pair_switch_slow.lib

$(BLOCK_LIBS_engine_eco):
	@echo "$@ is written by the layout ECO of its partition"
	@false

VARIANT ?= base

define synth_rule
$(BUILD_DIR)/$(1)/base/synth/$(1).v: $(call rtl_files,$(1)) $(PROJECT_DIR)/constraints/$(1)_func.sdc \
                                     $(PROJECT_DIR)/tools/synth.tcl $(BLOCK_LIBS_$(1))
	mkdir -p $$(dir $$@)
	$$(call synthesize,$(1),$(PROJECT_DIR)/constraints/$(1)_func.sdc,$$(dir $$@),$(call rtl_files,$(1)),$(BLOCK_LIBS_$(1)))
	$(PYTHON) $(PROJECT_DIR)/flow/scripts/cell_counts.py $$@ > $$(dir $$@)cell_counts.txt

$(BUILD_DIR)/$(1)/eco/synth/$(1).v: $(call rtl_files,$(1)_eco) $(PROJECT_DIR)/constraints/$(1)_func.sdc \
                                    $(PROJECT_DIR)/tools/synth.tcl $(BLOCK_LIBS_$(1)_eco)
	mkdir -p $$(dir $$@)
	$$(call synthesize,$(1),$(PROJECT_DIR)/constraints/$(1)_func.sdc,$$(dir $$@),$(call rtl_files,$(1)_eco),$(BLOCK_LIBS_$(1)_eco))
	$(PYTHON) $(PROJECT_DIR)/flow/scripts/cell_counts.py $$@ > $$(dir $$@)cell_counts.txt

synth-$(1): $(BUILD_DIR)/$(1)/$(VARIANT)/synth/$(1).v
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call synth_rule,$(level))))

.PHONY: $(addprefix synth-,$(FLOW_LEVELS))

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
# The platform bars SDF* and ICG*: ICGx1 must stay usable for the RTL's clock
# gates, and DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFF*_R DFF*_SL

# The stock makefile makes some results as side effects of other steps, so it
# runs serially even when the levels run side by side
orfs = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
       PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
       WORK_HOME=$(BUILD_DIR)/$(1)/base/orfs FLOW_VARIANT=base \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       $(call flow_netlist,$(1),$(call results_dir,$(1)))

.PHONY: $(addprefix floorplan-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS))
# The stock makefile is told to take its netlist as it stands (-o), so a new
# netlist or SDC clears its stages here, and the layout starts again
$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: synth-%
	@test "$(VARIANT)" = base || { echo "the eco revision is laid out by an ECO on the base layout"; false; }
	mkdir -p $(call results_dir,$*)
	cd $(call results_dir,$*) && \
	if ! cmp -s $(BUILD_DIR)/$*/base/synth/$*.v 1_2_yosys.v || \
	   ! cmp -s $(PROJECT_DIR)/constraints/$*_func.sdc 1_2_yosys.sdc; then \
	  rm -f 1_synth.* 2_* 3_*; \
	  cp $(BUILD_DIR)/$*/base/synth/$*.v 1_2_yosys.v; \
	  cp $(PROJECT_DIR)/constraints/$*_func.sdc 1_2_yosys.sdc; \
	fi
	$(call orfs,$*) floorplan

# Placement ends with the stock timing repair on the legal placement
$(addprefix place-,$(FLOW_LEVELS)): place-%: floorplan-%
	$(call orfs,$*) place place_repair_timing
	mkdir -p $(call level_dir,$*)/place
	cd $(call level_dir,$*)/place && LEVEL=$* \
	  PLACED_ODB=$(call results_dir,$*)/3_6_place_repair_timing.odb \
	  SDC_FILE=$(PROJECT_DIR)/constraints/$*_func.sdc \
	  $(LAYOUT_RUN) $(PROJECT_DIR)/flow/scripts/report_place.tcl > report_place.log 2>&1

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
# One session per corner, so each view keeps its own clock-to-output times
VIEW_CORNERS := slow typical fast

.PHONY: views-slice views-pair_switch
views-slice views-pair_switch: views-%: final-%
	mkdir -p $(call level_dir,$*)/views
	test $(call level_dir,$*)/views/$*_fast.lib -nt $(call level_dir,$*)/final/$*.odb || \
	for corner in $(VIEW_CORNERS); do \
	  cd $(call level_dir,$*)/views && LEVEL=$* CORNER_NAME=$$corner \
	    FINAL_ODB=$(call level_dir,$*)/final/$*.odb SDC_FILE=$(PROJECT_DIR)/constraints/$*_func.sdc \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/scripts/write_views.tcl > views_$$corner.log 2>&1 || exit 1; \
	done

$(BUILD_DIR)/slice/base/views/slice_slow.lib: | views-slice
$(BUILD_DIR)/pair_switch/base/views/pair_switch_slow.lib: | views-pair_switch

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# Drawn by the open-source OpenROAD, which reads the placed DEF
.PHONY: $(addprefix picture-,$(FLOW_LEVELS))
$(addprefix picture-,$(FLOW_LEVELS)): picture-%:
	cd $(call level_dir,$*)/place && LEVEL=$* QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/picture.tcl > picture.log 2>&1

.PHONY: $(addprefix routed-picture-,$(FLOW_LEVELS))
$(addprefix routed-picture-,$(FLOW_LEVELS)): routed-picture-%:
	cd $(call level_dir,$*)/final && LEVEL=$* PICTURE_STAGE=routed QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/picture.tcl > picture.log 2>&1

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------
.PHONY: $(addprefix final-,$(FLOW_LEVELS))
$(addprefix final-,$(FLOW_LEVELS)): final-%: place-%
	$(call orfs,$*) finish
	mkdir -p $(call level_dir,$*)/final
	for kind in v def odb sdc $(if $(filter engine,$*),gds); do \
	  cmp -s $(call results_dir,$*)/6_final.$$kind $(call level_dir,$*)/final/$*.$$kind || \
	    cp $(call results_dir,$*)/6_final.$$kind $(call level_dir,$*)/final/$*.$$kind; \
	done
	$(if $(filter engine,$*),,$(call partition_gds,$*))

# A partition's generated via cells take its name, so that the top's GDS
# merge cannot give two partitions one definition
partition_gds = cd $(call level_dir,$(1))/final && \
  $(PYTHON) $(PROJECT_DIR)/flow/scripts/gds_cell_names.py $(call results_dir,$(1))/6_final.gds $(1).gds.new $(1) && \
  { cmp -s $(1).gds.new $(1).gds && rm $(1).gds.new || mv $(1).gds.new $(1).gds; }

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
# Extracted setup and hold at the slow and fast corner, one session each
.PHONY: $(addprefix report-,$(FLOW_LEVELS))
$(addprefix report-,$(FLOW_LEVELS)): report-%: final-%
	for corner in slow fast; do \
	  cd $(call level_dir,$*)/final && LEVEL=$* CORNER_NAME=$$corner \
	    FINAL_ODB=$(call level_dir,$*)/final/$*.odb SDC_FILE=$(PROJECT_DIR)/constraints/$*_func.sdc \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/scripts/report_final.tcl > report_$$corner.log 2>&1 || exit 1; \
	done
