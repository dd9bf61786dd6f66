# Error clear of release 1.3: the new bench checks seen failing

.PHONY: error-clear-bench-demo

ERROR_CLEAR_DEMO_DIR := $(ERROR_CLEAR_DIR)/demo

# Each step of the error clear tests runs alone, so that the first check it reaches is the one shown.
ERROR_CLEAR_DEMO_RUN_ARGS = +test=error_clear +case=multi +clear_steps=$(1) +seed=12

# steps that release 1.2 fails, because there fab_rst_n leaves status_error set
ERROR_CLEAR_DEMO_STEPS := protocol seen decode frames rise
ERROR_CLEAR_EXPECT_protocol := status_error set at clk edge [0-9]+ after fab_rst_n fell, where the fabric reset clears it \(configuration beat 2 after beat 0\)
ERROR_CLEAR_EXPECT_seen := status_error set at clk edge [0-9]+ after fab_rst_n fell, where the fabric reset clears it \(a packet to tdest 9 accepted
ERROR_CLEAR_EXPECT_decode := status_error set at clk edge [0-9]+ after fab_rst_n fell, where the fabric reset clears it \(the frame with the wrong partition count
ERROR_CLEAR_EXPECT_frames := status_error set at clk edge [0-9]+ after fab_rst_n fell, where the fabric reset clears it \([0-9]+ frames after the error
ERROR_CLEAR_EXPECT_rise := status_error set after the fabric reset before the first burst

# Release 1.2 passes these checks as release 1.3 must, so each one is shown on a mutant of the release 1.3 RTL.
ERROR_CLEAR_DEMO_MUTANTS := error_frame_clear error_sync_reset error_unsynced
ERROR_CLEAR_STEP_error_frame_clear := frames
ERROR_CLEAR_STEP_error_sync_reset := rst_n
ERROR_CLEAR_STEP_error_unsynced := protocol
ERROR_CLEAR_EXPECT_error_frame_clear := status_error fell with no fabric reset while frames follow the error
ERROR_CLEAR_EXPECT_error_sync_reset := status_error still set 1 ns after rst_n fell inside the fabric reset
ERROR_CLEAR_EXPECT_error_unsynced := status_error cleared at clk edge [0-9]+ after fab_rst_n fell, before the clk side can see the reset

# write a design description with the RTL of $(1), the release 1.3 bench and one run of step $(2), to $(3)
define ERROR_CLEAR_DEMO_DESIGN
	python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	design["bench"] = json.load(open(sys.argv[2]))["bench"]; \
	design["bench"]["plusargs"] = [sys.argv[3]]; \
	json.dump(design, open(sys.argv[4], "w"), indent=2); \
	open(sys.argv[4], "a").write("\n")' $(1) $(ERROR_CLEAR_DIR)/design.json "$(call ERROR_CLEAR_DEMO_RUN_ARGS,$(2))" $(3)
endef

# run $(1): step $(3) on the RTL of design $(2), patched with $(5) if given, failing with ERROR_CLEAR_EXPECT_$(4)
define ERROR_CLEAR_DEMO_RUN
	$(call ERROR_CLEAR_DEMO_DESIGN,$(2),$(3),$(ERROR_CLEAR_DEMO_DIR)/$(1).json)
	! BENCH_FOUR_STATE_SIM="$(BENCH_FOUR_STATE_SIM)" scripts/bench_four_state.py --design $(ERROR_CLEAR_DEMO_DIR)/$(1).json \
	  --build $(ERROR_CLEAR_DEMO_DIR)/$(1) --test error_clear $(if $(5),--patch $(5)) > $(ERROR_CLEAR_DEMO_DIR)/$(1).log 2>&1
	grep -E "^FAIL +error_clear .*bench check failed: $(ERROR_CLEAR_EXPECT_$(4))" $(ERROR_CLEAR_DEMO_DIR)/$(1).log

endef

error-clear-bench-demo: $(ERROR_CLEAR_DIR)/design.json $(FRAME_COUNT_DIR)/design.json scripts/bench_four_state.py \
  $(ERROR_CLEAR_DEMO_MUTANTS:%=tests/cases/mutants/%.patch)
	@mkdir -p $(ERROR_CLEAR_DEMO_DIR)
	$(foreach step,$(ERROR_CLEAR_DEMO_STEPS),$(call ERROR_CLEAR_DEMO_RUN,release12_$(step),$(FRAME_COUNT_DIR)/design.json,$(step),$(step)))
	$(foreach mutant,$(ERROR_CLEAR_DEMO_MUTANTS),$(call ERROR_CLEAR_DEMO_RUN,$(mutant),$(ERROR_CLEAR_DIR)/design.json,$(ERROR_CLEAR_STEP_$(mutant)),$(mutant),tests/cases/mutants/$(mutant).patch))
	@echo "error-clear-bench-demo: each new check failed, on the release 1.2 RTL or on its mutant, as it must"
