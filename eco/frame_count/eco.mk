# Status count ECO of both revisions: the changed RTL synthesized as the equivalence reference, its
# cones against the base, and the patch on each revision's routed base, on metal alone

FRAME_COUNT_SYNTH := $(FRAME_COUNT_DIR)/synth
FRAME_COUNT_EDEC := $(FRAME_COUNT_DIR)/edec
FRAME_COUNT_REV2 := $(FRAME_COUNT_DIR)/edec_rev2
FRAME_COUNT_SCRIPTS := eco/apply.tcl eco/frame_count/settings.tcl
FRAME_COUNT_REGISTERS := 'u_frame_ctrl\.status_frames'

.PHONY: frame-count-synth frame-count-cones frame-count frame-count-masks

# the changed RTL, synthesized by the flow's own script and settings
$(FRAME_COUNT_SYNTH)/edec.v: $(FRAME_COUNT_DIR)/design.json $(SDC_FILES) $(SYNTH_SCRIPTS)
	@mkdir -p $(FRAME_COUNT_SYNTH)
	SYNTH_DIR=$(FRAME_COUNT_SYNTH) RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(FRAME_COUNT_DIR)/design.json'))['files']))")" \
	  $(SYNTHESIZE) 2>&1 | tee $(FRAME_COUNT_SYNTH)/synth.log

frame-count-synth: $(FRAME_COUNT_SYNTH)/edec.v

# fan-in cones of the changed registers in each revision's base and in the new netlist
$(FRAME_COUNT_DIR)/cones_%.txt: eco/cones.py $(FRAME_COUNT_SYNTH)/edec.v
	eco/cones.py $(if $(filter edec,$*),$(FLOW_DIR),$(REV2_DIR))/final.v $(FRAME_COUNT_SYNTH)/edec.v \
	  --registers $(FRAME_COUNT_REGISTERS) > $@

$(FRAME_COUNT_DIR)/cones_edec.txt: $(FLOW_DIR)/final.odb
$(FRAME_COUNT_DIR)/cones_edec_rev2.txt: $(REV2_DIR)/final.odb

frame-count-cones: $(FRAME_COUNT_DIR)/cones_edec.txt $(FRAME_COUNT_DIR)/cones_edec_rev2.txt
	tail -n 1 $^

# the patch on each routed base, then its GDS
$(FRAME_COUNT_EDEC)/final.odb: $(FLOW_DIR)/final.odb eco/frame_count/patch_edec.tsv $(FRAME_COUNT_SCRIPTS) $(LAYOUT_SETTINGS) $(SDC_FILES)
	@mkdir -p $(FRAME_COUNT_EDEC)/logs
	FLOW_DIR=$(FRAME_COUNT_EDEC) ECO_BASE_DIR=$(FLOW_DIR) ECO_PATCH=eco/frame_count/patch_edec.tsv ECO_SETTINGS=eco/frame_count/settings.tcl \
	  $(PLACE_AND_ROUTE) eco/apply.tcl 2>&1 | tee $(FRAME_COUNT_EDEC)/logs/eco.log

$(FRAME_COUNT_REV2)/final.odb: $(REV2_DIR)/final.odb eco/frame_count/patch_edec_rev2.tsv $(FRAME_COUNT_SCRIPTS) $(LAYOUT_SETTINGS) $(SDC_FILES)
	@mkdir -p $(FRAME_COUNT_REV2)/logs
	FLOW_DIR=$(FRAME_COUNT_REV2) ECO_BASE_DIR=$(REV2_DIR) ECO_PATCH=eco/frame_count/patch_edec_rev2.tsv ECO_SETTINGS=eco/frame_count/settings.tcl \
	  $(PLACE_AND_ROUTE) eco/apply.tcl 2>&1 | tee $(FRAME_COUNT_REV2)/logs/eco.log

$(FRAME_COUNT_EDEC)/final.gds: $(FRAME_COUNT_EDEC)/final.odb flow/gds.py
	$(call MERGE_GDS,$(FRAME_COUNT_EDEC))

$(FRAME_COUNT_REV2)/final.gds: $(FRAME_COUNT_REV2)/final.odb flow/gds.py
	$(call MERGE_GDS,$(FRAME_COUNT_REV2))

frame-count: $(FRAME_COUNT_EDEC)/final.gds $(FRAME_COUNT_REV2)/final.gds $(FRAME_COUNT_SYNTH)/edec.v frame-count-cones

# the masks that the patch changes, for each revision: metal and via layers alone
frame-count-masks: $(FLOW_DIR)/final.gds $(REV2_DIR)/final.gds $(FRAME_COUNT_EDEC)/final.gds $(FRAME_COUNT_REV2)/final.gds
	$(MAKE) compare-masks BASE_GDS=$(FLOW_DIR)/final.gds ECO_GDS=$(FRAME_COUNT_EDEC)/final.gds MASKS_OUT=$(MASKS_DIR)/edec
	$(MAKE) compare-masks BASE_GDS=$(REV2_DIR)/final.gds ECO_GDS=$(FRAME_COUNT_REV2)/final.gds MASKS_OUT=$(MASKS_DIR)/edec_rev2
