# =============================================================================
# Makefile - tests, layout and sign-off of the engine
# =============================================================================

SHELL   := /bin/bash
.SHELLFLAGS := -eo pipefail -c
LEVELS  := slice pair_switch engine
empty   :=
space   := $(empty) $(empty)
VARIANT ?= base
PYTHON  ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include tools/sim.mk
include tools/equiv.mk
include tools/netlist_sim.mk
include scripts/targets.mk
include flow/flat_timing.mk

.PHONY: all check test model-test unit-test lock bench coverage mutants early flow placed-slack \
        routed-checks floorplan-check equivalence signoff clean

.DEFAULT_GOAL := all

all: test

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The tests and the sign-off checks on the sources run beside the layout,
# the mutant runs on 3 cores each. The base layouts come first, on 8 threads.
# Then four parts go side by side on them, each make told (-o) that the
# layouts it reads are made, so that none starts a layout stage again: the
# ECO layouts (8 threads), and then the three levels' ECO timing reports and
# the ECO equivalence side by side, and last the ECO cell and path checks;
# the three levels' routed timing reports side by side (2 threads each), and
# then the placed slack and routed checks; the early constraint runs
# (2 cores each); and the base equivalence, floorplan, netlist simulations
# and targets. Every make runs to its end, each log is shown, and the target
# fails if any make failed. The ECO revision fails on a router violation, a
# path through the change that misses without a row in signoff/pending, a
# level above 300 cells added or moved, or a netlist that is not proved
# equal to the patched RTL.
CHECK_SOURCES := test bench coverage mutants
CHECK_BASE    := final-slice final-pair_switch views-slice views-pair_switch final-engine
CHECK_MADE    := -o flow $(addprefix -o ,$(CHECK_BASE))
CHECK_ECO     := eco-slice eco-pair_switch eco-views-slice eco-views-pair_switch eco-engine
CHECK_ECO_MADE := $(CHECK_MADE) $(addprefix -o ,$(CHECK_ECO))
CHECK_OTHERS  := equivalence floorplan-check scan-shift four-state \
                 targets-utilization targets-channels targets-slvt targets-pins
CHECK_LOGS    := sources base eco $(addprefix eco-report-,$(LEVELS)) eco-equivalence eco-checks \
                 $(addprefix report-,$(LEVELS)) routed early others
check_make     = $(MAKE) --no-print-directory $(2) > build/check_$(1).log 2>&1
# $(call check_side,NAME TARGET ...): the makes side by side, then the status
check_side     = pids=""; $(foreach job,$(1),$(call check_make,$(word 1,$(subst :, ,$(job))),$(subst ~, ,$(word 2,$(subst :, ,$(job))))) & pids="$$pids $$!";) \
                 status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0

check: lock
	@mkdir -p build; rm -f $(foreach log,$(CHECK_LOGS),build/check_$(log).log); start=$$(date +%s); \
	$(call check_make,sources,SIGNOFF_CORES=3 $(CHECK_SOURCES)) & sources=$$!; \
	{ $(call check_make,base,$(CHECK_BASE)) || exit 1; \
	  { $(call check_make,eco,$(CHECK_MADE) $(CHECK_ECO)) && \
	    { $(call check_side,$(foreach level,$(LEVELS),eco-report-$(level):$(subst $(space),~,$(CHECK_ECO_MADE))~FLOW_THREADS=2~eco-report-$(level)) \
	        eco-equivalence:$(subst $(space),~,$(CHECK_ECO_MADE))~equivalence-eco); } && \
	    $(call check_make,eco-checks,$(CHECK_ECO_MADE) eco-cells eco-change); } & eco=$$!; \
	  { $(call check_side,$(foreach level,$(LEVELS),report-$(level):$(subst $(space),~,$(CHECK_MADE))~FLOW_THREADS=2~report-$(level))) && \
	    $(call check_make,routed,$(CHECK_MADE) placed-slack routed-checks); } & routed=$$!; \
	  $(call check_make,early,$(CHECK_MADE) SIGNOFF_CORES=2 early) & early=$$!; \
	  $(call check_make,others,$(CHECK_MADE) SIGNOFF_CORES=1 $(CHECK_OTHERS)) & others=$$!; \
	  status=0; for pid in $$eco $$routed $$early $$others; do wait $$pid || status=1; done; \
	  exit $$status; } & layout=$$!; \
	sources_status=0; wait $$sources || sources_status=$$?; \
	layout_status=0; wait $$layout || layout_status=$$?; \
	for log in $(CHECK_LOGS); do \
	  echo "==== build/check_$$log.log"; \
	  if test -f build/check_$$log.log; then grep -v '^\(make\|cd \|mkdir\)' build/check_$$log.log | tail -100 || true; \
	  else echo "not started"; fi; \
	done; \
	echo "sources: exit $$sources_status, layout and its checks: exit $$layout_status, $$(( $$(date +%s) - start )) s"; \
	test $$sources_status -eq 0 -a $$layout_status -eq 0

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# -----------------------------------------------------------------------------
# Revision
# -----------------------------------------------------------------------------
# The eco revision runs on the patched copy of rtl/ and tb/ in build/eco/src,
# and its sign-off reports go beside the base ones with the variant's name
VARIANT_SOURCE := $(if $(filter eco,$(VARIANT)),eco-source)
VARIANT_ROOT   := $(if $(filter eco,$(VARIANT)),build/eco/src/)
VARIANT_TAG    := $(if $(filter base,$(VARIANT)),,-$(VARIANT))
variant_files   = $(addprefix $(VARIANT_ROOT),$(1))

# -----------------------------------------------------------------------------
# Unit testbenches
# -----------------------------------------------------------------------------
MERGE_CASES := $(notdir $(wildcard tests/cases/merge_*.svh))
MERGE_FILES := rtl/are_pkg.sv rtl/clock_gate.sv rtl/fp32_add.sv rtl/bf16_to_fp32.sv rtl/merge_adder.sv \
               rtl/head_filter.sv rtl/merge_unit.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/merge_unit_tb.sv
ADDER_FILES := rtl/fp32_add.sv tb/fp32_add_tb.sv
SWITCH_UNIT_FILES := rtl/are_pkg.sv rtl/clock_gate.sv rtl/regfile_64x64.sv \
                     $(filter-out rtl/are_pkg.sv rtl/clock_gate.sv rtl/regfile_64x64.sv rtl/pair_switch.sv, \
                       $(shell $(PYTHON) scripts/design_files.py pair_switch)) \
                     rtl/pair_switch.sv tb/models/fakeregfile_64x64.sv \
                     tb/models/ICGx1_ASAP7_75t_L.sv tb/pair_switch_unit_tb.sv
MERGE_PATH_FILES := rtl/are_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/fp32_add.sv \
                    rtl/bf16_to_fp32.sv rtl/fp32_to_bf16.sv rtl/merge_unit.sv rtl/head_filter.sv \
                    rtl/peer_head_queue.sv rtl/local_queue.sv rtl/merge_adder.sv \
                    rtl/accumulator_banks.sv rtl/dense_readout.sv rtl/merge_path.sv \
                    tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/merge_path_tb.sv
SPARSIFY_UNIT_FILES := rtl/are_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/fp32_add.sv \
                       rtl/bf16_to_fp32.sv rtl/fp32_to_bf16.sv rtl/ingress_buffer.sv \
                       rtl/sparsify_lane.sv rtl/residual_banks.sv rtl/magnitude_histogram.sv \
                       rtl/pair_compactor.sv rtl/egress_staging_queue.sv \
                       rtl/egress_credit_counter.sv rtl/sparsify_path.sv \
                       tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/slice_unit_tb.sv
SLICE_PAIRS_FILES := $(shell $(PYTHON) scripts/design_files.py slice) \
                     tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/slice_pairs_tb.sv
CONFIG_UNIT_FILES := rtl/are_pkg.sv rtl/sync_cell.sv rtl/config_bridge.sv tb/config_bridge_unit_tb.sv

unit-test: $(VARIANT_SOURCE)
	@set -e; for case in $(MERGE_CASES); do \
	  echo "merge unit: $$case"; \
	  $(call simulate,merge_unit_tb,$(call variant_files,$(MERGE_FILES)),-Itests/cases +define+MERGE_CASE=\"$$case\") | tail -1; \
	  test $${PIPESTATUS[0]} -eq 0; \
	done
	$(call simulate,fp32_add_tb,$(call variant_files,$(ADDER_FILES)),) | tail -2
	$(call simulate,pair_switch_unit_tb,$(call variant_files,$(SWITCH_UNIT_FILES)),) | tail -2
	$(call simulate,slice_unit_tb,$(call variant_files,$(SPARSIFY_UNIT_FILES)),) | tail -2
	$(call simulate,slice_pairs_tb,$(call variant_files,$(SLICE_PAIRS_FILES)),) | tail -2
	$(call simulate,merge_path_tb,$(call variant_files,$(MERGE_PATH_FILES)),) | tail -2
	$(call simulate,config_bridge_unit_tb,$(call variant_files,$(CONFIG_UNIT_FILES)),) | tail -2

test: model-test unit-test

# -----------------------------------------------------------------------------
# Sign-off checks on the sources
# -----------------------------------------------------------------------------
lock:
	$(SIGNOFF) lock

bench: $(VARIANT_SOURCE)
	@set -e; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --only lock,design,bench \
	    --out build/signoff/$$level$(VARIANT_TAG).bench | tail -25; \
	  test $${PIPESTATUS[0]} -eq 0; \
	done

# Line and branch coverage of every level, from RTL freeze on
coverage: $(VARIANT_SOURCE)
	@set -e; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --only coverage \
	    --out build/signoff/$$level$(VARIANT_TAG).coverage | tail -6; \
	  test $${PIPESTATUS[0]} -eq 0; \
	done

# The three levels run side by side, each on its own cores
mutants: $(VARIANT_SOURCE)
	@mkdir -p build/signoff
	@pids=""; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --only mutants \
	    --out build/signoff/$$level$(VARIANT_TAG).mutants > build/signoff/$$level$(VARIANT_TAG).mutants.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -25 build/signoff/$$level$(VARIANT_TAG).mutants.log; done; \
	exit $$status

# -----------------------------------------------------------------------------
# Layout to GDS
# -----------------------------------------------------------------------------
# The partitions are routed first, and the top reads their routed views
flow: final-slice final-pair_switch views-slice views-pair_switch final-engine \
      report-slice report-pair_switch report-engine

# Negative routed slack or a router violation fails unless signoff/pending
# lists it
routed-checks:
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_routed.py $$level build/$$level/base/final \
	    build/$$level/base/orfs/reports/asap7/$$level/base/5_route_drc.rpt || status=1; \
	done; exit $$status

# Negative placed slack fails unless signoff/pending lists it
placed-slack:
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_placed_slack.py $$level build/$$level/base/place/report_place.log || status=1; \
	done; exit $$status

early:
	@mkdir -p build/signoff
	@pids=""; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) \
	    --early build/$$level/base/place/$$level.def \
	    --out build/signoff/$$level.early > build/signoff/$$level.early.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -25 build/signoff/$$level.early.log; done; \
	exit $$status

floorplan-check:
	@set -e; for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_floorplan.py $$level build/$$level/base/place/$$level.def; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Supply bump feed points of the top, from its routed DEF
.PHONY: bumps
bumps: final-engine
	$(PYTHON) scripts/bump_sources.py build/engine/base/final/engine.def signoff/engine_bumps.toml

# Both revisions of every level are built to GDS, and the six full runs go
# in groups, one group after another, the runs of a group side by side, each
# with its own cores and its own folder in build/signoff (LEVEL and
# LEVEL-eco). Memory sets the groups. With its synthesis, simulation and
# timing sessions a top's run took the machine to 35 GB alone, and the kernel
# stopped it beside one partition run and beside two (runs/release.rst), so
# each top's run goes alone. Three partition runs fit side by side. The
# partitions' runs come first, because a top's run takes their power and
# their GDS check from their own runs. A run that fails or is stopped does
# not stop the runs after it. The netlist simulations and flat timing follow
# the runs, because flat timing beside a top's run also took the machine
# past its memory (runs/closure_build.rst). The targets, which read the
# supply figures of the runs' reports, come last.
SIGNOFF_SCRIPTS     := scan-shift four-state targets flat-timing clock-tree-check
SIGNOFF_ECO_SCRIPTS := scan-shift four-state flat-timing clock-tree-check

SIGNOFF_CORES_engine      ?= 15
SIGNOFF_CORES_slice       ?= 5
SIGNOFF_CORES_pair_switch ?= 5

SIGNOFF_GROUPS ?= slice:base+pair_switch:base+pair_switch:eco slice:eco engine:base engine:eco
SIGNOFF_NAMES  := slice slice-eco pair_switch pair_switch-eco engine engine-eco

signoff_name = $(1)$(if $(2),-$(2))
signoff_run  = $(SIGNOFF) run signoff/$(1).toml $(if $(2),-D variant=$(2) )-j $(SIGNOFF_CORES_$(1)) \
                 --out build/signoff/$(call signoff_name,$(1),$(2)) > build/signoff/$(call signoff_name,$(1),$(2)).log 2>&1

# $(call signoff_group,LEVEL:REVISION+...): the runs of one group side by side
run_level     = $(word 1,$(subst :, ,$(1)))
run_variant   = $(filter eco,$(word 2,$(subst :, ,$(1))))
signoff_group = $(foreach run,$(subst +, ,$(1)),{ $(call signoff_run,$(call run_level,$(run)),$(call run_variant,$(run))) || true; } &) wait;

SIGNOFF_SIDE_SCRIPTS := $(filter-out targets,$(SIGNOFF_SCRIPTS))

# Called through a variable, so that make -n prints the runs and does not
# start them
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# The summary counts the layouts' time from the start of make
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
SIGNOFF_START := $(shell date +%s)
endif

signoff: flow eco
	@mkdir -p build/signoff
	@start=$$(date +%s); \
	$(foreach group,$(SIGNOFF_GROUPS),$(call signoff_group,$(group))) \
	runs="$(SIGNOFF_NAMES)"; \
	{ status=0; \
	  for script in $(SIGNOFF_SIDE_SCRIPTS); do \
	    $(SIGNOFF_MAKE) FLOW_THREADS=1 FLAT_THREADS=2 $$script > build/signoff/script-$$script.log 2>&1 \
	      && echo "$$script: PASS" || { echo "$$script: FAIL"; status=1; }; \
	  done; \
	  for script in $(SIGNOFF_ECO_SCRIPTS); do \
	    $(SIGNOFF_MAKE) FLOW_THREADS=1 FLAT_THREADS=2 VARIANT=eco $$script > build/signoff/script-$$script-eco.log 2>&1 \
	      && echo "$$script, eco: PASS" || { echo "$$script, eco: FAIL"; status=1; }; \
	  done; exit $$status; } > build/signoff/scripts.log 2>&1 & scripts=$$!; \
	status=0; \
	wait $$scripts || status=1; \
	$(SIGNOFF_MAKE) targets > build/signoff/script-targets.log 2>&1 \
	  && echo "targets: PASS" >> build/signoff/scripts.log || { echo "targets: FAIL" >> build/signoff/scripts.log; status=1; }; \
	$(SIGNOFF_MAKE) VARIANT=eco TARGET_REPORT=build/signoff/LEVEL-eco/report.json targets \
	  > build/signoff/script-targets-eco.log 2>&1 \
	  && echo "targets, eco: PASS" >> build/signoff/scripts.log || { echo "targets, eco: FAIL" >> build/signoff/scripts.log; status=1; }; \
	echo; echo "Sign-off runs"; \
	for name in $$runs; do \
	  printf '%-18s %s\n' "$$name" "$$(grep '^SIGNOFF ' build/signoff/$$name.log | tail -1 || echo 'no verdict line')"; \
	  grep -q '^SIGNOFF PASS' build/signoff/$$name.log || status=1; \
	done; \
	echo; echo "Project scripts (logs in build/signoff/script-*.log)"; cat build/signoff/scripts.log; \
	end=$$(date +%s); \
	echo; echo "Layouts of both revisions $$(( (start - $(or $(SIGNOFF_START),$$start)) / 60 )) min, sign-off runs and scripts $$(( (end - start) / 60 )) min, total $$(( (end - $(or $(SIGNOFF_START),$$start)) / 60 )) min"; \
	exit $$status

# The base revision alone, one level after another
.PHONY: signoff-base
signoff-base: flow
	@mkdir -p build/signoff
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1 || status=1; \
	  tail -40 build/signoff/$$level.log; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do $(SIGNOFF_MAKE) $$script || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
