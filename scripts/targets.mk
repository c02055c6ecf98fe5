# =============================================================================
# targets.mk - floorplan, cell and supply targets of every level
# =============================================================================

VARIANT        ?= base
PYTHON         ?= python3

# Sign-off report of each level, LEVEL standing for its name
TARGET_REPORT  ?= build/signoff/LEVEL/report.json

target_level = build/$(1)/$(VARIANT)
target_def   = $(call target_level,$(1))/final/$(1).def
TARGET_TOP_DEF ?= $(call target_def,engine)

TARGETS_UTILIZATION = $(foreach level,slice pair_switch, \
  $(PYTHON) scripts/check_utilization.py $(level) --netlist $(call target_level,$(level))/synth/$(level).v \
    --def $(call target_def,$(level)) || status=1;)

TARGETS_CHANNELS = $(PYTHON) scripts/check_channels.py $(TARGET_TOP_DEF) \
  $(foreach level,slice pair_switch,--lef $(call target_level,$(level))/views/$(level).lef) || status=1;

TARGETS_SLVT = $(PYTHON) scripts/check_slvt.py \
  $(foreach level,slice pair_switch engine,--def $(level)=$(call target_def,$(level))) || status=1;

TARGETS_PINS = $(foreach level,slice pair_switch engine, \
  $(PYTHON) scripts/check_pins.py $(level) $(call target_def,$(level)) || status=1;)

TARGETS_IR = $(PYTHON) scripts/check_ir_budget.py \
  $(foreach level,slice pair_switch engine,--report $(level)=$(subst LEVEL,$(level),$(TARGET_REPORT))) || status=1;

.PHONY: targets targets-utilization targets-channels targets-slvt targets-pins targets-ir targets-test

# Every check runs, and any miss fails the target at the end
targets:
	@status=0; $(TARGETS_UTILIZATION) $(TARGETS_CHANNELS) $(TARGETS_SLVT) $(TARGETS_PINS) $(TARGETS_IR) exit $$status

targets-utilization:
	@status=0; $(TARGETS_UTILIZATION) exit $$status

targets-channels:
	@status=0; $(TARGETS_CHANNELS) exit $$status

targets-slvt:
	@status=0; $(TARGETS_SLVT) exit $$status

targets-pins:
	@status=0; $(TARGETS_PINS) exit $$status

targets-ir:
	@status=0; $(TARGETS_IR) exit $$status

targets-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_targets.py
