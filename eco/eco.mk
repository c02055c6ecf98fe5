# =============================================================================
# eco.mk - patched source copy of the eco revision
# =============================================================================

ECO_PATCH := $(PROJECT_DIR)/eco/credit_floor.patch
ECO_DIR   := $(BUILD_DIR)/eco/src
ECO_STAMP := $(ECO_DIR)/.applied
ECO_BASE  := $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/*/*)

.PHONY: eco-source eco-patch

# A hunk that needs an offset or fuzz means the base moved under the patch,
# so it fails as well as a hunk that does not apply
$(ECO_STAMP): $(ECO_PATCH) $(ECO_BASE)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO_DIR)/
	cd $(ECO_DIR) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  --reject-file=- < $(ECO_PATCH) > patch.log || { cat patch.log; false; }
	! grep -E 'offset|fuzz' $(ECO_DIR)/patch.log
	touch $@

$(ECO_DIR)/rtl/%.sv $(ECO_DIR)/tb/%.sv: $(ECO_STAMP) ;

eco-source: $(ECO_STAMP)

# Writes the patch again from an edited copy in build/eco/src. The copy is
# never remade here, because that would drop the edits.
eco-patch:
	test -f $(ECO_STAMP)
	rm -rf $(BUILD_DIR)/eco/diff
	mkdir -p $(BUILD_DIR)/eco/diff/a $(BUILD_DIR)/eco/diff/b
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(BUILD_DIR)/eco/diff/a/
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(BUILD_DIR)/eco/diff/b/
	cd $(BUILD_DIR)/eco/diff && { git diff --no-index --no-prefix a b > $(ECO_PATCH) || test $$? -eq 1; }
	touch $(ECO_STAMP)
