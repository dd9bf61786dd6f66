# Single-port derivative edec_sp of release 1.6

SP_FLOW := $(SP_DIR)/flow
SP_SYNTH := $(SP_DIR)/synth
SP_NETLIST := $(SP_SYNTH)/edec.v

# The flow's rules take the derivative's memories for the GDS merge and its 12 macros for the
# congestion summary.
SP_MAKE = $(MAKE) --no-print-directory FLOW_CONFIG=sp FLOW_DIR=$(SP_FLOW) FLOW_NETLIST=$(SP_NETLIST) MACROS="$(SP_MACROS)" \
  MACRO_COUNT=12
SP_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(SP_DIR)/design.json'))['files']))")

# the patched RTL with the compact derivative's clock gating, on the single-port memories' views
$(SP_NETLIST): $(SP_DIR)/design.json $(SDC_FILES) $(SYNTH_SCRIPTS)
	@mkdir -p $(SP_SYNTH)
	SYNTH_DIR=$(SP_SYNTH) RTL_FILES="$(SP_RTL)" CLOCK_GATE_EXCEPT="$(COMPACT_GATE_EXCEPT)" MACRO_MASTERS="$(SP_MACROS)" \
	  $(SYNTHESIZE) 2>&1 | tee $(SP_SYNTH)/synth.log

.PHONY: sp-synth sp sp-place sp-route-global
sp-synth: $(SP_NETLIST)

# placement, global route and the whole layout, each by the flow's own rules
sp-place: $(SP_NETLIST)
	$(SP_MAKE) place

sp-route-global: $(SP_NETLIST)
	$(SP_MAKE) route-global

sp: $(SP_NETLIST)
	$(SP_MAKE) layout

.PHONY: sp-check-floorplan sp-equivalence sp-early sp-ci-flow sp-congestion sp-picture sp-layout-picture sp-groups \
  sp-groups-final

# floorplan and scan check on the floorplan and on the placed design
sp-check-floorplan: sp-place
	$(SP_MAKE) check-floorplan

# equivalence of the placed netlist with the patched RTL
sp-equivalence: sp-place $(SP_DIR)/design.json
	SYNTH_DIR=$(SP_SYNTH) RTL_FILES="$(SP_RTL)" EQUIVALENCE_DIR=$(SP_DIR)/equivalence MACRO_MASTERS="$(SP_MACROS)" \
	  $(EQUIVALENCE) $(SP_FLOW)/5_dplace.v 2>&1 | tee $(SP_FLOW)/reports/equivalence.txt

# constraints and taps of the placed layout, by sign-off
sp-early: sp-place $(SP_DIR)/design.json
	signoff run signoff/edec_sp.toml --early $(SP_FLOW)/4_gplace.def --out $(BUILD)/signoff/edec_sp_early

sp-ci-flow: sp-check-floorplan sp-equivalence sp-early
	@echo "sp-ci-flow: passed"

# congestion map of the global route with its worst routing cells
sp-congestion: $(SP_NETLIST)
	$(SP_MAKE) congestion-global
	convert $(SP_FLOW)/reports/7_groute_congestion.png -resize 1215x -colors 16 PNG8:doc/congestion_sp.png

# pictures of the placed layout, cells and density
sp-picture: sp-place
	FLOW_CONFIG=sp FLOW_DIR=$(SP_FLOW) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 \
	  | tee $(SP_FLOW)/logs/picture.log
	convert $(SP_FLOW)/reports/5_dplace.png -resize 1400x -colors 16 PNG8:$(SP_FLOW)/reports/5_dplace_small.png

# slack by path group at global routing, on the flow's own estimate of sign-off's RC, and of the
# routed layout on its extracted parasitics of each corner
SP_GROUPS_RUN = FLOW_CONFIG=sp $(PLACE_AND_ROUTE) scripts/path_groups.tcl
SP_GROUPS_DIR = $(CHECK_DIR)/path_groups/edec_sp

sp-groups: sp-route-global
	@mkdir -p $(SP_GROUPS_DIR)
	GROUPS_LAYOUT=$(SP_FLOW)/7_groute.odb GROUPS_SPEF=global_routing GROUPS_SDC=constraints/edec_sp_func.sdc \
	  GROUPS_CORNER=slow GROUPS_REPORT=$(SP_GROUPS_DIR)/groute_slow.txt $(SP_GROUPS_RUN) > $(SP_GROUPS_DIR)/groute_slow.log 2>&1

sp-groups-final: sp
	@mkdir -p $(SP_GROUPS_DIR)
	GROUPS_LAYOUT=$(SP_FLOW)/final.def GROUPS_SPEF=$(SP_FLOW)/final_slow.spef GROUPS_SDC=constraints/edec_sp_func.sdc \
	  GROUPS_CORNER=slow GROUPS_REPORT=$(SP_GROUPS_DIR)/final_slow.txt $(SP_GROUPS_RUN) > $(SP_GROUPS_DIR)/final_slow.log 2>&1
	GROUPS_LAYOUT=$(SP_FLOW)/final.def GROUPS_SPEF=$(SP_FLOW)/final_fast.spef GROUPS_SDC=constraints/edec_sp_func.sdc \
	  GROUPS_CORNER=fast GROUPS_NEAR=0.1 GROUPS_REPORT=$(SP_GROUPS_DIR)/final_fast.txt $(SP_GROUPS_RUN) > $(SP_GROUPS_DIR)/final_fast.log 2>&1

# picture of the routed layout, with the spare clusters marked
sp-layout-picture: sp spare-report-sp
	FLOW_CONFIG=sp FLOW_DIR=$(SP_FLOW) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl 2>&1 \
	  | tee $(SP_FLOW)/reports/layout_picture.log
	scripts/mark_spares.py --clusters $(SPARE_REPORT_DIR)/edec_sp.tsv --die 3522.96 880.74 \
	  $(SP_FLOW)/reports/final.png $(SP_FLOW)/reports/final_spares.png
	convert $(SP_FLOW)/reports/final_spares.png -resize 1215x -colors 16 PNG8:doc/layout_sp.png

# own checks of the routed derivative, on the parasitics of each corner as sign-off scales them
.PHONY: outline-sp scan-shift-sp clock-report-sp spare-report-sp power-breakdown-sp four-state-sp handoff-report-sp \
  cell-area-sp pins-sp compare-pins-sp own-checks-sp

outline-sp: sp scripts/check_floorplan.tcl
	CHECK_DEF=$(SP_FLOW)/final.def CHECK_STAGE=final EAST_CUT=0 FLOW_CONFIG=sp $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(SP_FLOW)/reports/check_final.txt

scan-shift-sp: sp
	scripts/scan_shift.py --netlist $(SP_FLOW)/final.v --chains $(SP_FLOW)/scan_chains.tsv --build $(CHECK_DIR)/scan_shift_sp

clock-report-sp: sp
	FLOW_CONFIG=sp scripts/clock_report.sh -out $(CHECK_DIR)/clock_sp $(SP_FLOW)/final.def $(SP_FLOW)/final_slow.spef \
	  $(SP_FLOW)/final_fast.spef

spare-report-sp: sp scripts/spare_report.tcl flow/spare_report.tcl
	@mkdir -p $(SPARE_REPORT_DIR)
	SPARE_DEF=$(SP_FLOW)/final.def SPARE_REPORT=$(SPARE_REPORT_DIR)/edec_sp.txt FLOW_CONFIG=sp $(OPENROAD) scripts/spare_report.tcl

# power by unit and class, with the typical views of the derivative's own memories
SP_POWER_LIBERTY = $(CELL_AREA_LIBERTY) $(SP_MACROS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_typ_1p20V_25C.lib)

power-breakdown-sp: sp
	@mkdir -p $(CHECK_DIR)/power
	scripts/power_breakdown.py $(SP_POWER_LIBERTY:%=--liberty %) --instances $(BUILD)/signoff/edec_sp/power/instances.tsv \
	  --netlist $(SP_FLOW)/final.v --json $(CHECK_DIR)/power/edec_sp.json | tee $(CHECK_DIR)/power/edec_sp.txt

# The copy's RTL has other memory wrappers than design.json lists, so the netlist runs alone.
four-state-sp: $(SP_NETLIST) $(SP_DIR)/design.json
	BENCH_MODELS=$(SP_MODELS) FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/four_state.py --netlist $(SP_NETLIST) --no-rtl \
	  --build $(CHECK_DIR)/four_state_sp

SP_HANDOFF_DIR = $(CHECK_DIR)/handoff/edec_sp
handoff-report-sp: sp scripts/handoff_report.tcl
	@mkdir -p $(SP_HANDOFF_DIR)
	HANDOFF_LAYOUT=$(SP_FLOW)/final.def HANDOFF_SPEF=$(SP_FLOW)/final_slow.spef HANDOFF_CORNER=slow \
	  HANDOFF_REPORT=$(SP_HANDOFF_DIR)/slow.txt FLOW_CONFIG=sp $(OPENROAD) -threads 2 scripts/handoff_report.tcl 2>&1 \
	  | tee $(SP_HANDOFF_DIR)/slow.log | grep handoff_report
	HANDOFF_LAYOUT=$(SP_FLOW)/final.def HANDOFF_SPEF=$(SP_FLOW)/final_fast.spef HANDOFF_CORNER=fast \
	  HANDOFF_REPORT=$(SP_HANDOFF_DIR)/fast.txt FLOW_CONFIG=sp $(OPENROAD) -threads 2 scripts/handoff_report.tcl 2>&1 \
	  | tee $(SP_HANDOFF_DIR)/fast.log | grep handoff_report

cell-area-sp: sp
	$(MAKE) cell-area LAYOUT_DIR=$(SP_FLOW) CELL_AREA_NAME=edec_sp

# The derivative's pins keep edec_compact's edges, layers and order, at positions of their own.
pins-sp: sp scripts/write_pins.tcl
	@mkdir -p $(PINS_CHECK_DIR)
	PINS_DB=$(SP_FLOW)/final.odb PINS_FILE=pins/edec_sp.pins.csv $(PLACE_AND_ROUTE) scripts/write_pins.tcl 2>&1 \
	  | tee $(PINS_CHECK_DIR)/pins_sp.log

compare-pins-sp: pins-sp scripts/compare_pins.py
	scripts/compare_pins.py --same-order pins/edec_compact.pins.csv pins/edec_sp.pins.csv 2>&1 \
	  | tee $(PINS_CHECK_DIR)/compare_sp.txt

# Show the comparison failing where one west pin takes the next pin's place in the order.
.PHONY: compare-pins-sp-demo
compare-pins-sp-demo: scripts/compare_pins.py
	@mkdir -p $(PINS_CHECK_DIR)/demo
	awk -F, 'BEGIN { OFS = "," } $$2 == "rst_n" { $$6 = $$6 + 1 } { print }' pins/edec_sp.pins.csv \
	  > $(PINS_CHECK_DIR)/demo/order.pins.csv
	! scripts/compare_pins.py --same-order pins/edec_compact.pins.csv $(PINS_CHECK_DIR)/demo/order.pins.csv \
	  > $(PINS_CHECK_DIR)/demo/same_order.log 2>&1
	grep "west pin rst_n: order" $(PINS_CHECK_DIR)/demo/same_order.log
	@echo "compare-pins-sp-demo: the comparison failed on the pin out of order, as it must"

# the flow's setup slack against sign-off's on sign-off's worst 20 endpoints
SP_SIGNOFF_STA = $(BUILD)/signoff/edec_sp/timing/func/slow_1p08V_125C/sta.tsv
.PHONY: compare-slack-sp sram-slack-sp
compare-slack-sp: sp scripts/compare_slack.py
	@mkdir -p $(CHECK_DIR)/compare_slack
	scripts/compare_slack.py --signoff $(SP_SIGNOFF_STA) --flow $(SP_FLOW)/reports/final_endpoints.tsv \
	  | tee $(CHECK_DIR)/compare_slack/edec_sp.txt

# setup and hold at the SRAM inputs apart from the rest, on the derivative's own extraction
sram-slack-sp: sp
	$(MAKE) sram-slack FLOW_CONFIG=sp SRAM_SLACK_NAME=edec_sp SRAM_SLACK_LAYOUT=$(SP_FLOW)/final.def \
	  SRAM_SLACK_SDC=constraints/edec_sp_func.sdc SRAM_SLACK_SPEF_SLOW=$(SP_FLOW)/final_slow.spef \
	  SRAM_SLACK_SPEF_FAST=$(SP_FLOW)/final_fast.spef

own-checks-sp: sp
	$(MAKE) -k outline-sp scan-shift-sp clock-report-sp spare-report-sp power-breakdown-sp four-state-sp \
	  handoff-report-sp cell-area-sp sp-groups-final compare-slack-sp sram-slack-sp
	$(MAKE) compare-pins-sp

# hand-off views of the derivative, with its pin file
.PHONY: views-sp
views-sp: sp pins-sp
	$(MAKE) views PINS_REQUIRED=1 FLOW_CONFIG=sp VIEW_FLOW_DIR=$(SP_FLOW) SYNTH_NETLIST=$(SP_NETLIST) \
	  VIEW_NAME=edec_sp VIEW_FUNC_SDC=constraints/edec_sp_func.sdc
