# Frame count of release 1.2, by ECO: patched copies of the frozen RTL and testbench

FRAME_COUNT_DIR := $(BUILD)/frame_count
FRAME_COUNT_SRC := $(FRAME_COUNT_DIR)/src
FRAME_COUNT_PATCHES := eco/frame_count/rtl.patch eco/frame_count/bench.patch
FRAME_COUNT_INPUTS := $(shell find rtl tb -type f)

.PHONY: frame-count-source

# A patch must apply exactly as written. patch takes a hunk that has moved
# (offset) or lost context lines (fuzz) with only a message, so both are
# refused here, because either means that the frozen file is not the one that
# the patch was made against.
define APPLY_PATCH
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(FRAME_COUNT_SRC) \
	  -i $(abspath $(1)) 2>&1 | tee $(FRAME_COUNT_DIR)/$(notdir $(1)).log
	@! grep -E -i 'offset|fuzz|reject|fail' $(FRAME_COUNT_DIR)/$(notdir $(1)).log || \
	  (echo "frame-count-source: $(1) does not apply cleanly"; exit 1)
endef

# copy the frozen sources and apply the patches
$(FRAME_COUNT_SRC)/applied: $(FRAME_COUNT_PATCHES) $(FRAME_COUNT_INPUTS)
	rm -rf $(FRAME_COUNT_SRC)
	mkdir -p $(FRAME_COUNT_SRC)
	cp -R rtl tb $(FRAME_COUNT_SRC)/
	$(call APPLY_PATCH,eco/frame_count/rtl.patch)
	$(call APPLY_PATCH,eco/frame_count/bench.patch)
	touch $@

# point the design description at the copies
$(FRAME_COUNT_DIR)/design.json: design.json $(FRAME_COUNT_SRC)/applied
	python3 -c 'import json, sys; \
	design = json.load(open("design.json")); \
	prefix = sys.argv[1] + "/"; \
	design["files"] = [prefix + name for name in design["files"]]; \
	design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2); \
	open(sys.argv[2], "a").write("\n")' $(FRAME_COUNT_SRC) $@

frame-count-source: $(FRAME_COUNT_DIR)/design.json
