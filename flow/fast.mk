# Speed grade edec_fast of release 1.5: release 1.3's RTL with the speed grade patches,
# synthesized at 7.692 ns and laid out by the flow's own stages with the settings of flow/fast.tcl

FAST_BUILD := $(BUILD)/fast
FAST_DIR := $(FAST_BUILD)/flow
FAST_SYNTH := $(FAST_BUILD)/synth
FAST_NETLIST := $(FAST_SYNTH)/edec.v
FAST_MAKE = $(MAKE) --no-print-directory FLOW_CONFIG=fast FLOW_DIR=$(FAST_DIR) FLOW_NETLIST=$(FAST_NETLIST)
FAST_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(SPEED_DIR)/design.json'))['files']))")

# the patched RTL at the speed grade's clock, with the compact derivative's clock gating
$(FAST_NETLIST): $(SPEED_DIR)/design.json $(SDC_FILES) $(SYNTH_SCRIPTS)
	@mkdir -p $(FAST_SYNTH)
	SYNTH_DIR=$(FAST_SYNTH) RTL_FILES="$(FAST_RTL)" CLOCK_GATE_EXCEPT="$(COMPACT_GATE_EXCEPT)" \
	  SYNTH_SDC=constraints/edec_fast_synth.sdc $(SYNTHESIZE) 2>&1 | tee $(FAST_SYNTH)/synth.log

.PHONY: fast-synth fast fast-place fast-route-global
fast-synth: $(FAST_NETLIST)

# placement, global route and the whole layout, each by the flow's own rules
fast-place: $(FAST_NETLIST)
	$(FAST_MAKE) place

fast-route-global: $(FAST_NETLIST)
	$(FAST_MAKE) route-global

fast: $(FAST_NETLIST)
	$(FAST_MAKE) layout

.PHONY: fast-check-floorplan fast-equivalence fast-early fast-ci-flow fast-congestion fast-layout-picture fast-groups

# floorplan and scan check on the floorplan and on the placed design
fast-check-floorplan: fast-place
	$(FAST_MAKE) check-floorplan

# equivalence of the placed netlist with the patched RTL
fast-equivalence: fast-place $(SPEED_DIR)/design.json
	SYNTH_DIR=$(FAST_SYNTH) RTL_FILES="$(FAST_RTL)" EQUIVALENCE_DIR=$(FAST_BUILD)/equivalence \
	  $(EQUIVALENCE) $(FAST_DIR)/5_dplace.v 2>&1 | tee $(FAST_DIR)/reports/equivalence.txt

# constraints and taps of the placed layout, by sign-off
fast-early: fast-place $(SPEED_DIR)/design.json
	signoff run signoff/edec_fast.toml --early $(FAST_DIR)/4_gplace.def --out $(BUILD)/signoff/edec_fast_early

fast-ci-flow: fast-check-floorplan fast-equivalence fast-early
	@echo "fast-ci-flow: passed"

# congestion map of the global route with its worst routing cells
fast-congestion: $(FAST_NETLIST)
	$(FAST_MAKE) congestion-global
	convert $(FAST_DIR)/reports/7_groute_congestion.png -resize 1215x -colors 16 PNG8:doc/congestion_fast.png

# slack by path group at global routing, on the flow's own estimate of sign-off's RC, and of the
# routed layout on its extracted parasitics of each corner
GROUPS_RUN = FLOW_CONFIG=fast $(PLACE_AND_ROUTE) scripts/path_groups.tcl
FAST_GROUPS_DIR = $(CHECK_DIR)/path_groups/edec_fast

fast-groups: fast-route-global
	@mkdir -p $(FAST_GROUPS_DIR)
	GROUPS_LAYOUT=$(FAST_DIR)/7_groute.odb GROUPS_SPEF=global_routing GROUPS_SDC=constraints/edec_fast_func.sdc \
	  GROUPS_CORNER=slow GROUPS_REPORT=$(FAST_GROUPS_DIR)/groute_slow.txt $(GROUPS_RUN) > $(FAST_GROUPS_DIR)/groute_slow.log 2>&1

fast-groups-final: fast
	@mkdir -p $(FAST_GROUPS_DIR)
	GROUPS_LAYOUT=$(FAST_DIR)/final.def GROUPS_SPEF=$(FAST_DIR)/final_slow.spef GROUPS_SDC=constraints/edec_fast_func.sdc \
	  GROUPS_CORNER=slow GROUPS_REPORT=$(FAST_GROUPS_DIR)/final_slow.txt $(GROUPS_RUN) > $(FAST_GROUPS_DIR)/final_slow.log 2>&1
	GROUPS_LAYOUT=$(FAST_DIR)/final.def GROUPS_SPEF=$(FAST_DIR)/final_fast.spef GROUPS_SDC=constraints/edec_fast_func.sdc \
	  GROUPS_CORNER=fast GROUPS_NEAR=0.1 GROUPS_REPORT=$(FAST_GROUPS_DIR)/final_fast.txt $(GROUPS_RUN) > $(FAST_GROUPS_DIR)/final_fast.log 2>&1

# Show the report failing on a layout whose parasitics are missing.
fast-groups-demo: fast
	@mkdir -p $(FAST_GROUPS_DIR)/demo
	! GROUPS_LAYOUT=$(FAST_DIR)/final.def GROUPS_SPEF=$(FAST_GROUPS_DIR)/demo/none.spef GROUPS_SDC=constraints/edec_fast_func.sdc \
	  GROUPS_CORNER=slow GROUPS_REPORT=$(FAST_GROUPS_DIR)/demo/report.txt $(GROUPS_RUN) > $(FAST_GROUPS_DIR)/demo/demo.log 2>&1
	grep "path_groups: FAIL missing" $(FAST_GROUPS_DIR)/demo/report.txt
	@echo "fast-groups-demo: the report failed without parasitics, as it must"

# picture of the routed layout, with the spare clusters marked
fast-layout-picture: fast spare-report-fast
	FLOW_CONFIG=fast FLOW_DIR=$(FAST_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl 2>&1 \
	  | tee $(FAST_DIR)/reports/layout_picture.log
	scripts/mark_spares.py --clusters $(SPARE_REPORT_DIR)/edec_fast.tsv --die 3674.16 918.54 \
	  $(FAST_DIR)/reports/final.png $(FAST_DIR)/reports/final_spares.png
	convert $(FAST_DIR)/reports/final_spares.png -resize 1215x -colors 16 PNG8:doc/layout_fast.png

# own checks of the routed speed grade, on the parasitics of each corner as sign-off scales them
.PHONY: outline-fast scan-shift-fast clock-report-fast spare-report-fast power-breakdown-fast four-state-fast \
  handoff-report-fast cell-area-fast pins-fast compare-pins-fast port-trace-check own-checks-fast

outline-fast: fast scripts/check_floorplan.tcl
	CHECK_DEF=$(FAST_DIR)/final.def CHECK_STAGE=final EAST_CUT=0 FLOW_CONFIG=fast $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FAST_DIR)/reports/check_final.txt

scan-shift-fast: fast
	scripts/scan_shift.py --netlist $(FAST_DIR)/final.v --chains $(FAST_DIR)/scan_chains.tsv --build $(CHECK_DIR)/scan_shift_fast

clock-report-fast: fast
	scripts/clock_report.sh -out $(CHECK_DIR)/clock_fast $(FAST_DIR)/final.def $(FAST_DIR)/final_slow.spef $(FAST_DIR)/final_fast.spef

spare-report-fast: fast scripts/spare_report.tcl flow/spare_report.tcl
	@mkdir -p $(SPARE_REPORT_DIR)
	SPARE_DEF=$(FAST_DIR)/final.def SPARE_REPORT=$(SPARE_REPORT_DIR)/edec_fast.txt FLOW_CONFIG=fast \
	  $(OPENROAD) scripts/spare_report.tcl

power-breakdown-fast: fast
	@mkdir -p $(CHECK_DIR)/power
	$(POWER_BREAKDOWN) --instances $(BUILD)/signoff/edec_fast/power/instances.tsv --netlist $(FAST_DIR)/final.v \
	  --json $(CHECK_DIR)/power/edec_fast.json | tee $(CHECK_DIR)/power/edec_fast.txt

four-state-fast: $(FAST_NETLIST) $(SPEED_DIR)/design.json
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/four_state.py --netlist $(FAST_NETLIST) --source-root $(SPEED_SRC)

FAST_HANDOFF_DIR = $(CHECK_DIR)/handoff/edec_fast
handoff-report-fast: fast scripts/handoff_report.tcl
	@mkdir -p $(FAST_HANDOFF_DIR)
	HANDOFF_LAYOUT=$(FAST_DIR)/final.def HANDOFF_SPEF=$(FAST_DIR)/final_slow.spef HANDOFF_CORNER=slow \
	  HANDOFF_REPORT=$(FAST_HANDOFF_DIR)/slow.txt FLOW_CONFIG=fast $(OPENROAD) -threads 2 scripts/handoff_report.tcl 2>&1 \
	  | tee $(FAST_HANDOFF_DIR)/slow.log | grep handoff_report
	HANDOFF_LAYOUT=$(FAST_DIR)/final.def HANDOFF_SPEF=$(FAST_DIR)/final_fast.spef HANDOFF_CORNER=fast \
	  HANDOFF_REPORT=$(FAST_HANDOFF_DIR)/fast.txt FLOW_CONFIG=fast $(OPENROAD) -threads 2 scripts/handoff_report.tcl 2>&1 \
	  | tee $(FAST_HANDOFF_DIR)/fast.log | grep handoff_report

cell-area-fast: fast
	$(MAKE) cell-area LAYOUT_DIR=$(FAST_DIR) CELL_AREA_NAME=edec_fast

# the speed grade's pins against the compact derivative's, which must not move on any edge
pins-fast: fast scripts/write_pins.tcl
	@mkdir -p $(PINS_CHECK_DIR)
	PINS_DB=$(FAST_DIR)/final.odb PINS_FILE=pins/edec_fast.pins.csv $(PLACE_AND_ROUTE) scripts/write_pins.tcl 2>&1 \
	  | tee $(PINS_CHECK_DIR)/pins_fast.log

compare-pins-fast: pins-fast scripts/compare_pins.py
	scripts/compare_pins.py --same-outline pins/edec_compact.pins.csv pins/edec_fast.pins.csv 2>&1 \
	  | tee $(PINS_CHECK_DIR)/compare_fast.txt

# Show the comparison failing where the outline's east edge moves, as the second revision's does.
.PHONY: compare-pins-fast-demo
compare-pins-fast-demo: scripts/compare_pins.py
	@mkdir -p $(PINS_CHECK_DIR)/demo
	! scripts/compare_pins.py --same-outline pins/edec.pins.csv pins/edec_rev2.pins.csv > $(PINS_CHECK_DIR)/demo/same_outline.log 2>&1
	grep "die: the east edge moved" $(PINS_CHECK_DIR)/demo/same_outline.log
	@echo "compare-pins-fast-demo: the comparison failed on the cut outline, as it must"

# every output port of the patched RTL against release 1.3's over every bench run
port-trace-check: port-trace-fast

# the flow's setup slack against sign-off's on sign-off's worst 20 endpoints
FAST_SIGNOFF_STA = $(BUILD)/signoff/edec_fast/timing/func/slow_1p08V_125C/sta.tsv
.PHONY: compare-slack-fast compare-slack-fast-demo
compare-slack-fast: fast scripts/compare_slack.py
	@mkdir -p $(CHECK_DIR)/compare_slack
	scripts/compare_slack.py --signoff $(FAST_SIGNOFF_STA) --flow $(FAST_DIR)/reports/final_endpoints.tsv \
	  | tee $(CHECK_DIR)/compare_slack/edec_fast.txt

# Show the comparison failing where the flow's list lacks one of sign-off's worst endpoints.
compare-slack-fast-demo: fast scripts/compare_slack.py
	@mkdir -p $(CHECK_DIR)/compare_slack/demo
	tail -n +2 $(FAST_DIR)/reports/final_endpoints.tsv > $(CHECK_DIR)/compare_slack/demo/short.tsv
	! scripts/compare_slack.py --signoff $(FAST_SIGNOFF_STA) --flow $(CHECK_DIR)/compare_slack/demo/short.tsv \
	  > $(CHECK_DIR)/compare_slack/demo/demo.log 2>&1
	grep "FAIL the flow lists no slack" $(CHECK_DIR)/compare_slack/demo/demo.log
	@echo "compare-slack-fast-demo: the comparison failed on the short list, as it must"

own-checks-fast: fast
	$(MAKE) -k outline-fast scan-shift-fast clock-report-fast spare-report-fast power-breakdown-fast \
	  four-state-fast handoff-report-fast cell-area-fast fast-groups-final port-trace-check compare-slack-fast
	$(MAKE) compare-pins-fast

# hand-off views of the speed grade, with its pin file
.PHONY: views-fast
views-fast: fast pins-fast
	$(MAKE) views PINS_REQUIRED=1 FLOW_CONFIG=fast VIEW_FLOW_DIR=$(FAST_DIR) SYNTH_NETLIST=$(FAST_NETLIST) \
	  VIEW_NAME=edec_fast VIEW_FUNC_SDC=constraints/edec_fast_func.sdc
