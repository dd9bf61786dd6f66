# Port trace comparison between two builds of the RTL

PORT_TRACE_DIR := $(BUILD)/port_trace
PORT_TRACE_DELAY := $(PORT_TRACE_DIR)/delay

.PHONY: port-trace-fast port-trace-self port-trace-demo

# the speed grade against release 1.3, over every bench entry
port-trace-fast: $(ERROR_CLEAR_DIR)/design.json $(SPEED_DIR)/design.json
	PORT_TRACE_SIM="$(PORT_TRACE_SIM)" scripts/port_trace.py --reference $(ERROR_CLEAR_DIR)/design.json \
	  --candidate $(SPEED_DIR)/design.json --build $(PORT_TRACE_DIR)/fast

# release 1.3 against itself
port-trace-self: $(ERROR_CLEAR_DIR)/design.json
	PORT_TRACE_SIM="$(PORT_TRACE_SIM)" scripts/port_trace.py --reference $(ERROR_CLEAR_DIR)/design.json \
	  --candidate $(ERROR_CLEAR_DIR)/design.json --build $(PORT_TRACE_DIR)/self

# copy release 1.3's RTL and delay one coefficient record
$(PORT_TRACE_DELAY)/design.json: $(ERROR_CLEAR_DIR)/design.json scripts/port_trace_delay.patch
	rm -rf $(PORT_TRACE_DELAY)
	mkdir -p $(PORT_TRACE_DELAY)/src
	cp -R $(ERROR_CLEAR_SRC)/rtl $(PORT_TRACE_DELAY)/src/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(PORT_TRACE_DELAY)/src \
	  -i $(abspath scripts/port_trace_delay.patch)
	python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	design["files"] = [name.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1) for name in design["files"]]; \
	json.dump(design, open(sys.argv[4], "w"), indent=2); \
	open(sys.argv[4], "a").write("\n")' $< $(ERROR_CLEAR_SRC) $(PORT_TRACE_DELAY)/src $@

# The bench keeps passing this mutant, so only the trace comparison can fail it.
port-trace-demo: $(ERROR_CLEAR_DIR)/design.json $(PORT_TRACE_DELAY)/design.json
	@mkdir -p $(PORT_TRACE_DIR)
	! PORT_TRACE_SIM="$(PORT_TRACE_SIM)" scripts/port_trace.py --reference $(ERROR_CLEAR_DIR)/design.json \
	  --candidate $(PORT_TRACE_DELAY)/design.json --build $(PORT_TRACE_DIR)/demo > $(PORT_TRACE_DIR)/demo.log 2>&1
	grep -E "^FAIL +[a-z0-9_]+ +first difference at record [0-9]+ .*m_axis_tvalid reference 1 candidate 0" $(PORT_TRACE_DIR)/demo.log
	grep -E "^ +candidate bench: " $(PORT_TRACE_DIR)/demo.log
	grep -E "^PORT TRACE FAIL " $(PORT_TRACE_DIR)/demo.log
	rm -f $(PORT_TRACE_DIR)/demo/*.trace
	@echo "port-trace-demo: the comparison failed on the delayed record, as it must"
