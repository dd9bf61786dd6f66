# Port trace comparison between two builds of the RTL

PORT_TRACE_DIR := $(BUILD)/port_trace

.PHONY: port-trace-fast port-trace-self port-trace-demo

# the speed grade against release 1.3, over every bench entry
port-trace-fast: $(ERROR_CLEAR_DIR)/design.json $(SPEED_DIR)/design.json
	PORT_TRACE_SIM="$(PORT_TRACE_SIM)" scripts/port_trace.py --reference $(ERROR_CLEAR_DIR)/design.json \
	  --candidate $(SPEED_DIR)/design.json --build $(PORT_TRACE_DIR)/fast

# release 1.3 against itself
port-trace-self: $(ERROR_CLEAR_DIR)/design.json
	PORT_TRACE_SIM="$(PORT_TRACE_SIM)" scripts/port_trace.py --reference $(ERROR_CLEAR_DIR)/design.json \
	  --candidate $(ERROR_CLEAR_DIR)/design.json --build $(PORT_TRACE_DIR)/self

# copy the speed grade's RTL and hold each macroblock's first token for a cycle
PORT_TRACE_DEMO := $(PORT_TRACE_DIR)/first_token

$(PORT_TRACE_DEMO)/src/applied: $(SPEED_SRC)/applied eco/speed_grade/trace_demo.patch
	rm -rf $(PORT_TRACE_DEMO)
	mkdir -p $(PORT_TRACE_DEMO)/src
	cp -R $(SPEED_SRC)/rtl $(SPEED_SRC)/tb $(PORT_TRACE_DEMO)/src/
	$(call APPLY_SPEED_PATCH,$(PORT_TRACE_DEMO),$(PORT_TRACE_DEMO)/src,eco/speed_grade/trace_demo.patch)
	touch $@

$(PORT_TRACE_DEMO)/design.json: $(SPEED_DIR)/design.json $(PORT_TRACE_DEMO)/src/applied
	$(call SPEED_DESIGN,$(SPEED_DIR)/design.json,$(SPEED_SRC),$(PORT_TRACE_DEMO)/src,$@)

# The bench keeps passing this mutant, so only the trace comparison can fail it.
port-trace-demo: $(ERROR_CLEAR_DIR)/design.json $(PORT_TRACE_DEMO)/design.json
	@mkdir -p $(PORT_TRACE_DIR)
	! PORT_TRACE_SIM="$(PORT_TRACE_SIM)" scripts/port_trace.py --reference $(ERROR_CLEAR_DIR)/design.json \
	  --candidate $(PORT_TRACE_DEMO)/design.json --build $(PORT_TRACE_DIR)/demo > $(PORT_TRACE_DIR)/demo.log 2>&1
	grep -E "^FAIL +tokens +first difference at record [0-9]+ .*m_axis_tvalid reference 1 candidate 0" $(PORT_TRACE_DIR)/demo.log
	grep -E "^PORT TRACE FAIL .* the bench passed on the candidate in 12 of 12" $(PORT_TRACE_DIR)/demo.log
	! grep -l -E "^ERROR: " $(PORT_TRACE_DIR)/demo/*_candidate.log
	rm -f $(PORT_TRACE_DIR)/demo/*.trace
	@echo "port-trace-demo: the comparison failed on the late first token, as it must"
