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

# Routed timing reports run in the open-source OpenROAD, with the extractor
# and timer that sign-off uses (flow/scripts/report_final.tcl)
TIMING_RUN = openroad -no_init -exit -threads $(FLOW_THREADS)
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

$(BUILD_DIR)/slice/eco/views/slice_slow.lib: | eco-views-slice
$(BUILD_DIR)/pair_switch/eco/views/pair_switch_slow.lib: | eco-views-pair_switch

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
# The stock makefile is told to take its netlist as it stands (-o), and it
# follows file dates, not settings or hook scripts. A new netlist or SDC, or
# a change to the level's settings and scripts, clears every stage here, and
# the layout starts again.
REPORT_SCRIPTS := report_final report_place flat_timing write_spef write_views write_abstract picture
layout_inputs = $(sort $(wildcard $(PROJECT_DIR)/flow/$(1)/*) $(PROJECT_DIR)/flow/stages.mk \
                  $(filter-out $(REPORT_SCRIPTS:%=$(PROJECT_DIR)/flow/scripts/%.tcl), \
                    $(wildcard $(PROJECT_DIR)/flow/scripts/*.tcl)) \
                  $(wildcard $(PROJECT_DIR)/tools/hooks/*) $(PROJECT_DIR)/tools/tools.mk)

$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: synth-%
	@test "$(VARIANT)" = base || { echo "the eco revision is laid out by an ECO on the base layout"; false; }
	mkdir -p $(call results_dir,$*)
	cd $(call results_dir,$*) && \
	{ cat $(call layout_inputs,$*); echo "$(FLOW_DONT_USE) $(FLOW_THREADS)"; } | sha1sum > settings.sha1.new && \
	if ! cmp -s $(BUILD_DIR)/$*/base/synth/$*.v 1_2_yosys.v || \
	   ! cmp -s $(PROJECT_DIR)/constraints/$*_func.sdc 1_2_yosys.sdc || \
	   ! cmp -s settings.sha1.new settings.sha1; then \
	  rm -f 1_synth.* 2_* 3_* 4_* 5_* 6_*; \
	  cp $(BUILD_DIR)/$*/base/synth/$*.v 1_2_yosys.v; \
	  cp $(PROJECT_DIR)/constraints/$*_func.sdc 1_2_yosys.sdc; \
	fi && \
	mv settings.sha1.new settings.sha1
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
# Level views
# -----------------------------------------------------------------------------
# One session per corner, so each view keeps its own clock-to-output times
VIEW_CORNERS := slow typical fast

# $(call view_inputs,LEVEL,REVISION): the top's views rest on its partitions'
view_inputs = $(BUILD_DIR)/$(1)/$(2)/final/$(1).odb $(BUILD_DIR)/$(1)/$(2)/final/$(1).def \
              $(PROJECT_DIR)/constraints/$(1)_func.sdc \
              $(PROJECT_DIR)/flow/scripts/write_views.tcl $(PROJECT_DIR)/flow/scripts/write_abstract.tcl \
              $(PROJECT_DIR)/flow/scripts/libraries.tcl \
              $(if $(filter engine,$(1)),$(foreach block,slice pair_switch, \
                $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(block)/$(2)/views/$(block)_$(corner).lib)))

# $(call write_views,LEVEL,REVISION): the sessions run again when the content
# of an input changes. A new view replaces the old one only if it differs, so
# that an unchanged Liberty keeps its date and the top is not synthesized
# again on its account.
define write_views
mkdir -p $(BUILD_DIR)/$(1)/$(2)/views
cd $(BUILD_DIR)/$(1)/$(2)/views && \
{ sha1sum $(call view_inputs,$(1),$(2)) | cut -c1-40 && echo "$(VIEW_CORNERS)"; } > inputs.sha1.new && \
if cmp -s inputs.sha1.new inputs.sha1; then rm inputs.sha1.new; else \
  rm -rf inputs.sha1 new && mkdir new && \
  for corner in $(VIEW_CORNERS); do \
    ( cd new && LEVEL=$(1) CORNER_NAME=$$corner PARTITION_VARIANT=$(2) \
      FINAL_ODB=$(BUILD_DIR)/$(1)/$(2)/final/$(1).odb SDC_FILE=$(PROJECT_DIR)/constraints/$(1)_func.sdc \
      $(TIMING_RUN) $(PROJECT_DIR)/flow/scripts/write_views.tcl ) > views_$$corner.log 2>&1 || exit 1; \
  done && \
  ( cd new && LEVEL=$(1) PARTITION_VARIANT=$(2) FINAL_ODB=$(BUILD_DIR)/$(1)/$(2)/final/$(1).odb \
    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/scripts/write_abstract.tcl ) > abstract.log 2>&1 && \
  for file in new/*; do cmp -s $$file $${file#new/} || mv $$file .; done && \
  rm -rf new && mv inputs.sha1.new inputs.sha1; \
fi
endef

.PHONY: views-slice views-pair_switch
views-slice views-pair_switch: views-%: final-%
	$(call write_views,$*,base)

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
	$(if $(filter engine,$*),$(closure_session))
	mkdir -p $(call level_dir,$*)/final
	for kind in v def odb sdc $(if $(filter engine,$*),gds); do \
	  cmp -s $(call final_dir,$*)/6_final.$$kind $(call level_dir,$*)/final/$*.$$kind || \
	    cp $(call final_dir,$*)/6_final.$$kind $(call level_dir,$*)/final/$*.$$kind; \
	done
	$(if $(filter engine,$*),,$(call partition_gds,$*))

# -----------------------------------------------------------------------------
# Timing closure of the routed top
# -----------------------------------------------------------------------------
# A session on the routed top, timed with the platform's extraction read back
# at the slow, typical and fast corner (flow/closure/engine.tcl), writes
# 6_1_fill.odb, and the stock steps write the final views and the GDS. It
# runs again when the content of an input changes.
closure_dir     = $(BUILD_DIR)/engine/base/closure
closure_results = $(closure_dir)/orfs/results/asap7/engine/closure
final_dir       = $(if $(filter engine,$(1)),$(closure_results),$(call results_dir,$(1)))
closure_inputs  = $(call results_dir,engine)/6_final.odb $(call results_dir,engine)/6_final.sdc \
                  $(PROJECT_DIR)/flow/closure/engine.tcl $(PROJECT_DIR)/flow/closure/extract.tcl \
                  $(PROJECT_DIR)/flow/eco/common.tcl $(PROJECT_DIR)/flow/engine/switch_crossings.tcl \
                  $(PROJECT_DIR)/flow/scripts/libraries.tcl $(PROJECT_DIR)/flow/scripts/dont_use.tcl \
                  $(PROJECT_DIR)/constraints/engine_func.sdc \
                  $(foreach block,slice pair_switch, \
                    $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(block)/base/views/$(block)_$(corner).lib))

orfs_closure = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_DIR)/flow/engine/config.mk \
               PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
               WORK_HOME=$(closure_dir)/orfs FLOW_VARIANT=closure PARTITION_VARIANT=base \
               NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
               $(call flow_netlist,engine,$(closure_results))

define closure_session
mkdir -p $(closure_dir)
cd $(closure_dir) && \
{ sha1sum $(closure_inputs) | cut -c1-40 && echo "$(FLOW_THREADS)"; } > inputs.sha1.new && \
if cmp -s inputs.sha1.new inputs.sha1 && test -f $(closure_results)/6_final.odb; then rm inputs.sha1.new; else \
  rm -rf inputs.sha1 orfs work && mkdir work && \
  $(orfs_closure) run RUN_SCRIPT=$(PROJECT_DIR)/flow/closure/engine.tcl RUN_LOG_NAME_STEM=6_0_closure \
    BASE_INPUT=$(call results_dir,engine)/6_final.odb BASE_SDC=$(call results_dir,engine)/6_final.sdc \
    CLOSURE_WORK=$(closure_dir)/work && \
  $(orfs_closure) do-6_report do-gds && \
  cp $(closure_results)/6_1_fill.sdc $(closure_results)/6_final.sdc && \
  mv inputs.sha1.new inputs.sha1; \
fi
endef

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
	    $(TIMING_RUN) $(PROJECT_DIR)/flow/scripts/report_final.tcl > report_$$corner.log 2>&1 || exit 1; \
	done
