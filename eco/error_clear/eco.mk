# Error clear ECO of both revisions: the changed RTL synthesized as the equivalence reference, its
# cones against release 1.2, and the patch on each revision's release 1.2 layout, on metal alone

ERROR_CLEAR_SYNTH := $(ERROR_CLEAR_DIR)/synth
ERROR_CLEAR_EDEC := $(ERROR_CLEAR_DIR)/edec
ERROR_CLEAR_REV2 := $(ERROR_CLEAR_DIR)/edec_rev2
ERROR_CLEAR_SCRIPTS := eco/apply.tcl eco/error_clear/settings.tcl
ERROR_CLEAR_GAINS := register u_fab_rst_to_clk.stage[1], port test_mode

.PHONY: error-clear-synth error-clear-cones error-clear error-clear-masks error-clear-patch-demo error-clear-cones-demo \
  error-clear-held-demo

# the changed RTL, synthesized by the flow's own script and settings
$(ERROR_CLEAR_SYNTH)/edec.v: $(ERROR_CLEAR_DIR)/design.json $(SDC_FILES) $(SYNTH_SCRIPTS)
	@mkdir -p $(ERROR_CLEAR_SYNTH)
	SYNTH_DIR=$(ERROR_CLEAR_SYNTH) RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ERROR_CLEAR_DIR)/design.json'))['files']))")" \
	  $(SYNTHESIZE) 2>&1 | tee $(ERROR_CLEAR_SYNTH)/synth.log

error-clear-synth: $(ERROR_CLEAR_SYNTH)/edec.v

# The cone of status_error in each release 1.2 layout and in the new netlist: it must gain the
# clk side's fabric reset (its synchronizer and the test mode bypass) and lose nothing.
$(ERROR_CLEAR_DIR)/cones_%.txt: eco/cones.py $(ERROR_CLEAR_SYNTH)/edec.v $(FRAME_COUNT_DIR)/%/final.odb
	eco/cones.py $(FRAME_COUNT_DIR)/$*/final.v $(ERROR_CLEAR_SYNTH)/edec.v --registers 'u_frame_ctrl\.status_error' \
	  --expect-added "$(ERROR_CLEAR_GAINS)" --expect-removed none > $@ || { cat $@; exit 1; }

error-clear-cones: $(ERROR_CLEAR_DIR)/cones_edec.txt $(ERROR_CLEAR_DIR)/cones_edec_rev2.txt
	tail -n 2 $^

# Show the comparison failing where the cone did not change: release 1.2 against its own synthesis.
error-clear-cones-demo: eco/cones.py $(FRAME_COUNT_SYNTH)/edec.v $(FRAME_COUNT_EDEC)/final.odb
	! eco/cones.py $(FRAME_COUNT_EDEC)/final.v $(FRAME_COUNT_SYNTH)/edec.v --registers 'u_frame_ctrl\.status_error' \
	  --expect-added "$(ERROR_CLEAR_GAINS)" --expect-removed none > $(ERROR_CLEAR_DIR)/cones_demo.txt
	grep "cones: FAIL u_frame_ctrl.status_error: D gains nothing" $(ERROR_CLEAR_DIR)/cones_demo.txt
	@echo "error-clear-cones-demo: the comparison failed on an unchanged cone, as it must"

# the patch on each release 1.2 layout, then its GDS
$(ERROR_CLEAR_EDEC)/final.odb: $(FRAME_COUNT_EDEC)/final.odb eco/error_clear/patch_edec.tsv $(ERROR_CLEAR_SCRIPTS) $(LAYOUT_SETTINGS) $(SDC_FILES)
	@mkdir -p $(ERROR_CLEAR_EDEC)/logs
	FLOW_DIR=$(ERROR_CLEAR_EDEC) ECO_BASE_DIR=$(FRAME_COUNT_EDEC) ECO_PATCH=eco/error_clear/patch_edec.tsv \
	  ECO_SETTINGS=eco/error_clear/settings.tcl $(PLACE_AND_ROUTE) eco/apply.tcl 2>&1 | tee $(ERROR_CLEAR_EDEC)/logs/eco.log

$(ERROR_CLEAR_REV2)/final.odb: $(FRAME_COUNT_REV2)/final.odb eco/error_clear/patch_edec_rev2.tsv $(ERROR_CLEAR_SCRIPTS) $(LAYOUT_SETTINGS) $(SDC_FILES)
	@mkdir -p $(ERROR_CLEAR_REV2)/logs
	FLOW_DIR=$(ERROR_CLEAR_REV2) ECO_BASE_DIR=$(FRAME_COUNT_REV2) ECO_PATCH=eco/error_clear/patch_edec_rev2.tsv \
	  ECO_SETTINGS=eco/error_clear/settings.tcl $(PLACE_AND_ROUTE) eco/apply.tcl 2>&1 | tee $(ERROR_CLEAR_REV2)/logs/eco.log

$(ERROR_CLEAR_EDEC)/final.gds: $(ERROR_CLEAR_EDEC)/final.odb flow/gds.py
	$(call MERGE_GDS,$(ERROR_CLEAR_EDEC))

$(ERROR_CLEAR_REV2)/final.gds: $(ERROR_CLEAR_REV2)/final.odb flow/gds.py
	$(call MERGE_GDS,$(ERROR_CLEAR_REV2))

error-clear: frame-count $(ERROR_CLEAR_EDEC)/final.gds $(ERROR_CLEAR_REV2)/final.gds $(ERROR_CLEAR_SYNTH)/edec.v error-clear-cones

# Show the stage refusing a patch that changes a net it does not list: the same change on the
# spare and2 of the cluster, written without freeing its inputs from the cluster's low tie.
error-clear-patch-demo: $(FRAME_COUNT_EDEC)/final.odb $(ERROR_CLEAR_SCRIPTS)
	@mkdir -p $(ERROR_CLEAR_DIR)/demo/logs
	printf '%s\n' 'create	eco_status_error_next' \
	  'disconnect	u_frame_ctrl.status_error$$_DFF_PP0_	D	_18614_' \
	  'connect	spare_c16_and2_1	A	_18614_' \
	  'connect	spare_c16_and2_1	B	_07714_' \
	  'connect	spare_c16_and2_1	X	eco_status_error_next' \
	  'connect	u_frame_ctrl.status_error$$_DFF_PP0_	D	eco_status_error_next' > $(ERROR_CLEAR_DIR)/demo/unlisted_tie.tsv
	! FLOW_DIR=$(ERROR_CLEAR_DIR)/demo ECO_BASE_DIR=$(FRAME_COUNT_EDEC) ECO_PATCH=$(ERROR_CLEAR_DIR)/demo/unlisted_tie.tsv \
	  ECO_SETTINGS=eco/error_clear/settings.tcl $(PLACE_AND_ROUTE) eco/apply.tcl > $(ERROR_CLEAR_DIR)/demo/logs/eco.log 2>&1
	grep "spare_c16_and2_1/A is still on spare_c16_low, which would change without a line of the patch" $(ERROR_CLEAR_DIR)/demo/logs/eco.log
	@echo "error-clear-patch-demo: the stage refused a patch that changes the unlisted tie net, as it must"

# The masks that the patch changes in each revision, against its base and against release 1.2:
# metal and via layers alone.
error-clear-masks: $(FLOW_DIR)/final.gds $(REV2_DIR)/final.gds $(FRAME_COUNT_EDEC)/final.gds $(FRAME_COUNT_REV2)/final.gds \
  $(ERROR_CLEAR_EDEC)/final.gds $(ERROR_CLEAR_REV2)/final.gds
	$(MAKE) compare-masks BASE_GDS=$(FLOW_DIR)/final.gds ECO_GDS=$(ERROR_CLEAR_EDEC)/final.gds MASKS_OUT=$(MASKS_DIR)/error_clear/edec_base
	$(MAKE) compare-masks BASE_GDS=$(REV2_DIR)/final.gds ECO_GDS=$(ERROR_CLEAR_REV2)/final.gds MASKS_OUT=$(MASKS_DIR)/error_clear/edec_rev2_base
	$(MAKE) compare-masks BASE_GDS=$(FRAME_COUNT_EDEC)/final.gds ECO_GDS=$(ERROR_CLEAR_EDEC)/final.gds MASKS_OUT=$(MASKS_DIR)/error_clear/edec_release12
	$(MAKE) compare-masks BASE_GDS=$(FRAME_COUNT_REV2)/final.gds ECO_GDS=$(ERROR_CLEAR_REV2)/final.gds MASKS_OUT=$(MASKS_DIR)/error_clear/edec_rev2_release12

# Show the stage's hold on the other nets failing: the good patch on a copy of the release 1.2 layout
# in which one net far from the change, u_frame_ctrl.status_busy's output net, has lost its wires, so
# the router must route a net that the patch does not list.
error-clear-held-demo: $(FRAME_COUNT_EDEC)/final.odb $(ERROR_CLEAR_SCRIPTS)
	@mkdir -p $(ERROR_CLEAR_DIR)/demo_held/base $(ERROR_CLEAR_DIR)/demo_held/logs
	DEMO_IN=$(FRAME_COUNT_EDEC)/final.odb DEMO_OUT=$(ERROR_CLEAR_DIR)/demo_held/base/final.odb DEMO_NET=net13260 \
	  $(PLACE_AND_ROUTE) eco/error_clear/unroute_net.tcl > $(ERROR_CLEAR_DIR)/demo_held/logs/unroute.log 2>&1
	! FLOW_DIR=$(ERROR_CLEAR_DIR)/demo_held ECO_BASE_DIR=$(ERROR_CLEAR_DIR)/demo_held/base ECO_PATCH=eco/error_clear/patch_edec.tsv \
	  ECO_SETTINGS=eco/error_clear/settings.tcl $(PLACE_AND_ROUTE) eco/apply.tcl > $(ERROR_CLEAR_DIR)/demo_held/logs/eco.log 2>&1
	grep "nets outside the patch routed again (net13260)" $(ERROR_CLEAR_DIR)/demo_held/logs/eco.log
	@echo "error-clear-held-demo: the stage failed on a net outside the patch that was routed again, as it must"
