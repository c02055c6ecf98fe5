# =============================================================================
# views.mk - hand-off views of both revisions
# =============================================================================

VIEWS_DIR := $(BUILD_DIR)/views

.PHONY: views views-base views-engine eco-views-engine

views: flow eco views-base $(addprefix views-eco-,$(FLOW_LEVELS))

views-base: $(addprefix views-base-,$(FLOW_LEVELS))

# -----------------------------------------------------------------------------
# The top's own views
# -----------------------------------------------------------------------------
views-engine: final-engine views-slice views-pair_switch
	$(call write_views,engine,base)

eco-views-engine: eco-engine eco-views-slice eco-views-pair_switch
	$(call write_views,engine,eco)

# -----------------------------------------------------------------------------
# Hand-off folders
# -----------------------------------------------------------------------------
# $(call handoff_files,LEVEL,REVISION)
handoff_files = $(addprefix $(BUILD_DIR)/$(1)/$(2)/final/$(1).,gds v) \
                $(BUILD_DIR)/$(1)/$(2)/views/$(1).lef \
                $(foreach corner,$(VIEW_CORNERS),$(addprefix $(BUILD_DIR)/$(1)/$(2)/views/$(1)_$(corner).,lib spef)) \
                $(PROJECT_DIR)/constraints/$(1)_func.sdc $(PROJECT_DIR)/constraints/$(1)_shift.sdc

# $(call handoff_rule,LEVEL,REVISION,VIEWS_TARGET)
define handoff_rule
.PHONY: views-$(2)-$(1)
views-$(2)-$(1): $(3)
	$(PYTHON) $(PROJECT_DIR)/flow/scripts/handoff.py $(VIEWS_DIR)/$(2)/$(1) $(call handoff_files,$(1),$(2))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_rule,$(level),base,views-$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_rule,$(level),eco,eco-views-$(level))))
