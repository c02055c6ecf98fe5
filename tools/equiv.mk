# =============================================================================
# equiv.mk - equivalence of the layout netlists with the RTL
# =============================================================================

# A level that needs longer than the budget is split by unit rather than
# given more time
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 600

equiv_comma := ,
equiv_list   = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(strip $(1))))

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

EQUIV_LIBS_slice       := $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram_256x64.lib
EQUIV_LIBS_pair_switch := $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_LIBS_engine      := $(EQUIV_CELL_LIBS)

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# The engine holds both partitions as black boxes, so their pins are compared
# and their insides are proved at their own levels.
EQUIV_BOXES_engine := --blackbox slice --blackbox pair_switch

EQUIV_CLOCKS_slice       := clk
EQUIV_CLOCKS_pair_switch := clk
EQUIV_CLOCKS_engine      := clk hclk

EQUIV_HELD_slice       := scan_en: 0
EQUIV_HELD_pair_switch := scan_en: 0
EQUIV_HELD_engine      := scan_en: 0, test_mode: 0

# With two clocks the control rule is turned off, which leaves glitches and
# the clk to hclk crossings to the sign-off crossing check.
EQUIV_CONTROL_RULE_slice       := on
EQUIV_CONTROL_RULE_pair_switch := on
EQUIV_CONTROL_RULE_engine      := off

# -----------------------------------------------------------------------------
# One proof
# -----------------------------------------------------------------------------
# $(call equiv_run,LEVEL,DATABASE,FOLDER,NETLIST_EDIT[,RTL_FILES,BLOCK_LIBS,SYNTH_NETLIST])
# The last three default to the base revision's.
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. Synthesis is
# replayed to keep its stages as hints, because placed netlists were seldom
# decided without them.
define equiv_run
rm -rf $(3)
mkdir -p $(3)/in

gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) $(EQUIV_BOXES_$(1)) \
  --remove-port scan_out --findings $(3)/in/findings.txt -o $(3)/in/reference.v \
  $(or $(5),$(call rtl_files,$(1))) > $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; false; }

mkdir -p $(3)/replay
EQUIV_STAGES=$(3)/in/stages gatesyn $(PROJECT_DIR)/tools/equiv_stages.tcl $(1) \
  $(PROJECT_DIR)/constraints/$(1)_func.sdc $(3)/replay $(EQUIV_THREADS) "$(or $(5),$(call rtl_files,$(1)))" \
  "$(or $(6),$(BLOCK_LIBS_$(1)))" > $(3)/replay/synth.log 2>&1 || { tail -20 $(3)/replay/synth.log; false; }
cmp -s $(3)/replay/$(1).v $(or $(7),$(BUILD_DIR)/$(1)/base/synth/$(1).v) || \
  echo "$(1): the synthesized netlist differs from a replay on this RTL, so the layout may be older than the RTL"

DATABASE=$(2) NETLIST_DIR=$(3)/in \
  laypnr -no_init -exit -threads $(EQUIV_THREADS) $(PROJECT_DIR)/tools/equiv_netlist.tcl \
  > $(3)/netlist.log 2>&1 || { tail -20 $(3)/netlist.log; false; }
$(4)

sed -e "s|@TOP@|$(1)|" \
    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS_$(1)))|" \
    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$(1)))|" \
    -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE_$(1))|" \
    -e "s|@CONSTANTS@|$(EQUIV_HELD_$(1))|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
    $(PROJECT_DIR)/tools/equiv_job.yaml > $(3)/equiv_job.yaml

cd -P $(3) && { eqcheck --config equiv_job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; \
  echo "$(1): $$(grep -h -m1 'Verdict' eqcheck.out || tail -1 eqcheck.out)"; exit $$status; }
endef

final_db = $(call level_dir,$(1))/final/$(1).odb
place_db = $(call results_dir,$(1))/3_place.odb
synth_db = $(call results_dir,$(1))/1_synth.odb

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: $(addprefix equivalence-,$(FLOW_LEVELS)) $(addprefix equivalence-synth-,$(FLOW_LEVELS)) \
        $(addprefix equivalence-place-,$(FLOW_LEVELS)) \
        equivalence-fault

# Levels run one after another to stay within the thread budget
# The last netlist of the flow is the routed one
equivalence:
	$(call equiv_run,pair_switch,$(call final_db,pair_switch),$(call level_dir,pair_switch)/equiv/final)
	$(call equiv_run,slice,$(call final_db,slice),$(call level_dir,slice)/equiv/final)
	$(call equiv_run,engine,$(call final_db,engine),$(call level_dir,engine)/equiv/final)

$(addprefix equivalence-,$(FLOW_LEVELS)): equivalence-%:
	$(call equiv_run,$*,$(call final_db,$*),$(call level_dir,$*)/equiv/final)

$(addprefix equivalence-place-,$(FLOW_LEVELS)): equivalence-place-%:
	$(call equiv_run,$*,$(call place_db,$*),$(call level_dir,$*)/equiv/place)

$(addprefix equivalence-synth-,$(FLOW_LEVELS)): equivalence-synth-%:
	$(call equiv_run,$*,$(call synth_db,$*),$(call level_dir,$*)/equiv/synth)

# The ECO revision: each routed ECO netlist against the patched RTL copy,
# with the top's partitions seen through their ECO views
.PHONY: equivalence-eco $(addprefix equivalence-eco-,$(FLOW_LEVELS))
equivalence-eco: $(addprefix equivalence-eco-,$(FLOW_LEVELS))

$(addprefix equivalence-eco-,$(FLOW_LEVELS)): equivalence-eco-%: eco-source
	$(call equiv_run,$*,$(BUILD_DIR)/$*/eco/final/$*.odb,$(BUILD_DIR)/$*/eco/equiv/final,,$(call rtl_files,$*_eco),$(BLOCK_LIBS_$*_eco),$(ECO_NETLIST_$*))

# A deliberately wrong netlist: the first AND2 of the placed pair switch that
# is not a spare cell becomes an OR2. This target is expected to stop with the
# checker's exit 1, and is not part of check.
equivalence-fault:
	$(call equiv_run,pair_switch,$(call place_db,pair_switch),$(call level_dir,pair_switch)/equiv/fault, \
	  sed -i '0$(equiv_comma)/^ AND2x2_ASAP7_75t_\([LRS]*\) _/s// OR2x2_ASAP7_75t_\1 _/' \
	    $(call level_dir,pair_switch)/equiv/fault/in/netlist.v)
