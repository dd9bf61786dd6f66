# Speed grade of release 1.5: release 1.3's sources with the speed grade patches

SPEED_DIR := $(BUILD)/fast
SPEED_SRC := $(SPEED_DIR)/src
SPEED_PATCHES := eco/speed_grade/bool_select.patch eco/speed_grade/bool_outcomes.patch \
  eco/speed_grade/engine_config.patch eco/speed_grade/idle_check.patch eco/speed_grade/engine_config_gate.patch
SPEED_PERIOD_NS := 7.692

.PHONY: speed-grade-source speed-grade-idle-demo

# Apply patch $(3) to the copy in $(2) exactly as written, with its log in $(1), refusing offset and
# fuzz as the release 1.2 and 1.3 patches do.
define APPLY_SPEED_PATCH
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(2) \
	  -i $(abspath $(3)) 2>&1 | tee $(1)/$(notdir $(3)).log
	@! grep -E -i 'offset|fuzz|reject|fail' $(1)/$(notdir $(3)).log || \
	  (echo "speed-grade-source: $(3) does not apply cleanly"; exit 1)

endef

# Copy release 1.3's sources and apply the patches in order. The testbench must stay release 1.3's,
# byte for byte, because the speed grade is judged by exactly that bench.
$(SPEED_SRC)/applied: $(ERROR_CLEAR_SRC)/applied $(SPEED_PATCHES)
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)
	cp -R $(ERROR_CLEAR_SRC)/rtl $(ERROR_CLEAR_SRC)/tb $(SPEED_SRC)/
	$(foreach patch,$(SPEED_PATCHES),$(call APPLY_SPEED_PATCH,$(SPEED_DIR),$(SPEED_SRC),$(patch)))
	diff -r $(ERROR_CLEAR_SRC)/tb $(SPEED_SRC)/tb || (echo "speed-grade-source: the testbench differs from release 1.3's"; exit 1)
	touch $@

# Point release 1.3's design description at the copy, set clk to the speed grade's period and name
# the speed grade's functional constraints. SPEED_PERIOD_NS sets the period of clk; fab_clk keeps
# its own.
define SPEED_DESIGN
	python3 -c 'import json, os, sys; \
	design = json.load(open(sys.argv[1])); \
	move = lambda name: os.path.join(sys.argv[3], os.path.relpath(name, sys.argv[2])); \
	design["files"] = [move(name) for name in design["files"]]; \
	design["bench"]["files"] = [move(name) for name in design["bench"]["files"]]; \
	clock = next(clock for clock in design["clocks"] if clock["port"] == "clk"); \
	clock["period_ns"] = clock["target_ns"] = float(sys.argv[4]); \
	design["flow"]["sdc"] = ["constraints/edec_fast_func.sdc"]; \
	json.dump(design, open(sys.argv[5], "w"), indent=2); \
	open(sys.argv[5], "a").write("\n")' $(1) $(2) $(3) $(SPEED_PERIOD_NS) $(4)
endef

$(SPEED_DIR)/design.json: $(ERROR_CLEAR_DIR)/design.json $(SPEED_SRC)/applied
	$(call SPEED_DESIGN,$(ERROR_CLEAR_DIR)/design.json,$(ERROR_CLEAR_SRC),$(SPEED_SRC),$@)

speed-grade-source: $(SPEED_DIR)/design.json

# Show the check on the idle cycles between tokens failing: a copy of the speed grade with one more
# idle cycle before each token runs the tokens entry of the bench, which must fail on that check.
SPEED_DEMO_DIR := $(BUILD)/fast_idle_demo
SPEED_DEMO_SRC := $(SPEED_DEMO_DIR)/src
SPEED_DEMO_CHECK := u_token\.next_token_within_3_cycles

$(SPEED_DEMO_SRC)/applied: $(SPEED_SRC)/applied eco/speed_grade/idle_demo.patch
	rm -rf $(SPEED_DEMO_SRC)
	mkdir -p $(SPEED_DEMO_SRC)
	cp -R $(SPEED_SRC)/rtl $(SPEED_SRC)/tb $(SPEED_DEMO_SRC)/
	$(call APPLY_SPEED_PATCH,$(SPEED_DEMO_DIR),$(SPEED_DEMO_SRC),eco/speed_grade/idle_demo.patch)
	touch $@

$(SPEED_DEMO_DIR)/design.json: $(SPEED_DIR)/design.json $(SPEED_DEMO_SRC)/applied
	$(call SPEED_DESIGN,$(SPEED_DIR)/design.json,$(SPEED_SRC),$(SPEED_DEMO_SRC),$@)

speed-grade-idle-demo: $(SPEED_DEMO_DIR)/design.json scripts/bench_four_state.py
	! BENCH_FOUR_STATE_SIM="$(BENCH_FOUR_STATE_SIM)" scripts/bench_four_state.py --design $(SPEED_DEMO_DIR)/design.json \
	  --build $(SPEED_DEMO_DIR)/bench --test tokens > $(SPEED_DEMO_DIR)/bench.log 2>&1
	grep -E "^FAIL +tokens .*edec_engine_token\.sv:[0-9]+" $(SPEED_DEMO_DIR)/bench.log
	grep -m 3 -B 1 "$(SPEED_DEMO_CHECK)" $(SPEED_DEMO_DIR)/bench/rtl_tokens.log
	@echo "speed-grade-idle-demo: the tokens run failed on the check of the idle cycles between tokens, as it must"
