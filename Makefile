# Kettledrum-EDEC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)
# A configuration other than edec names its settings file in FLOW_CONFIG and its netlist in FLOW_NETLIST.
FLOW_CONFIG ?=
FLOW_NETLIST ?= $(SYNTH_DIR)/edec.v
FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl flow/lefs.tcl $(if $(FLOW_CONFIG),flow/$(FLOW_CONFIG).tcl)

export SYNTH_DIR FLOW_DIR RTL_FILES FLOW_CONFIG FLOW_NETLIST

# routed layouts that the own checks, pin files and views read: the bases, or others by override
LAYOUT_DIR ?= $(FLOW_DIR)
LAYOUT_REV2_DIR ?= $(REV2_DIR)
export SYNTH_SDC := constraints/edec_synth.sdc

# the fewest register bits that share an enable and get a clock gate
export CLOCK_GATE_MIN_BITS := 2

# The merge's output and skid registers load in 98% of the cycles, so a gate there costs more than
# it saves: they keep their multiplexers.
export CLOCK_GATE_EXCEPT := u_coef_merge.m_axis_tdata* u_coef_merge.skid_*

include tools/tools.mk

# open tools and sign-off
OPENROAD := openroad -no_init -exit
EARLY_SIGNOFF := signoff run signoff/edec.toml --early

.PHONY: all synth floorplan scan pdn global-place detail-place place picture \
        stitch cts spares route-global route-detail finish gds layout layout-picture \
        check-floorplan check-floorplan-demo equivalence early ci-flow clean-flow

all: place

# synthesis
$(SYNTH_DIR)/edec.v: design.json $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPTS)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(SYNTHESIZE_UNITS) > $(SYNTH_DIR)/units.log 2>&1
	@cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_DIR)/edec.v

# floorplan: die, macros, pins and blockages
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_NETLIST) flow/floorplan.tcl flow/tracks.tcl $(FLOW_SETTINGS) $(SDC_FILES)
	@mkdir -p $(LOG_DIR)
	$(PLACE_AND_ROUTE) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/1_floorplan.log

floorplan: $(FLOW_DIR)/1_floorplan.odb

# scan flops
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl $(FLOW_SETTINGS)
	$(PLACE_AND_ROUTE) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/2_scan.log

scan: $(FLOW_DIR)/2_scan.odb

# power grid
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb flow/pdn.tcl flow/grid.tcl $(FLOW_SETTINGS)
	$(PLACE_AND_ROUTE) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

pdn: $(FLOW_DIR)/3_pdn.odb

# placement
$(FLOW_DIR)/4_gplace.odb: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl $(FLOW_SETTINGS) $(SDC_FILES)
	$(PLACE_AND_ROUTE) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/4_gplace.log
	@! grep -E $(PNR_UNMATCHED) $(LOG_DIR)/4_gplace.log || (echo "global placement: a constraint names nothing"; exit 1)

$(FLOW_DIR)/5_dplace.odb: $(FLOW_DIR)/4_gplace.odb flow/detail_place.tcl $(FLOW_SETTINGS) $(SDC_FILES)
	$(PLACE_AND_ROUTE) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/5_dplace.log

global-place: $(FLOW_DIR)/4_gplace.odb
detail-place: $(FLOW_DIR)/5_dplace.odb
place: detail-place

# scan chains stitched by location
LAYOUT_SETTINGS := $(FLOW_SETTINGS) flow/corners.tcl flow/fences.tcl flow/repairs.tcl

$(FLOW_DIR)/5_1_stitch.odb: $(FLOW_DIR)/5_dplace.odb flow/stitch.tcl $(LAYOUT_SETTINGS)
	$(PLACE_AND_ROUTE) flow/stitch.tcl 2>&1 | tee $(LOG_DIR)/5_1_stitch.log

stitch: $(FLOW_DIR)/5_1_stitch.odb

# clock trunk and trees, then timing repair at both corners
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_1_stitch.odb flow/cts.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	$(PLACE_AND_ROUTE) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/6_cts.log

cts: $(FLOW_DIR)/6_cts.odb

# spare cells in free space on a grid, tied and held
$(FLOW_DIR)/6_1_spares.odb: $(FLOW_DIR)/6_cts.odb flow/spares.tcl $(FLOW_SETTINGS)
	$(PLACE_AND_ROUTE) flow/spares.tcl 2>&1 | tee $(LOG_DIR)/6_1_spares.log

spares: $(FLOW_DIR)/6_1_spares.odb

# Global routing stops on overflow; detailed routing starts only from a routed database.
$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/6_1_spares.odb flow/route_global.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	$(PLACE_AND_ROUTE) flow/route_global.tcl 2>&1 | tee $(LOG_DIR)/7_groute.log

$(FLOW_DIR)/8_droute.odb: $(FLOW_DIR)/7_groute.odb flow/route_detail.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	$(PLACE_AND_ROUTE) flow/route_detail.tcl 2>&1 | tee $(LOG_DIR)/8_droute.log

route-global: $(FLOW_DIR)/7_groute.odb
route-detail: $(FLOW_DIR)/8_droute.odb

# The speed grade and the single-port derivative repair the routed layout's timing in a stage of
# their own (routed_repair in flow/fast.tcl and flow/sp.tcl), which finish then reads.
ROUTED_STAGE := $(if $(filter fast sp,$(FLOW_CONFIG)),8_1_repair,8_droute)

$(FLOW_DIR)/8_1_repair.odb: $(FLOW_DIR)/8_droute.odb flow/route_repair.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	$(PLACE_AND_ROUTE) flow/route_repair.tcl 2>&1 | tee $(LOG_DIR)/8_1_repair.log

# fillers, final database, DEF, netlist and extracted timing
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/$(ROUTED_STAGE).odb flow/finish.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	$(PLACE_AND_ROUTE) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/final.log

finish: $(FLOW_DIR)/final.odb

# GDS: the final DEF with the kit's drawn cells and SRAMs, merged by KLayout
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_VIEWS)/lef/%.lef)
GDS_CELLS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_VIEWS)/gds/%.gds)

# merge the final DEF of a layout folder into its GDS
MERGE_GDS = klayout -zz -r flow/gds.py -rd def=$(1)/final.def -rd out=$(1)/final.gds -rd tech=$(KIT_PLATFORM)/sg13g2.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd top=edec 2>&1 | tee $(1)/logs/gds.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(call MERGE_GDS,$(FLOW_DIR))

gds: $(FLOW_DIR)/final.gds
layout: gds

# second revision: the ECO on the first revision's routed layout
include eco/rev2/rev2.mk

# release 1.2: the status count ECO, its sources patched in a copy and its layout on both bases
include eco/frame_count/source.mk
include eco/frame_count/eco.mk
include eco/error_clear/source.mk
include eco/error_clear/bench.mk
include eco/error_clear/eco.mk

# release 1.4: the compact derivative, release 1.3's RTL laid out anew in a smaller die
include flow/compact.mk

# release 1.5: the speed grade, release 1.3's RTL with the speed grade patches at 130 MHz
include eco/speed_grade/source.mk
include flow/fast.mk
include scripts/port_trace.mk

# release 1.6: the single-port derivative, release 1.3's RTL with single-port memories
include eco/single_port/source.mk
include eco/single_port/bench.mk
include flow/sp.mk

# picture of the routed layout, with the spare clusters marked
layout-picture: $(LAYOUT_DIR)/final.odb flow/layout_picture.tcl scripts/mark_spares.py spare-report
	FLOW_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl 2>&1 | tee $(LAYOUT_DIR)/reports/layout_picture.log
	scripts/mark_spares.py --clusters $(SPARE_REPORT_DIR)/edec.tsv --die 4233.6 1058.4 \
	  $(LAYOUT_DIR)/reports/final.png $(LAYOUT_DIR)/reports/final_spares.png
	convert $(LAYOUT_DIR)/reports/final_spares.png -resize 1400x -colors 16 PNG8:doc/layout.png

# layout pictures from the placed DEF
picture: $(FLOW_DIR)/5_dplace.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	convert $(REPORT_DIR)/5_dplace.png -resize 1400x -colors 16 PNG8:doc/placed.png

# floorplan and scan check, on the scan stage's floorplan and on the placed design
PLACED_DEF ?= $(FLOW_DIR)/5_dplace.def

check-floorplan: $(FLOW_DIR)/5_dplace.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/2_scan.def CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORT_DIR)/check_floorplan.txt
	CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORT_DIR)/check_placed.txt

# Show the check failing on a copy of the placed design with engine 0's u_prob_hi turned to R0.
check-floorplan-demo: $(FLOW_DIR)/5_dplace.odb scripts/check_floorplan.tcl
	@mkdir -p $(FLOW_DIR)/demo
	sed -E '/u_engine.*0.*u_prob_hi.u_macro /s/ FS ;/ N ;/' $(PLACED_DEF) > $(FLOW_DIR)/demo/rotated.def
	! CHECK_DEF=$(FLOW_DIR)/demo/rotated.def CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/demo/rotated.log 2>&1
	grep FAIL $(FLOW_DIR)/demo/rotated.log
	@echo "check-floorplan-demo: the check failed on the rotated macro, as it must"

# equivalence of the placed netlist with the RTL
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/5_dplace.v
export EQUIVALENCE_DIR := $(BUILD)/equivalence

equivalence: $(FLOW_DIR)/5_dplace.odb
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) 2>&1 | tee $(REPORT_DIR)/equivalence.txt

# constraints and taps of the placed layout, by sign-off
EARLY_DEF ?= $(FLOW_DIR)/4_gplace.def

early: $(FLOW_DIR)/4_gplace.odb $(ERROR_CLEAR_DIR)/design.json
	$(EARLY_SIGNOFF) $(EARLY_DEF)

# landing checks of the flow: synthesis to placement, the floorplan check, equivalence, early sign-off
ci-flow: check-floorplan equivalence early
	@echo "ci-flow: passed"

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR)

# reference model, generated tables and test cases
.PHONY: tables cases model-check bench mutants ci

tables:
	python3 model/gen_tables.py

cases:
	python3 model/make_cases.py

model-check:
	python3 model/gen_tables.py --check
	python3 model/make_cases.py --check
	python3 model/check.py

# testbench, coverage and mutants, by sign-off
bench: $(ERROR_CLEAR_DIR)/design.json
	signoff run signoff/edec.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: $(ERROR_CLEAR_DIR)/design.json
	signoff run signoff/edec.toml --only coverage,mutants --out $(BUILD)/signoff/mutants

# landing checks: the README's test command
ci:
	bash scripts/ci.sh

# Formal checks of surviving mutants, each on the smallest module set that decides it: proofs of
# those that change no output, with the proofs of their neighbours' guarantees, and the
# counterexamples of those that do change one, each printed step by step.
.PHONY: formal-mutants formal-mutants-demo
MUTANT_DIR := tb/formal/mutants
MUTANT_BUILD := $(abspath $(BUILD))/formal/mutants
MUTANT_JOBS := engine_done frame_start token_one tree_waiting frame_bool fifo_clear coef_waiting merge_take freed_sync_reset
MUTANT_COMMON := $(MUTANT_DIR)/miter.tcl $(MUTANT_DIR)/cells.v $(MUTANT_DIR)/trace.py $(RTL_FILES)
TRACE_coef_waiting := rst_n gold.u_coef.start gold.u_coef.state gold.u_coef.waiting gate.u_coef.waiting \
  gold.u_coef.go gate.u_coef.go gold.bool_done gate.bool_done
TRACE_merge_take := rst_n abort rec_valid gold.take gate.take gold.last_grant gate.last_grant \
  gold.m_axis_tvalid gold.m_axis_tready
TRACE_freed_sync_reset := fab_clk fab_rst_n freed_gray gold.u_freed_sync.stage gate.u_freed_sync.stage \
  gold.credit gate.credit

formal-mutants: $(MUTANT_JOBS:%=$(MUTANT_BUILD)/%/status)
	@grep -H . $^
	@echo "formal-mutants: every proof and counterexample ended as expected"

$(MUTANT_BUILD)/%/status: $(MUTANT_DIR)/%.sby $(MUTANT_DIR)/%.tcl $(MUTANT_DIR)/%.sv $(MUTANT_COMMON)
	@mkdir -p $(MUTANT_BUILD)
	cd $(MUTANT_DIR) && sby -f -d $(MUTANT_BUILD)/$* $*.sby | grep -v '] Copy '
	if [ -f $(MUTANT_BUILD)/$*/engine_0/trace.vcd ]; then \
	  $(MUTANT_DIR)/trace.py $(MUTANT_BUILD)/$*/engine_0/trace.vcd $(TRACE_$*) | tee $(MUTANT_BUILD)/$*/trace.txt; fi

# Show the done proof failing once the start assumption is dropped.
formal-mutants-demo: $(MUTANT_DIR)/engine_done.sby $(MUTANT_DIR)/engine_done.tcl $(MUTANT_DIR)/engine_done.sv $(MUTANT_COMMON)
	@mkdir -p $(MUTANT_BUILD)
	cd $(MUTANT_DIR) && ! sby -f -d $(MUTANT_BUILD)/engine_done_unguarded engine_done.sby unguarded \
	  > $(MUTANT_BUILD)/engine_done_unguarded.log 2>&1
	grep '^FAIL' $(MUTANT_BUILD)/engine_done_unguarded/status
	grep 'failed assertion' $(MUTANT_BUILD)/engine_done_unguarded.log
	$(MUTANT_DIR)/trace.py $(MUTANT_BUILD)/engine_done_unguarded/engine_0/trace.vcd rst_n abort start gold.state gold.active
	@echo "formal-mutants-demo: the done proof failed without the start assumption, as it must"

# Show the freed count proof failing once fab_clk may stop while the fabric reset is low.
.PHONY: formal-mutants-reset-demo
formal-mutants-reset-demo: $(MUTANT_DIR)/freed_sync_reset.sby $(MUTANT_DIR)/freed_sync_reset.tcl \
  $(MUTANT_DIR)/freed_sync_reset.sv $(MUTANT_COMMON)
	@mkdir -p $(MUTANT_BUILD)
	cd $(MUTANT_DIR) && ! sby -f -d $(MUTANT_BUILD)/freed_sync_reset_unclocked freed_sync_reset.sby unclocked \
	  > $(MUTANT_BUILD)/freed_sync_reset_unclocked.log 2>&1
	grep '^FAIL' $(MUTANT_BUILD)/freed_sync_reset_unclocked/status
	grep 'failed assertion' $(MUTANT_BUILD)/freed_sync_reset_unclocked.log
	$(MUTANT_DIR)/trace.py $(MUTANT_BUILD)/freed_sync_reset_unclocked/engine_0/trace.vcd $(TRACE_freed_sync_reset)
	@echo "formal-mutants-reset-demo: the freed count proof failed without the clock in reset, as it must"

# The same checks on the speed grade's patched RTL: survivor 100 with its discharge, the engine's
# configuration copy behind its clock gate, and the speed grade's own control survivor 107. Each job
# runs its fast task, which reads the copy in build/fast/src.
.PHONY: formal-mutants-fast formal-mutants-fast-demo
MUTANT_FAST_BUILD := $(MUTANT_BUILD)/fast
MUTANT_FAST_JOBS := engine_done frame_start cfg_key_frame
MUTANT_FAST_COMMON := $(MUTANT_DIR)/miter.tcl $(MUTANT_DIR)/cells.v $(MUTANT_DIR)/clock_gate.v $(MUTANT_DIR)/trace.py \
  $(SPEED_SRC)/applied
TRACE_engine_done_fast := clk rst_n abort start gold.scan_en gold.cfg_load gold.log2_parts gold.state gold.active
TRACE_cfg_key_frame := gold.clk_rst_n gold.u_frame_ctrl.state gold.frame_start gold.u_hdr_dec.u_frame.cfg_key_frame \
  gate.u_hdr_dec.u_frame.cfg_key_frame

formal-mutants-fast: $(MUTANT_FAST_JOBS:%=$(MUTANT_FAST_BUILD)/%/status)
	@grep -H . $^
	@echo "formal-mutants-fast: every proof on the speed grade's RTL ended as expected"

$(MUTANT_FAST_BUILD)/%/status: $(MUTANT_DIR)/%.sby $(MUTANT_DIR)/%.tcl $(MUTANT_DIR)/%.sv $(MUTANT_FAST_COMMON)
	@mkdir -p $(MUTANT_FAST_BUILD)
	cd $(MUTANT_DIR) && sby -f -d $(MUTANT_FAST_BUILD)/$* $*.sby fast | grep -v '] Copy '

# Show the done proof failing without its start assumption on the speed grade's RTL, and the key-frame
# proof failing once the bit is inverted on its hold path alone.
formal-mutants-fast-demo: $(MUTANT_FAST_JOBS:%=$(MUTANT_DIR)/%.sby) $(MUTANT_FAST_JOBS:%=$(MUTANT_DIR)/%.tcl) \
  $(MUTANT_FAST_JOBS:%=$(MUTANT_DIR)/%.sv) $(MUTANT_FAST_COMMON)
	@mkdir -p $(MUTANT_FAST_BUILD)
	cd $(MUTANT_DIR) && ! sby -f -d $(MUTANT_FAST_BUILD)/engine_done_unguarded engine_done.sby fast_unguarded \
	  > $(MUTANT_FAST_BUILD)/engine_done_unguarded.log 2>&1
	grep '^FAIL' $(MUTANT_FAST_BUILD)/engine_done_unguarded/status
	grep 'failed assertion' $(MUTANT_FAST_BUILD)/engine_done_unguarded.log
	$(MUTANT_DIR)/trace.py $(MUTANT_FAST_BUILD)/engine_done_unguarded/engine_0/trace.vcd $(TRACE_engine_done_fast)
	cd $(MUTANT_DIR) && ! sby -f -d $(MUTANT_FAST_BUILD)/cfg_key_frame_hold cfg_key_frame.sby fast_hold \
	  > $(MUTANT_FAST_BUILD)/cfg_key_frame_hold.log 2>&1
	grep '^FAIL' $(MUTANT_FAST_BUILD)/cfg_key_frame_hold/status
	grep 'failed assertion' $(MUTANT_FAST_BUILD)/cfg_key_frame_hold.log
	$(MUTANT_DIR)/trace.py $(MUTANT_FAST_BUILD)/cfg_key_frame_hold/engine_0/trace.vcd $(TRACE_cfg_key_frame)
	@echo "formal-mutants-fast-demo: both proofs failed on the speed grade's RTL, as they must"

# Proof that no staging ring is written while full, for any stream input, reset and clock timing, with
# a cover that shows the ring filling to its last beat. The proof names one ring (RING, 2 by default).
.PHONY: formal-ring formal-ring-all formal-ring-demo
RING_DIR := tb/formal/ring_full
RING_BUILD := $(abspath $(BUILD))/formal/ring_full
RING ?= 2
RING_UNITS := edec_hdr_dec edec_row_engine edec_flag_queue edec_handoff edec_coef_merge edec_frame_ctrl edec_sram_2p_512x32
RING_COMMON := $(wildcard $(RING_DIR)/*.sv $(RING_DIR)/*.v $(RING_DIR)/*.tcl $(RING_DIR)/*.sby) $(RTL_FILES) \
  $(RING_BUILD)/ring_full_units.sv
RING_TRACE := rst_n fab_rst_n s_axis_tvalid s_axis_tdest s_axis_tlast dma_req credit fill ring_free

$(RING_BUILD)/ring_full_units.sv: $(RING_DIR)/unit_ports.py $(RING_UNITS:%=rtl/%.sv)
	@mkdir -p $(RING_BUILD)
	$(RING_DIR)/unit_ports.py $@ $(RING_UNITS:%=rtl/%.sv)

formal-ring: $(RING_BUILD)/ring$(RING)_prove/status $(RING_BUILD)/ring$(RING)_cover/status
	@grep -H . $^
	@for status in $^; do grep -q '^PASS' $$status || { echo "formal-ring: $$status is not PASS"; exit 1; }; done
	@echo "formal-ring: ring $(RING) is never written while full, and it fills to its last beat"

formal-ring-all: $(foreach ring,0 1 2 3 4 5 6 7 8,$(RING_BUILD)/ring$(ring)_prove/status $(RING_BUILD)/ring$(ring)_cover/status)
	@grep -H . $^
	@for status in $^; do grep -q '^PASS' $$status || { echo "formal-ring-all: $$status is not PASS"; exit 1; }; done
	@echo "formal-ring-all: no ring is ever written while full, and each one fills to its last beat"

$(RING_BUILD)/ring%_prove/status: $(RING_COMMON)
	cd $(RING_DIR) && RING=$* sby -f -d $(RING_BUILD)/ring$*_prove ring_full.sby prove | grep -v '] Copy '

$(RING_BUILD)/ring%_cover/status: $(RING_COMMON)
	cd $(RING_DIR) && RING=$* sby -f -d $(RING_BUILD)/ring$*_cover ring_full.sby cover | grep -v '] Copy '

# Show the proof failing on a copy whose rings start with 57 credits, and print the overflow.
formal-ring-demo: $(RING_COMMON)
	@mkdir -p $(RING_BUILD)/broken_rtl
	sed 's/FULL_CREDIT = 6.(RING_BEATS);/FULL_CREDIT = 6'"'"'(RING_BEATS + 1);/' rtl/edec_stream_credit.sv \
	  > $(RING_BUILD)/broken_rtl/edec_stream_credit.sv
	! cmp -s rtl/edec_stream_credit.sv $(RING_BUILD)/broken_rtl/edec_stream_credit.sv
	cd $(RING_DIR) && ! sby -f -d $(RING_BUILD)/broken ring_full.sby broken > $(RING_BUILD)/broken.log 2>&1
	grep '^FAIL' $(RING_BUILD)/broken/status
	grep 'failed assertion' $(RING_BUILD)/broken.log
	$(RING_DIR)/ring_trace.py $(RING_BUILD)/broken/engine_0/trace.vcd $(RING_TRACE)
	@echo "formal-ring-demo: the ring proof failed on the copy with 57 credits, as it must"

# the same proof on the single-port derivative's RTL
include tb/formal/ring_full/sp.mk

# own checks that sign-off does not make: four-state reset, scan shift, clock report
.PHONY: four-state four-state-demo scan-shift scan-shift-demo clock-report clock-report-demo
CHECK_DIR := $(BUILD)/checks
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v

# the synthesized netlist and the RTL under the reset check: the frozen ones, or others by override
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/edec.v
FOUR_STATE_SOURCES ?=

four-state: $(FOUR_STATE_NETLIST)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) \
	  $(if $(FOUR_STATE_SOURCES),--source-root $(FOUR_STATE_SOURCES))

four-state-demo: $(SYNTH_DIR)/edec.v
	scripts/four_state.py tie-reset --output status_error $(SYNTH_DIR)/edec.v $(CHECK_DIR)/four_state/tied_reset.v
	! FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/four_state.py --no-rtl --netlist $(CHECK_DIR)/four_state/tied_reset.v > $(CHECK_DIR)/four_state/demo.log 2>&1
	grep "status_error unknown" $(CHECK_DIR)/four_state/demo.log

# sign-off bench in four states, where an index out of range reads unknown
.PHONY: bench-four-state bench-four-state-demo
BENCH_FOUR_STATE_DIR := $(CHECK_DIR)/bench_four_state

# The bench and RTL of the release: the frozen sources with the status count and error clear patches.
BENCH_DESIGN ?= $(ERROR_CLEAR_DIR)/design.json

bench-four-state: $(BENCH_DESIGN)
	BENCH_FOUR_STATE_SIM="$(BENCH_FOUR_STATE_SIM)" scripts/bench_four_state.py --design $(BENCH_DESIGN) \
	  --build $(BENCH_FOUR_STATE_DIR) --test all

# The two-state bench passes this mutant, because its simulator wraps the out-of-range select.
bench-four-state-demo: $(BENCH_DESIGN)
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	! BENCH_FOUR_STATE_SIM="$(BENCH_FOUR_STATE_SIM)" scripts/bench_four_state.py --design $(BENCH_DESIGN) --build $(BENCH_FOUR_STATE_DIR) \
	  --test tokens --patch tests/cases/mutants/token_select.patch > $(BENCH_FOUR_STATE_DIR)/demo.log 2>&1
	grep -E "^FAIL +tokens .*bench check failed: " $(BENCH_FOUR_STATE_DIR)/demo.log
	@echo "bench-four-state-demo: the bench failed on the mutated token select, as it must"

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains.tsv

scan-shift-demo: $(SCAN_NETLIST)
	scripts/scan_shift.py break --tie-low 3:10 --chains $(FLOW_DIR)/scan_chains.tsv $(SCAN_NETLIST) $(CHECK_DIR)/scan_shift/tied.v
	! scripts/scan_shift.py --netlist $(CHECK_DIR)/scan_shift/tied.v --chains $(FLOW_DIR)/scan_chains.tsv --build $(CHECK_DIR)/scan_shift/demo > $(CHECK_DIR)/scan_shift/demo.log 2>&1
	grep "chain 3: .* bits wrong" $(CHECK_DIR)/scan_shift/demo.log

# The final layout is read with its own extracted parasitics at both corners; estimates from the
# placement put the port registers of the east end up to 0.16 ns later than extraction does.
clock-report: $(LAYOUT_DIR)/final.odb
	scripts/clock_report.sh $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final.spef

clock-report-demo: $(FLOW_DIR)/5_dplace.odb
	@mkdir -p $(CHECK_DIR)/clock
	! scripts/clock_report.sh -out $(CHECK_DIR)/clock/demo $(FLOW_DIR)/5_dplace.def > $(CHECK_DIR)/clock/demo.log 2>&1
	grep "no clock tree found on clk" $(CHECK_DIR)/clock/demo.log

# spare cells of each routed revision by type and region, and each register's distance to a cluster
.PHONY: spare-report spare-report-rev2 spare-report-demo
SPARE_REPORT_DIR := $(CHECK_DIR)/spares

spare-report: $(LAYOUT_DIR)/final.odb scripts/spare_report.tcl flow/spare_report.tcl
	@mkdir -p $(SPARE_REPORT_DIR)
	SPARE_DEF=$(LAYOUT_DIR)/final.def SPARE_REPORT=$(SPARE_REPORT_DIR)/edec.txt $(OPENROAD) scripts/spare_report.tcl

spare-report-rev2: $(LAYOUT_REV2_DIR)/final.odb scripts/spare_report.tcl flow/spare_report.tcl
	@mkdir -p $(SPARE_REPORT_DIR)
	SPARE_DEF=$(LAYOUT_REV2_DIR)/final.def SPARE_REPORT=$(SPARE_REPORT_DIR)/edec_rev2.txt $(OPENROAD) scripts/spare_report.tcl

# The placement from before the spares must fail the report.
spare-report-demo: $(FLOW_DIR)/5_dplace.odb scripts/spare_report.tcl flow/spare_report.tcl
	@mkdir -p $(SPARE_REPORT_DIR)
	! SPARE_DEF=$(FLOW_DIR)/5_dplace.def SPARE_REPORT=$(SPARE_REPORT_DIR)/demo.txt $(OPENROAD) scripts/spare_report.tcl \
	  > $(SPARE_REPORT_DIR)/demo.log 2>&1
	grep "the layout holds no spare cluster" $(SPARE_REPORT_DIR)/demo.log
	@echo "spare-report-demo: the report failed on the layout without spares, as it must"

# cell area of a routed layout by kind: logic, hold cells, clock tree, repair buffers, spares
.PHONY: cell-area cell-area-demo
CELL_AREA_LIBERTY := /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_AREA_NAME ?= edec

cell-area: $(LAYOUT_DIR)/final.odb scripts/cell_area.py
	@mkdir -p $(CHECK_DIR)/cell_area
	scripts/cell_area.py --netlist $(LAYOUT_DIR)/final.v --liberty $(CELL_AREA_LIBERTY) \
	  --json $(CHECK_DIR)/cell_area/$(CELL_AREA_NAME).json | tee $(CHECK_DIR)/cell_area/$(CELL_AREA_NAME).txt

# Show the table failing where the Liberty holds no cell of the netlist.
cell-area-demo: $(LAYOUT_DIR)/final.odb scripts/cell_area.py
	@mkdir -p $(CHECK_DIR)/cell_area/demo
	grep -v "^ *area :" $(CELL_AREA_LIBERTY) > $(CHECK_DIR)/cell_area/demo/no_area.lib
	! scripts/cell_area.py --netlist $(LAYOUT_DIR)/final.v --liberty $(CHECK_DIR)/cell_area/demo/no_area.lib \
	  > $(CHECK_DIR)/cell_area/demo/demo.log 2>&1
	grep "FAIL no cell areas" $(CHECK_DIR)/cell_area/demo/demo.log
	@echo "cell-area-demo: the table failed without cell areas, as it must"

# Power by unit and class from sign-off's power table of each revision, with its final netlist.
.PHONY: power-breakdown power-breakdown-rev2 power-breakdown-demo
POWER_LIBERTY := /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_1P_256x48_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_BREAKDOWN = scripts/power_breakdown.py $(POWER_LIBERTY:%=--liberty %)

power-breakdown:
	@mkdir -p $(CHECK_DIR)/power
	$(POWER_BREAKDOWN) --instances $(BUILD)/signoff/edec/power/instances.tsv --netlist $(LAYOUT_DIR)/final.v \
	  --json $(CHECK_DIR)/power/edec.json | tee $(CHECK_DIR)/power/edec.txt

power-breakdown-rev2:
	@mkdir -p $(CHECK_DIR)/power
	$(POWER_BREAKDOWN) --instances $(BUILD)/signoff/edec_rev2/power/instances.tsv --netlist $(LAYOUT_REV2_DIR)/final.v \
	  --json $(CHECK_DIR)/power/edec_rev2.json | tee $(CHECK_DIR)/power/edec_rev2.txt

# A power table that lacks its last rows must stop the breakdown.
power-breakdown-demo:
	@mkdir -p $(CHECK_DIR)/power
	head -n -10 $(BUILD)/signoff/edec/power/instances.tsv > $(CHECK_DIR)/power/short.tsv
	! $(POWER_BREAKDOWN) --instances $(CHECK_DIR)/power/short.tsv --netlist $(LAYOUT_DIR)/final.v > $(CHECK_DIR)/power/demo.log 2>&1
	grep "have no power row" $(CHECK_DIR)/power/demo.log

# Register census from the workload's activity, for clock gating. CENSUS_RECORD names the register
# record of synthesis to mark the bits behind clock gates, CENSUS_POWER a sign-off power table by instance.
.PHONY: census census-demo
CENSUS_DIR := $(CHECK_DIR)/census
CENSUS_RECORD ?=
CENSUS_POWER ?=

census:
	@mkdir -p $(CENSUS_DIR)
	scripts/register_census.py --build $(CENSUS_DIR) $(if $(CENSUS_RECORD),--registers $(CENSUS_RECORD)) \
	  $(if $(CENSUS_POWER),--power $(CENSUS_POWER)) 2>&1 | tee $(CENSUS_DIR).log

# Show the census failing on a workload run whose bench allows one cycle per macroblock.
census-demo:
	@mkdir -p $(CENSUS_DIR)/demo
	! scripts/register_census.py --build $(CENSUS_DIR)/demo \
	  --bench-args "+test=workload +case=workload +seed=1 +inject=cycles" > $(CENSUS_DIR)/demo.log 2>&1
	grep "FAIL: the bench run did not end in BENCH PASS" $(CENSUS_DIR)/demo.log
	@echo "census-demo: the census failed on the failing bench run, as it must"
# endpoints of each timing exception in both modes, on the final layout with its parasitics
.PHONY: exception-endpoints exception-endpoints-demo
EXCEPTION_DIR := $(CHECK_DIR)/exceptions
EXCEPTION_RUN = EXCEPTION_LAYOUT=$(LAYOUT_DIR)/final.def EXCEPTION_SPEF=$(LAYOUT_DIR)/final.spef \
  $(OPENROAD) -threads 1 scripts/exception_endpoints.tcl

exception-endpoints: scripts/exception_endpoints.tcl
	@mkdir -p $(EXCEPTION_DIR)
	EXCEPTION_MODE=func EXCEPTION_OUT=$(EXCEPTION_DIR) $(EXCEPTION_RUN) 2>&1 | tee $(EXCEPTION_DIR)/func.log
	EXCEPTION_MODE=shift EXCEPTION_OUT=$(EXCEPTION_DIR) $(EXCEPTION_RUN) 2>&1 | tee $(EXCEPTION_DIR)/shift.log
	awk -F'\t' 'FNR == 1 { if (NR == 1) print; next } { print; for (i = 2; i <= NF; i++) sum[i] += $$i } \
	  END { printf "both"; for (i = 2; i <= NF; i++) printf "\t%d", sum[i]; printf "\n" }' \
	  $(EXCEPTION_DIR)/func.summary.tsv $(EXCEPTION_DIR)/shift.summary.tsv > $(EXCEPTION_DIR)/summary.tsv
	column -t $(EXCEPTION_DIR)/summary.tsv

# A renamed synchronizer leaves its bound with an empty -to, which the timer would take as no -to at all.
exception-endpoints-demo: scripts/exception_endpoints.tcl
	@mkdir -p $(EXCEPTION_DIR)/demo
	sed 's/u_write_sync\.stage/u_wr_sync.stage/' constraints/edec_common.sdc > $(EXCEPTION_DIR)/demo/edec_common.sdc
	cp constraints/edec_func.sdc $(EXCEPTION_DIR)/demo/
	! EXCEPTION_MODE=func EXCEPTION_SDC=$(EXCEPTION_DIR)/demo/edec_func.sdc EXCEPTION_OUT=$(EXCEPTION_DIR)/demo \
	  $(EXCEPTION_RUN) > $(EXCEPTION_DIR)/demo/demo.log 2>&1
	grep "FAIL .*edec_common.sdc:[0-9]*: set_max_delay -to matches nothing" $(EXCEPTION_DIR)/demo/demo.log
	@echo "exception-endpoints-demo: the script failed on the renamed synchronizer, as it must"

# Whole sign-off of both revisions, the compact derivative and the speed grade, two side by side,
# then the checks that sign-off does not make.
# SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv.
.PHONY: signoff signoff-edec signoff-edec_rev2 own-checks outline outline-rev2 scan-shift-rev2 clock-report-rev2
SIGNOFF_FLAGS ?=

signoff: error-clear compact fast sp
	$(MAKE) -j2 -k signoff-edec signoff-edec_rev2 signoff-edec_compact signoff-edec_fast signoff-edec_sp; status=$$?; \
	  $(MAKE) own-checks error-clear-masks LAYOUT_DIR=$(ERROR_CLEAR_EDEC) LAYOUT_REV2_DIR=$(ERROR_CLEAR_REV2) \
	    FOUR_STATE_NETLIST=$(ERROR_CLEAR_SYNTH)/edec.v FOUR_STATE_SOURCES=$(ERROR_CLEAR_SRC) && \
	  $(MAKE) own-checks-compact && $(MAKE) own-checks-fast && $(MAKE) own-checks-sp && exit $$status

signoff-edec signoff-edec_rev2 signoff-edec_compact signoff-edec_fast signoff-edec_sp: signoff-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1; \
	  status=$$?; tail -40 $(BUILD)/signoff/$*.log; exit $$status

own-checks: $(LAYOUT_DIR)/final.gds $(LAYOUT_REV2_DIR)/final.gds
	$(MAKE) -k four-state scan-shift clock-report outline scan-shift-rev2 clock-report-rev2 outline-rev2 \
	  power-breakdown power-breakdown-rev2 spare-report spare-report-rev2
	$(MAKE) pins pins-rev2
	$(MAKE) compare-pins compare-pins-release

# outline, utilization, macros and pins of each final layout
outline: $(LAYOUT_DIR)/final.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_STAGE=final EAST_CUT=0 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/reports/check_final.txt

outline-rev2: $(LAYOUT_REV2_DIR)/final.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT_REV2_DIR)/final.def CHECK_STAGE=final EAST_CUT=0.05 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_REV2_DIR)/reports/check_final.txt

# The second revision keeps the first one's chains, so it is shifted by the same description.
scan-shift-rev2: $(LAYOUT_REV2_DIR)/final.odb
	scripts/scan_shift.py --netlist $(LAYOUT_REV2_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.tsv --build $(CHECK_DIR)/scan_shift_rev2

clock-report-rev2: $(LAYOUT_REV2_DIR)/final.odb
	scripts/clock_report.sh -out $(CHECK_DIR)/clock_rev2 $(LAYOUT_REV2_DIR)/final.def $(LAYOUT_REV2_DIR)/final.spef $(LAYOUT_REV2_DIR)/final.spef

# hand-off views of a routed revision: the abstract and each corner's model in sessions of their own,
# then parasitics, reports and stand-alone constraints for each mode and corner in the open timer
.PHONY: views views-all views-demo
VIEW_NAME ?= edec
VIEW_FLOW_DIR ?= $(LAYOUT_DIR)
VIEWS_DIR := $(BUILD)/views/$(VIEW_NAME)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
SYNTH_NETLIST ?= $(SYNTH_DIR)/edec.v
VIEW_PINS := pins/$(VIEW_NAME).pins.csv
export VIEWS_DIR VIEW_NAME

# The models are timed without the input driving cell, which would count into every arc. The
# functional mode is the configuration's own (VIEW_FUNC_SDC).
VIEW_FUNC_SDC ?= constraints/edec_func.sdc
$(VIEWS_DIR)/model_sdc/edec_func.sdc: $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR)/model_sdc
	grep -v '^set_driving_cell' constraints/edec_common.sdc > $(VIEWS_DIR)/model_sdc/edec_common.sdc
	cp $(VIEW_FUNC_SDC) $@

$(VIEWS_DIR)/$(VIEW_NAME)_typ.spef $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(VIEWS_DIR)/$(VIEW_NAME)_fast.spef &: \
    $(VIEW_FLOW_DIR)/final.def flow/views_timing.tcl $(FLOW_SETTINGS)
	@mkdir -p $(VIEWS_DIR)/logs
	FLOW_DIR=$(VIEW_FLOW_DIR) VIEW=parasitics $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_DIR)/logs/parasitics.log

$(VIEWS_DIR)/$(VIEW_NAME)_%.lib: $(VIEW_FLOW_DIR)/final.odb $(VIEWS_DIR)/$(VIEW_NAME)_%.spef $(VIEWS_DIR)/model_sdc/edec_func.sdc \
    flow/views.tcl $(FLOW_SETTINGS)
	FLOW_DIR=$(VIEW_FLOW_DIR) VIEW=$* $(PLACE_AND_ROUTE) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$*.log

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(VIEW_FLOW_DIR)/final.odb flow/views.tcl $(FLOW_SETTINGS)
	@mkdir -p $(VIEWS_DIR)/logs
	FLOW_DIR=$(VIEW_FLOW_DIR) VIEW=abstract $(PLACE_AND_ROUTE) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/abstract.log

.SECONDEXPANSION:
$(VIEW_TIMING:%=$(VIEWS_DIR)/$(VIEW_NAME)_%.sdc): $(VIEWS_DIR)/$(VIEW_NAME)_%.sdc: \
    $(VIEWS_DIR)/$(VIEW_NAME)_$$(lastword $$(subst _, ,$$*)).spef $(SDC_FILES) flow/views_timing.tcl $(FLOW_SETTINGS)
	FLOW_DIR=$(VIEW_FLOW_DIR) VIEW=$* $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$*.log

$(VIEWS_DIR)/logs/check_%.log: $(VIEWS_DIR)/$(VIEW_NAME)_%.sdc flow/check_views.tcl
	SDC_VIEW=$* DEF=$(VIEW_FLOW_DIR)/final.def $(OPENROAD) flow/check_views.tcl 2>&1 | tee $@

views: $(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(VIEW_NAME)_%.lib) \
    $(VIEW_TIMING:%=$(VIEWS_DIR)/logs/check_%.log) $(VIEW_FLOW_DIR)/final.gds $(SYNTH_NETLIST) flow/check_views.tcl
	cp $(VIEW_FLOW_DIR)/final.gds $(VIEWS_DIR)/$(VIEW_NAME).gds
	cp $(SYNTH_NETLIST) $(VIEWS_DIR)/$(VIEW_NAME)_functional.v
	cp $(VIEW_FLOW_DIR)/final.v $(VIEWS_DIR)/$(VIEW_NAME).v
	cp $(VIEW_FLOW_DIR)/final_pg.v $(VIEWS_DIR)/$(VIEW_NAME)_pg.v
	if [ -f $(VIEW_PINS) ]; then cp $(VIEW_PINS) $(VIEWS_DIR)/; else echo "views: no $(VIEW_PINS), so the views hold no pin file"; fi
	DEF=$(VIEW_FLOW_DIR)/final.def $(OPENROAD) flow/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/check.log

# Both revisions of the release, the error clear ECO's layouts, each with its pin file. Each names
# its layout folder in VIEW_FLOW_DIR, not FLOW_DIR, so that the flow rules never rebuild into it.
views-all: pins pins-rev2 $(ERROR_CLEAR_SYNTH)/edec.v
	$(MAKE) views PINS_REQUIRED=1 VIEW_FLOW_DIR=$(ERROR_CLEAR_EDEC) SYNTH_NETLIST=$(ERROR_CLEAR_SYNTH)/edec.v
	$(MAKE) views PINS_REQUIRED=1 VIEW_FLOW_DIR=$(ERROR_CLEAR_REV2) SYNTH_NETLIST=$(ERROR_CLEAR_SYNTH)/edec.v \
	  VIEW_NAME=edec_rev2

# Show the constraint check failing on a copy of the functional slow SDC with one crossing's
# cells misnamed and one reset hold exception left out.
views-demo: $(VIEWS_DIR)/logs/check_func_slow.log
	@mkdir -p $(VIEWS_DIR)/demo
	sed -e 's/u_fab_rst_to_clk\.stage\*/u_fab_rst_to_clk.stages*/' -e '/set_false_path -hold -from \[get_ports rst_n\]/d' \
	  $(VIEWS_DIR)/$(VIEW_NAME)_func_slow.sdc > $(VIEWS_DIR)/demo/$(VIEW_NAME)_broken.sdc
	! SDC_VIEW=func_slow SDC_FILE=$(VIEWS_DIR)/demo/$(VIEW_NAME)_broken.sdc DEF=$(VIEW_FLOW_DIR)/final.def \
	  $(OPENROAD) flow/check_views.tcl > $(VIEWS_DIR)/demo/check.log 2>&1
	grep FAIL $(VIEWS_DIR)/demo/check.log
	@echo "views-demo: the check failed on the broken constraints, as it must"

# congestion map of a global route of the final placement
.PHONY: congestion-picture
congestion-picture: $(FLOW_DIR)/final.odb flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion_picture.tcl 2>&1 | tee $(LOG_DIR)/congestion_picture.log
	convert $(REPORT_DIR)/final_congestion.png -resize 1400x -colors 16 PNG8:doc/congestion.png

# congestion map of the placement that global routing starts from, and the nets through the outlets
.PHONY: congestion-placed outlet-report
congestion-placed: $(FLOW_DIR)/6_cts.odb flow/congestion_picture.tcl
	CONGESTION_STAGE=6_cts QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion_picture.tcl 2>&1 | tee $(LOG_DIR)/congestion_placed.log
	convert $(REPORT_DIR)/6_cts_congestion.png -resize 1400x -colors 16 PNG8:$(REPORT_DIR)/6_cts_congestion_small.png

# congestion map of the global route, and its worst routing cells outside the macros
.PHONY: congestion-global
MACRO_COUNT ?= 13
congestion-global: $(FLOW_DIR)/7_groute.odb flow/congestion_picture.tcl scripts/congestion_summary.py
	CONGESTION_STAGE=7_groute QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion_picture.tcl 2>&1 | tee $(LOG_DIR)/congestion_global.log
	scripts/congestion_summary.py $(REPORT_DIR)/7_groute_congestion.csv --macros $(REPORT_DIR)/7_groute_macros.tsv \
	  --count $(MACRO_COUNT) | tee $(REPORT_DIR)/7_groute_congestion_summary.txt

# Show the summary failing on a macro list that lacks a macro, since it would count that macro's
# cells as full routing cells.
.PHONY: congestion-global-demo
congestion-global-demo: scripts/congestion_summary.py
	@mkdir -p $(REPORT_DIR)/demo
	head -n 12 $(REPORT_DIR)/7_groute_macros.tsv > $(REPORT_DIR)/demo/12_macros.tsv
	! scripts/congestion_summary.py $(REPORT_DIR)/7_groute_congestion.csv --macros $(REPORT_DIR)/demo/12_macros.tsv \
	  > $(REPORT_DIR)/demo/congestion_summary.log 2>&1
	grep "FAIL .* lists 12 macros, not 13" $(REPORT_DIR)/demo/congestion_summary.log
	@echo "congestion-global-demo: the summary failed on the short macro list, as it must"

# distance from the handoff ring to each engine, and the worst paths each way, at both corners
.PHONY: handoff-report handoff-report-demo
HANDOFF_DIR ?= $(CHECK_DIR)/handoff/edec
HANDOFF_RUN = HANDOFF_LAYOUT=$(LAYOUT_DIR)/final.def HANDOFF_SPEF=$(LAYOUT_DIR)/final.spef $(OPENROAD) -threads 2 scripts/handoff_report.tcl

handoff-report: $(LAYOUT_DIR)/final.odb scripts/handoff_report.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=slow HANDOFF_REPORT=$(HANDOFF_DIR)/slow.txt $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/slow.log | grep handoff_report
	HANDOFF_CORNER=fast HANDOFF_REPORT=$(HANDOFF_DIR)/fast.txt $(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_DIR)/fast.log | grep handoff_report

# Show the report failing where the parasitics are missing.
handoff-report-demo: $(LAYOUT_DIR)/final.odb scripts/handoff_report.tcl
	@mkdir -p $(HANDOFF_DIR)/demo
	! HANDOFF_CORNER=slow HANDOFF_REPORT=$(HANDOFF_DIR)/demo/slow.txt HANDOFF_LAYOUT=$(LAYOUT_DIR)/final.def \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/demo/none.spef $(OPENROAD) scripts/handoff_report.tcl > $(HANDOFF_DIR)/demo/demo.log 2>&1
	grep "FAIL missing .*none.spef" $(HANDOFF_DIR)/demo/demo.log
	@echo "handoff-report-demo: the report failed without parasitics, as it must"

# Worst setup and hold at the SRAM inputs of a routed layout, beside the worst elsewhere and over
# every path, at both corners. The rules do not rebuild the layout, they only read it.
.PHONY: sram-slack sram-slack-fast sram-slack-demo
SRAM_SLACK_NAME ?= edec
SRAM_SLACK_LAYOUT ?= $(LAYOUT_DIR)/final.def
SRAM_SLACK_SDC ?= constraints/edec_func.sdc
SRAM_SLACK_SPEF_SLOW ?= $(LAYOUT_DIR)/final.spef
SRAM_SLACK_SPEF_FAST ?= $(LAYOUT_DIR)/final.spef
SRAM_SLACK_DIR = $(CHECK_DIR)/sram_slack/$(SRAM_SLACK_NAME)
SRAM_SLACK_RUN = SRAM_LAYOUT=$(SRAM_SLACK_LAYOUT) SRAM_SDC=$(SRAM_SLACK_SDC) $(PLACE_AND_ROUTE) scripts/sram_slack.tcl

sram-slack: scripts/sram_slack.tcl
	@mkdir -p $(SRAM_SLACK_DIR)
	SRAM_CORNER=slow SRAM_SPEF=$(SRAM_SLACK_SPEF_SLOW) SRAM_REPORT=$(SRAM_SLACK_DIR)/slow.txt $(SRAM_SLACK_RUN) 2>&1 \
	  | tee $(SRAM_SLACK_DIR)/slow.log | grep sram_slack
	SRAM_CORNER=fast SRAM_SPEF=$(SRAM_SLACK_SPEF_FAST) SRAM_REPORT=$(SRAM_SLACK_DIR)/fast.txt $(SRAM_SLACK_RUN) 2>&1 \
	  | tee $(SRAM_SLACK_DIR)/fast.log | grep sram_slack
	cat $(SRAM_SLACK_DIR)/slow.txt $(SRAM_SLACK_DIR)/fast.txt

# the speed grade's final layout on its own extraction of each corner
sram-slack-fast:
	$(MAKE) sram-slack FLOW_CONFIG=fast SRAM_SLACK_NAME=edec_fast SRAM_SLACK_LAYOUT=$(FAST_DIR)/final.def \
	  SRAM_SLACK_SDC=constraints/edec_fast_func.sdc SRAM_SLACK_SPEF_SLOW=$(FAST_DIR)/final_slow.spef \
	  SRAM_SLACK_SPEF_FAST=$(FAST_DIR)/final_fast.spef

# Show the report failing where the parasitics are missing, and where they belong to another layout
# (the compact derivative's, unless SRAM_SLACK_OTHER_SPEF names another).
SRAM_SLACK_OTHER_SPEF ?= $(COMPACT_DIR)/final.spef

sram-slack-demo: scripts/sram_slack.tcl
	@mkdir -p $(SRAM_SLACK_DIR)/demo
	! SRAM_CORNER=fast SRAM_SPEF=$(SRAM_SLACK_DIR)/demo/none.spef SRAM_REPORT=$(SRAM_SLACK_DIR)/demo/missing.txt \
	  $(SRAM_SLACK_RUN) > $(SRAM_SLACK_DIR)/demo/missing.log 2>&1
	grep "sram_slack: FAIL missing .*none.spef" $(SRAM_SLACK_DIR)/demo/missing.txt
	! SRAM_CORNER=fast SRAM_SPEF=$(SRAM_SLACK_OTHER_SPEF) SRAM_REPORT=$(SRAM_SLACK_DIR)/demo/other.txt \
	  $(SRAM_SLACK_RUN) > $(SRAM_SLACK_DIR)/demo/other.log 2>&1
	grep "sram_slack: FAIL .* annotates [0-9]* drivers in part" $(SRAM_SLACK_DIR)/demo/other.txt
	@echo "sram-slack-demo: the report failed without parasitics and with another layout's, as it must"

outlet-report: $(FLOW_DIR)/6_cts.odb flow/outlet_report.tcl
	$(PLACE_AND_ROUTE) flow/outlet_report.tcl 2>&1 | tee $(LOG_DIR)/outlet_report.log | grep '^outlets'

# pin files of both revisions and their comparison
.PHONY: pins pins-rev2 compare-pins pins-demo
PINS_FIRST ?= pins/edec.pins.csv
PINS_SECOND ?= pins/edec_rev2.pins.csv
PINS_CHECK_DIR = $(BUILD)/checks/pins

pins: $(LAYOUT_DIR)/final.odb scripts/write_pins.tcl
	@mkdir -p $(PINS_CHECK_DIR)
	PINS_DB=$(LAYOUT_DIR)/final.odb PINS_FILE=$(PINS_FIRST) $(PLACE_AND_ROUTE) scripts/write_pins.tcl 2>&1 | tee $(PINS_CHECK_DIR)/pins.log

pins-rev2: $(LAYOUT_REV2_DIR)/final.odb scripts/write_pins.tcl
	@mkdir -p $(PINS_CHECK_DIR)
	PINS_DB=$(LAYOUT_REV2_DIR)/final.odb PINS_FILE=$(PINS_SECOND) $(PLACE_AND_ROUTE) scripts/write_pins.tcl 2>&1 | tee $(PINS_CHECK_DIR)/pins_rev2.log

compare-pins: scripts/compare_pins.py
	@mkdir -p $(PINS_CHECK_DIR)
	scripts/compare_pins.py $(PINS_FIRST) $(PINS_SECOND) 2>&1 | tee $(PINS_CHECK_DIR)/compare.txt

# Each revision's pins and macros against its pin file of release 1.0 (commit e49469c), line by line;
# the comment lines, which name the layout that the file was written from, are left out.
.PHONY: compare-pins-release compare-pins-release-demo
PINS_RELEASE ?= e49469c
define compare_release
	git show $(PINS_RELEASE):$(1) > $(PINS_CHECK_DIR)/release/$(notdir $(1))
	diff <(grep -v '^#' $(PINS_CHECK_DIR)/release/$(notdir $(1))) <(grep -v '^#' $(2)) > $(PINS_CHECK_DIR)/release/$(notdir $(1)).diff \
	  && echo "compare-pins-release: $(2) equals release 1.0's $(1), every port and macro" \
	  || { echo "compare-pins-release: $(2) differs from release 1.0's $(1):"; \
	       head -20 $(PINS_CHECK_DIR)/release/$(notdir $(1)).diff; exit 1; }
endef

compare-pins-release: $(PINS_FIRST) $(PINS_SECOND)
	@mkdir -p $(PINS_CHECK_DIR)/release
	$(call compare_release,pins/edec.pins.csv,$(PINS_FIRST))
	$(call compare_release,pins/edec_rev2.pins.csv,$(PINS_SECOND))

# Show the release comparison failing on a copy of the first revision's pins with rst_n one track north.
compare-pins-release-demo: $(PINS_FIRST)
	@mkdir -p $(PINS_CHECK_DIR)/demo
	awk -F, 'BEGIN { OFS = "," } $$2 == "rst_n" { $$9 = $$9 + 0.42 } { print }' $(PINS_FIRST) > $(PINS_CHECK_DIR)/demo/release_moved.pins.csv
	! $(MAKE) --no-print-directory compare-pins-release PINS_FIRST=$(PINS_CHECK_DIR)/demo/release_moved.pins.csv \
	  > $(PINS_CHECK_DIR)/demo/release.log 2>&1
	grep -A3 "differs from release 1.0's pins/edec.pins.csv" $(PINS_CHECK_DIR)/demo/release.log | grep rst_n
	@echo "compare-pins-release-demo: the comparison failed on the moved pin, as it must"

# Show the comparison failing on a copy of the second revision's pins with rst_n one track north
# and u_handoff one site east.
pins-demo: scripts/compare_pins.py
	@mkdir -p $(PINS_CHECK_DIR)/demo
	scripts/compare_pins.py break --move-port rst_n 0 0.42 --move-macro u_handoff 0.48 0 $(PINS_SECOND) $(PINS_CHECK_DIR)/demo/moved.pins.csv
	! scripts/compare_pins.py $(PINS_FIRST) $(PINS_CHECK_DIR)/demo/moved.pins.csv > $(PINS_CHECK_DIR)/demo/compare.log 2>&1
	grep "west pin rst_n: moved" $(PINS_CHECK_DIR)/demo/compare.log
	grep "macro u_handoff.*: moved" $(PINS_CHECK_DIR)/demo/compare.log
	@echo "pins-demo: the comparison failed on the moved pin and SRAM, as it must"

# Mask layers of a metal-only ECO against its base GDS: only the metal and via layers may differ.
.PHONY: compare-masks compare-masks-demo
MASKS_DIR := $(CHECK_DIR)/masks
BASE_GDS ?= $(FLOW_DIR)/final.gds
ECO_GDS ?=
MASKS_OUT ?= $(MASKS_DIR)/eco
MASKS_THREADS ?= 1
COMPARE_MASKS = scripts/compare_gds_layers.py --threads $(MASKS_THREADS)

compare-masks: scripts/compare_gds_layers.py
	@test -n "$(ECO_GDS)" || { echo "compare-masks: ECO_GDS must name the GDS of the ECO"; exit 1; }
	@mkdir -p $(MASKS_OUT)
	$(COMPARE_MASKS) --out $(MASKS_OUT) $(BASE_GDS) $(ECO_GDS) 2>&1 | tee $(MASKS_OUT)/compare.log

# Show the comparison failing on a copy of the base with one contact added inside the die, and
# passing on a copy with one Metal2 box added.
compare-masks-demo: scripts/compare_gds_layers.py
	@mkdir -p $(MASKS_DIR)/demo
	scripts/compare_gds_layers.py add-shape --layer Cont.drawing --box 2000 500 2000.16 500.16 \
	  $(BASE_GDS) $(MASKS_DIR)/demo/cont.gds
	! $(COMPARE_MASKS) --out $(MASKS_DIR)/demo/cont $(BASE_GDS) $(MASKS_DIR)/demo/cont.gds > $(MASKS_DIR)/demo/cont.log 2>&1
	grep "FAIL: Cont.drawing (6/0) differs" $(MASKS_DIR)/demo/cont.log
	scripts/compare_gds_layers.py add-shape --layer Metal2.drawing --box 2000 500 2002 500.2 \
	  $(BASE_GDS) $(MASKS_DIR)/demo/metal2.gds
	$(COMPARE_MASKS) --out $(MASKS_DIR)/demo/metal2 $(BASE_GDS) $(MASKS_DIR)/demo/metal2.gds > $(MASKS_DIR)/demo/metal2.log 2>&1
	grep -E "Metal2.drawing +10/0 .* differs" $(MASKS_DIR)/demo/metal2.log
	grep -x "compare_gds_layers: changed masks: Metal2.drawing (10/0)" $(MASKS_DIR)/demo/metal2.log
	grep "^compare_gds_layers: PASS" $(MASKS_DIR)/demo/metal2.log
	@echo "compare-masks-demo: the comparison failed on the added contact and passed on the added Metal2 box, as it must"
