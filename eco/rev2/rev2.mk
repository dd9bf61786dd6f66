# Second revision of edec, by ECO on the first revision's routed layout

REV2_DIR := $(BUILD)/rev2/flow
REV2_LOGS := $(REV2_DIR)/logs
REV2_SCRIPTS := eco/rev2/cut.tcl eco/rev2/settings.tcl flow/grid.tcl flow/tracks.tcl flow/repairs.tcl
export REV2_DIR

.PHONY: rev2-eco rev2-route-global rev2-route-detail rev2-finish rev2-gds rev2

# cut outline, moved pins and cells, new grid and repairs
$(REV2_DIR)/6_eco.odb: $(FLOW_DIR)/final.odb $(REV2_SCRIPTS) $(LAYOUT_SETTINGS) $(SDC_FILES)
	@mkdir -p $(REV2_LOGS)
	FIRST_FLOW_DIR=$(FLOW_DIR) FLOW_DIR=$(REV2_DIR) $(PLACE_AND_ROUTE) eco/rev2/cut.tcl 2>&1 | tee $(REV2_LOGS)/6_eco.log

# routing, fill and extraction by the first revision's stages, in the second revision's folder
$(REV2_DIR)/7_groute.odb: $(REV2_DIR)/6_eco.odb flow/route_global.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	ROUTE_START=6_eco KEEP_LOGIC=1 FLOW_DIR=$(REV2_DIR) $(PLACE_AND_ROUTE) flow/route_global.tcl 2>&1 | tee $(REV2_LOGS)/7_groute.log

$(REV2_DIR)/8_droute.odb: $(REV2_DIR)/7_groute.odb flow/route_detail.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	FLOW_DIR=$(REV2_DIR) $(PLACE_AND_ROUTE) flow/route_detail.tcl 2>&1 | tee $(REV2_LOGS)/8_droute.log

$(REV2_DIR)/final.odb: $(REV2_DIR)/8_droute.odb flow/finish.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	FLOW_DIR=$(REV2_DIR) $(PLACE_AND_ROUTE) flow/finish.tcl 2>&1 | tee $(REV2_LOGS)/final.log

$(REV2_DIR)/final.gds: $(REV2_DIR)/final.odb flow/gds.py
	$(call MERGE_GDS,$(REV2_DIR))

rev2-eco: $(REV2_DIR)/6_eco.odb
rev2-route-global: $(REV2_DIR)/7_groute.odb
rev2-route-detail: $(REV2_DIR)/8_droute.odb
rev2-finish: $(REV2_DIR)/final.odb
rev2-gds: $(REV2_DIR)/final.gds
rev2: rev2-gds

# picture of the routed second revision with its spare clusters marked, at the first revision's scale
.PHONY: layout-picture-rev2
layout-picture-rev2: $(LAYOUT_REV2_DIR)/final.odb flow/layout_picture.tcl scripts/mark_spares.py spare-report-rev2
	FLOW_DIR=$(LAYOUT_REV2_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_picture.tcl 2>&1 | tee $(LAYOUT_REV2_DIR)/reports/layout_picture.log
	scripts/mark_spares.py --clusters $(SPARE_REPORT_DIR)/edec_rev2.tsv --die 4021.92 1058.4 \
	  $(LAYOUT_REV2_DIR)/reports/final.png $(LAYOUT_REV2_DIR)/reports/final_spares.png
	convert $(LAYOUT_REV2_DIR)/reports/final_spares.png -resize 1330x -colors 16 PNG8:doc/layout_rev2.png
