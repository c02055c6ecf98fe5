# =============================================================================
# flat_timing.mk - parasitics, flat timing and clock tree of the hierarchy
# =============================================================================

ifndef LAYOUT_RUN
$(error flow/flat_timing.mk needs the variables of flow/flow.mk, so include it after that file)
endif

FLAT_TOP     ?= engine
FLAT_THREADS ?= 2
FLAT_CORNERS := slow fast
FLAT_MODES   := func shift
FLAT_DIR      = $(BUILD_DIR)/flat/$(FLAT_TOP)
FLAT_LEVELS   = $(if $(filter engine,$(FLAT_TOP)),slice pair_switch engine,$(FLAT_TOP))

final_file = $(BUILD_DIR)/$(1)/base/final/$(1).$(2)

.PHONY: $(addprefix spef-,$(FLOW_LEVELS)) flat-timing clock-tree-check

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# One SPEF a level, extracted from its final database, read once for every
# copy of a partition
define spef_rule
$(call final_file,$(1),spef): $(call final_file,$(1),odb)
	mkdir -p $(BUILD_DIR)/flat
	FINAL_ODB=$$< SPEF_FILE=$$@.partial $$(LAYOUT_RUN) $(PROJECT_DIR)/flow/scripts/write_spef.tcl \
	  > $(BUILD_DIR)/flat/spef_$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/flat/spef_$(1).log; false; }
	mv $$@.partial $$@

spef-$(1): $(call final_file,$(1),spef)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call spef_rule,$(level))))

$(addprefix spef-,$(FLOW_LEVELS)) flat-timing: FLOW_THREADS = $(FLAT_THREADS)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# One session per corner and mode. Every session runs, and the target fails
# at the end if one of them found slack that signoff/pending does not list.
flat-timing: $(foreach level,$(FLAT_LEVELS),$(call final_file,$(level),spef) $(call final_file,$(level),v))
	@mkdir -p $(FLAT_DIR)
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  start=$$(date +%s); \
	  (cd $(FLAT_DIR) && FLAT_TOP=$(FLAT_TOP) CORNER_NAME=$$corner MODE=$$mode \
	    $(LAYOUT_RUN) $(PROJECT_DIR)/flow/scripts/flat_timing.tcl > $${corner}_$$mode.log 2>&1) || status=1; \
	  grep -E '^(flat-|FAIL|Error)' $(FLAT_DIR)/$${corner}_$$mode.log || { tail -5 $(FLAT_DIR)/$${corner}_$$mode.log; status=1; }; \
	  echo "$$corner $$mode: $$(( $$(date +%s) - start )) s, log $(FLAT_DIR)/$${corner}_$$mode.log"; \
	done; done; exit $$status

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Reads the clock arrival reports of the last flat-timing run
clock-tree-check:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_clock_tree.py \
	  $(FLAT_DIR)/clock_arrival_slow_func.txt $(FLAT_DIR)/clock_arrival_fast_func.txt
