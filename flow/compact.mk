# Compact derivative edec_compact of release 1.4: release 1.3's RTL, synthesized on its own and laid
# out by the flow's own stages with the settings of flow/compact.tcl, in a folder of its own

COMPACT_BUILD := $(BUILD)/compact
COMPACT_DIR := $(COMPACT_BUILD)/flow
COMPACT_SYNTH := $(COMPACT_BUILD)/synth
COMPACT_NETLIST := $(COMPACT_SYNTH)/edec.v
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_CONFIG=compact FLOW_DIR=$(COMPACT_DIR) FLOW_NETLIST=$(COMPACT_NETLIST)
COMPACT_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(ERROR_CLEAR_DIR)/design.json'))['files']))")

# Release 1.3's RTL, synthesized by the flow's own script with release 1.3's clock gating. The
# synthesis of the changed RTL alone gates the 69 bits of the stream input's spare beat, which
# release 1.3's layouts hold ungated. They are fab_clk's port registers, and a gate there puts
# them up to 0.9 ns later than the others (run compact1).
COMPACT_GATE_EXCEPT := $(CLOCK_GATE_EXCEPT) u_stream_in.u_fab.spare_beat*

$(COMPACT_NETLIST): $(ERROR_CLEAR_DIR)/design.json $(SDC_FILES) $(SYNTH_SCRIPTS)
	@mkdir -p $(COMPACT_SYNTH)
	SYNTH_DIR=$(COMPACT_SYNTH) RTL_FILES="$(COMPACT_RTL)" CLOCK_GATE_EXCEPT="$(COMPACT_GATE_EXCEPT)" \
	  $(SYNTHESIZE) 2>&1 | tee $(COMPACT_SYNTH)/synth.log

.PHONY: compact-synth
compact-synth: $(COMPACT_NETLIST)

.PHONY: compact compact-place compact-route-global compact-check-floorplan compact-equivalence compact-early \
  compact-ci-flow compact-congestion compact-picture compact-layout-picture

# placement, global route and the whole layout, each by the flow's own rules
compact-place: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) place

compact-route-global: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) route-global

compact: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) layout

# floorplan and scan check on the floorplan and on the placed design
compact-check-floorplan: compact-place
	$(COMPACT_MAKE) check-floorplan

# equivalence of the placed netlist with release 1.3's RTL
compact-equivalence: compact-place $(ERROR_CLEAR_DIR)/design.json
	SYNTH_DIR=$(COMPACT_SYNTH) RTL_FILES="$(COMPACT_RTL)" EQUIVALENCE_DIR=$(COMPACT_BUILD)/equivalence \
	  $(EQUIVALENCE) $(COMPACT_DIR)/5_dplace.v 2>&1 | tee $(COMPACT_DIR)/reports/equivalence.txt

# constraints and taps of the placed layout, by sign-off
compact-early: compact-place $(ERROR_CLEAR_DIR)/design.json
	signoff run signoff/edec_compact.toml --early $(COMPACT_DIR)/4_gplace.def --out $(BUILD)/signoff/edec_compact_early

compact-ci-flow: compact-check-floorplan compact-equivalence compact-early
	@echo "compact-ci-flow: passed"

# congestion map of the global route with its worst routing cells
compact-congestion: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) congestion-global
	convert $(COMPACT_DIR)/reports/7_groute_congestion.png -resize 1215x -colors 16 PNG8:doc/congestion_compact.png

# pictures of the placed and the routed layout
compact-picture: compact-place
	FLOW_CONFIG=compact FLOW_DIR=$(COMPACT_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 \
	  | tee $(COMPACT_DIR)/logs/picture.log
	convert $(COMPACT_DIR)/reports/5_dplace.png -resize 1400x -colors 16 PNG8:$(COMPACT_DIR)/reports/5_dplace_small.png

compact-layout-picture: compact spare-report-compact
	FLOW_CONFIG=compact FLOW_DIR=$(COMPACT_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl 2>&1 \
	  | tee $(COMPACT_DIR)/reports/layout_picture.log
	scripts/mark_spares.py --clusters $(SPARE_REPORT_DIR)/edec_compact.tsv --die 3674.16 918.54 \
	  $(COMPACT_DIR)/reports/final.png $(COMPACT_DIR)/reports/final_spares.png
	convert $(COMPACT_DIR)/reports/final_spares.png -resize 1215x -colors 16 PNG8:doc/layout_compact.png

# own checks of the routed derivative: outline, scan shift, clock, spares, power, four-state reset
.PHONY: outline-compact scan-shift-compact clock-report-compact spare-report-compact power-breakdown-compact \
  four-state-compact handoff-report-compact cell-area-compact pins-compact own-checks-compact

outline-compact: compact scripts/check_floorplan.tcl
	CHECK_DEF=$(COMPACT_DIR)/final.def CHECK_STAGE=final EAST_CUT=0 FLOW_CONFIG=compact $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(COMPACT_DIR)/reports/check_final.txt

scan-shift-compact: compact
	scripts/scan_shift.py --netlist $(COMPACT_DIR)/final.v --chains $(COMPACT_DIR)/scan_chains.tsv --build $(CHECK_DIR)/scan_shift_compact

clock-report-compact: compact
	scripts/clock_report.sh -out $(CHECK_DIR)/clock_compact $(COMPACT_DIR)/final.def $(COMPACT_DIR)/final.spef $(COMPACT_DIR)/final.spef

spare-report-compact: compact scripts/spare_report.tcl flow/spare_report.tcl
	@mkdir -p $(SPARE_REPORT_DIR)
	SPARE_DEF=$(COMPACT_DIR)/final.def SPARE_REPORT=$(SPARE_REPORT_DIR)/edec_compact.txt FLOW_CONFIG=compact \
	  $(OPENROAD) scripts/spare_report.tcl

power-breakdown-compact: compact
	@mkdir -p $(CHECK_DIR)/power
	$(POWER_BREAKDOWN) --instances $(BUILD)/signoff/edec_compact/power/instances.tsv --netlist $(COMPACT_DIR)/final.v \
	  --json $(CHECK_DIR)/power/edec_compact.json | tee $(CHECK_DIR)/power/edec_compact.txt

four-state-compact: $(COMPACT_NETLIST) $(ERROR_CLEAR_DIR)/design.json
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/four_state.py --netlist $(COMPACT_NETLIST) --source-root $(ERROR_CLEAR_SRC)

pins-compact: compact scripts/write_pins.tcl
	@mkdir -p $(PINS_CHECK_DIR)
	PINS_DB=$(COMPACT_DIR)/final.odb PINS_FILE=pins/edec_compact.pins.csv $(PLACE_AND_ROUTE) scripts/write_pins.tcl 2>&1 \
	  | tee $(PINS_CHECK_DIR)/pins_compact.log

cell-area-compact: compact
	$(MAKE) cell-area LAYOUT_DIR=$(COMPACT_DIR) CELL_AREA_NAME=edec_compact

handoff-report-compact: compact
	$(MAKE) handoff-report LAYOUT_DIR=$(COMPACT_DIR) HANDOFF_DIR=$(CHECK_DIR)/handoff/edec_compact

own-checks-compact: compact
	$(MAKE) -k outline-compact scan-shift-compact clock-report-compact spare-report-compact power-breakdown-compact \
	  four-state-compact handoff-report-compact cell-area-compact
	$(MAKE) pins-compact

# hand-off views of the derivative, with its pin file
.PHONY: views-compact
views-compact: compact pins-compact
	$(MAKE) views PINS_REQUIRED=1 FLOW_CONFIG=compact VIEW_FLOW_DIR=$(COMPACT_DIR) SYNTH_NETLIST=$(COMPACT_NETLIST) \
	  VIEW_NAME=edec_compact
