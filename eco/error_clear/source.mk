# Error clear of release 1.3, by ECO: the frozen RTL and testbench with the status count patches and
# then this change's patches

ERROR_CLEAR_DIR := $(BUILD)/error_clear
ERROR_CLEAR_SRC := $(ERROR_CLEAR_DIR)/src
ERROR_CLEAR_PATCHES := $(FRAME_COUNT_PATCHES) eco/error_clear/rtl.patch eco/error_clear/bench.patch

.PHONY: error-clear-source

# Apply a patch exactly as written, refusing offset and fuzz as the status count's patches do.
define APPLY_ERROR_CLEAR_PATCH
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ERROR_CLEAR_SRC) \
	  -i $(abspath $(1)) 2>&1 | tee $(ERROR_CLEAR_DIR)/$(subst /,_,$(1)).log
	@! grep -E -i 'offset|fuzz|reject|fail' $(ERROR_CLEAR_DIR)/$(subst /,_,$(1)).log || \
	  (echo "error-clear-source: $(1) does not apply cleanly"; exit 1)

endef

# copy the frozen sources and apply the four patches in order
$(ERROR_CLEAR_SRC)/applied: $(ERROR_CLEAR_PATCHES) $(FRAME_COUNT_INPUTS)
	rm -rf $(ERROR_CLEAR_SRC)
	mkdir -p $(ERROR_CLEAR_SRC)
	cp -R rtl tb $(ERROR_CLEAR_SRC)/
	$(foreach patch,$(ERROR_CLEAR_PATCHES),$(call APPLY_ERROR_CLEAR_PATCH,$(patch)))
	touch $@

# point the design description at the copies
$(ERROR_CLEAR_DIR)/design.json: design.json $(ERROR_CLEAR_SRC)/applied
	python3 -c 'import json, sys; \
	design = json.load(open("design.json")); \
	prefix = sys.argv[1] + "/"; \
	design["files"] = [prefix + name for name in design["files"]]; \
	design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2); \
	open(sys.argv[2], "a").write("\n")' $(ERROR_CLEAR_SRC) $@

error-clear-source: $(ERROR_CLEAR_DIR)/design.json
