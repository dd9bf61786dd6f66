# Single-port derivative: bench runs with the probe, directed runs, record comparison and demonstrations

SP_BENCH_DIR := $(SP_DIR)/bench
SP_CASES := $(SP_DIR)/cases
SP_DIRECTED := $(SP_DIR)/directed
SP_DIRECTED_SRC := $(SP_DIRECTED)/src
SP_DEMO_DIR := $(SP_DIR)/demo
SP_BENCH_RUN = BENCH_MODELS=$(SP_MODELS) BENCH_FOUR_STATE_SIM="$(BENCH_FOUR_STATE_SIM)"
SP_TRACE_RUN = BENCH_MODELS=$(SP_MODELS) PORT_TRACE_SIM="$(PORT_TRACE_SIM)"

# directed runs as test:cases:seed
SP_DIRECTED_RUNS := sp_stream:stream:1 sp_skips:skips1,skips2,skips4,skips8:3 \
  sp_skips_pressure:skips1,skips2,skips4,skips8:4 sp_resets:skips4:5 sp_resets:skips8:10

.PHONY: single-port-bench single-port-cases single-port-directed port-trace-sp port-trace-sp-demo \
  single-port-starve-demo single-port-sharing-demo single-port-write-demo single-port-handoff-demo \
  single-port-demos

# every run of release 1.3's bench on the single-port RTL with the probe, then release 1.3's workload
single-port-bench: $(SP_DIR)/design.json $(ERROR_CLEAR_DIR)/design.json scripts/sp_bench.py eco/single_port/probe.sv
	$(SP_BENCH_RUN) scripts/sp_bench.py --design $(SP_DIR)/design.json --build $(SP_BENCH_DIR)/locked --jobs 4
	$(SP_BENCH_RUN) scripts/sp_bench.py --design $(ERROR_CLEAR_DIR)/design.json --build $(SP_BENCH_DIR)/release13 \
	  --test workload --no-probe
	@echo "single-port-bench: workload cycles a macroblock, release 1.3 $$(grep -h -oP '^FIGURE cycles_per_mb \K[0-9]+' \
	  $(SP_BENCH_DIR)/release13/workload.log), single-port $$(grep -h -oP '^FIGURE cycles_per_mb \K[0-9]+' \
	  $(SP_BENCH_DIR)/locked/workload.log)"

# cases of the directed runs, written below build/ and checked against the model as they are written
$(SP_CASES)/written: eco/single_port/make_cases.py model/make_cases.py model/vp8enc.py model/vp8dec.py model/vp8_tables.py
	rm -rf $(SP_CASES)
	python3 eco/single_port/make_cases.py --out $(SP_CASES)
	touch $@

single-port-cases: $(SP_CASES)/written

# release 1.3's bench with the directed runs added, in a copy
$(SP_DIRECTED_SRC)/applied: $(SP_SRC)/applied eco/single_port/directed.patch
	rm -rf $(SP_DIRECTED_SRC)
	mkdir -p $(SP_DIRECTED_SRC)
	cp -R $(SP_SRC)/tb $(SP_DIRECTED_SRC)/
	$(call APPLY_SPEED_PATCH,$(SP_DIRECTED),$(SP_DIRECTED_SRC),eco/single_port/directed.patch)
	touch $@

$(SP_DIRECTED)/design.json: $(SP_DIR)/design.json $(SP_DIRECTED_SRC)/applied eco/single_port/bench.mk
	python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	design["bench"]["files"] = [sys.argv[2] + "/tb/" + name for name in ("edec_tb_stream_rules.sv", "edec_tb.sv")]; \
	runs = [entry.split(":") for entry in sys.argv[4].split()]; \
	design["bench"]["plusargs"] = [f"+test={test} +case={cases} +cases_dir={sys.argv[3]} +seed={seed}" for test, cases, seed in runs]; \
	json.dump(design, open(sys.argv[5], "w"), indent=2); \
	open(sys.argv[5], "a").write("\n")' $< $(SP_DIRECTED_SRC) $(SP_CASES) "$(SP_DIRECTED_RUNS)" $@

single-port-directed: $(SP_DIRECTED)/design.json $(SP_CASES)/written scripts/sp_bench.py eco/single_port/probe.sv
	$(SP_BENCH_RUN) scripts/sp_bench.py --design $(SP_DIRECTED)/design.json --build $(SP_DIRECTED)/bench --jobs 4

# Compare the records of every port with release 1.3's over every bench run. Rows of different engines
# interleave freely on m_axis, and an abort cuts a frame wherever it meets it, so m_axis is compared row
# by row and an aborted frame's records as far as both sides sent them.
port-trace-sp: $(ERROR_CLEAR_DIR)/design.json $(SP_DIR)/design.json scripts/port_trace.py scripts/port_records.sv
	$(SP_TRACE_RUN) scripts/port_trace.py --records --by-row --reference $(ERROR_CLEAR_DIR)/design.json \
	  --candidate $(SP_DIR)/design.json --build $(PORT_TRACE_DIR)/sp

# copy the single-port sources into $(1) and apply demonstration patch $(2)
define SP_DEMO_COPY
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -R $(SP_SRC)/rtl $(SP_SRC)/tb $(1)/src/
	$(call APPLY_SPEED_PATCH,$(1),$(1)/src,$(2))
	$(call SP_DESIGN,$(SP_DIR)/design.json,$(SP_SRC),$(1)/src,$(1)/design.json)
endef

# Run entry $(2) of the bench on the copy of demonstration $(1). The run must fail, and its first
# error must be check $(4) in $(3), since the simulator goes on after a failed assertion and the bench
# may then fail a check of its own.
define SP_DEMO_RUN
	$(call SP_DEMO_COPY,$(SP_DEMO_DIR)/$(1),eco/single_port/$(1)_demo.patch)
	! $(SP_BENCH_RUN) scripts/bench_four_state.py --design $(SP_DEMO_DIR)/$(1)/design.json \
	  --build $(SP_DEMO_DIR)/$(1)/bench --test $(2) > $(SP_DEMO_DIR)/$(1)/bench.log 2>&1
	grep -E "^FAIL +$(2) " $(SP_DEMO_DIR)/$(1)/bench.log
	grep -m 1 -E "^ERROR: " $(SP_DEMO_DIR)/$(1)/bench/rtl_$(2).log | grep -E "$(3)\.sv:[0-9]+"
	grep -m 3 -B 1 -E "$(4)" $(SP_DEMO_DIR)/$(1)/bench/rtl_$(2).log
endef

single-port-starve-demo: $(SP_DIR)/design.json eco/single_port/starve_demo.patch
	$(call SP_DEMO_RUN,starve,tokens,edec_stage_ctrl,u_wait\[2\]\.grant_within_250_cycles)
	@echo "single-port-starve-demo: the grant wait check failed on the starved reader, as it must"

# The late read keeps every record, so the run must reach the bench's own verdict with no error but
# those of the handoff bound.
single-port-handoff-demo: $(SP_DIR)/design.json eco/single_port/handoff_demo.patch
	$(call SP_DEMO_RUN,handoff,modes,edec_handoff,link\[[0-3]\]\.context_within_6_cycles)
	grep -E "^SUMMARY .*errors=0" $(SP_DEMO_DIR)/handoff/bench/rtl_modes.log
	grep -x "BENCH PASS" $(SP_DEMO_DIR)/handoff/bench/rtl_modes.log
	! grep -E "Scope: " $(SP_DEMO_DIR)/handoff/bench/rtl_modes.log | grep -v "\.context_within_6_cycles$$"
	@echo "single-port-handoff-demo: the handoff bound failed on the write taken before the read, as it must"

single-port-sharing-demo: $(SP_DIR)/design.json eco/single_port/sharing_demo.patch
	$(call SP_DEMO_RUN,sharing,tokens,edec_stage_ctrl,staging read granted in a ring write cycle)
	@echo "single-port-sharing-demo: the port sharing check failed on the read beside a ring write, as it must"

# The late write keeps every record and every other check, so the run must reach the bench's own
# verdict with no error but those of ring_write_next_cycle.
single-port-write-demo: $(SP_DIR)/design.json eco/single_port/write_delay_demo.patch
	$(call SP_DEMO_RUN,write_delay,tokens,edec_stage_ctrl,ring_write_next_cycle)
	grep -E "^SUMMARY .*errors=0" $(SP_DEMO_DIR)/write_delay/bench/rtl_tokens.log
	grep -x "BENCH PASS" $(SP_DEMO_DIR)/write_delay/bench/rtl_tokens.log
	! grep -E "^ERROR: " $(SP_DEMO_DIR)/write_delay/bench/rtl_tokens.log \
	  | grep -v "staging ring write of the previous cycle is not on the port"
	! grep -E "Scope: " $(SP_DEMO_DIR)/write_delay/bench/rtl_tokens.log | grep -v "\.ring_write_next_cycle$$"
	@echo "single-port-write-demo: only the ring write check failed on the late write, as it must"

# The bench fails on the inverted bit as well, but the comparison must find it by itself.
port-trace-sp-demo: $(ERROR_CLEAR_DIR)/design.json $(SP_DIR)/design.json eco/single_port/flip_demo.patch
	$(call SP_DEMO_COPY,$(SP_DEMO_DIR)/flip,eco/single_port/flip_demo.patch)
	! $(SP_TRACE_RUN) scripts/port_trace.py --records --by-row --reference $(ERROR_CLEAR_DIR)/design.json \
	  --candidate $(SP_DEMO_DIR)/flip/design.json --build $(SP_DEMO_DIR)/flip/trace --test tokens --test modes \
	  > $(SP_DEMO_DIR)/flip/trace.log 2>&1
	grep -E "^FAIL +tokens +m_axis frame [0-9]+ row [0-9]+ record [0-9]+ differs" $(SP_DEMO_DIR)/flip/trace.log
	grep -E "^PORT TRACE FAIL " $(SP_DEMO_DIR)/flip/trace.log
	@echo "port-trace-sp-demo: the record comparison failed on the inverted bit, as it must"

single-port-demos: single-port-starve-demo single-port-sharing-demo single-port-write-demo single-port-handoff-demo \
  port-trace-sp-demo
