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
FLAT_DIR      = $(BUILD_DIR)/flat/$(FLAT_TOP)$(VARIANT_TAG)
FLAT_LEVELS   = $(if $(filter engine,$(FLAT_TOP)),slice pair_switch engine,$(FLAT_TOP))

# The router's timer counts an output delay's reference register at its early
# arrival (tools/README.rst, Section 8), so functional mode is timed in
# OpenSTA, as sign-off times each level. OpenSTA passes no clock edge through
# a clock gate whose test enable is held high, which leaves most registers
# untimed in shift mode, so shift mode stays in the router's timer.
FLAT_TIMER_func  ?= sta -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_TIMER_shift ?= $(LAYOUT_RUN)

final_file = $(BUILD_DIR)/$(1)/$(VARIANT)/final/$(1).$(2)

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
	  > $(BUILD_DIR)/flat/spef_$(1)$(VARIANT_TAG).log 2>&1 || { tail -20 $(BUILD_DIR)/flat/spef_$(1)$(VARIANT_TAG).log; false; }
	mv $$@.partial $$@

spef-$(1): $(call final_file,$(1),spef)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call spef_rule,$(level))))

$(addprefix spef-,$(FLOW_LEVELS)) flat-timing: FLOW_THREADS = $(FLAT_THREADS)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# One session per corner and mode, the four side by side. Every session runs,
# and the target fails at the end if one of them found slack that
# signoff/pending does not list.
flat-timing: $(foreach level,$(FLAT_LEVELS),$(call final_file,$(level),spef) $(call final_file,$(level),v))
	@mkdir -p $(FLAT_DIR)
	@start=$$(date +%s); \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  rm -f $(FLAT_DIR)/$${corner}_$$mode.status; \
	  timer="$(FLAT_TIMER_func)"; test $$mode = func || timer="$(FLAT_TIMER_shift)"; \
	  (cd $(FLAT_DIR) && FLAT_TOP=$(FLAT_TOP) FLAT_REVISION=$(VARIANT) CORNER_NAME=$$corner MODE=$$mode \
	    $$timer $(PROJECT_DIR)/flow/scripts/flat_timing.tcl > $${corner}_$$mode.log 2>&1; \
	    echo $$? > $${corner}_$$mode.status) & \
	done; done; wait; \
	status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(FLAT_DIR)/$${corner}_$$mode.log; \
	  test "$$(cat $(FLAT_DIR)/$${corner}_$$mode.status 2>/dev/null)" = 0 || status=1; \
	  grep -E '^(flat-|FAIL|Error)' $$log || { tail -5 $$log; status=1; }; \
	  echo "$$corner $$mode: log $$log"; \
	done; done; \
	echo "flat timing of the $(VARIANT) revision: $$(( $$(date +%s) - start )) s"; exit $$status

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Reads the clock arrival reports of the last flat-timing run
clock-tree-check:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_clock_tree.py \
	  $(FLAT_DIR)/clock_arrival_slow_func.txt $(FLAT_DIR)/clock_arrival_fast_func.txt
