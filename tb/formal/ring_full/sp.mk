# Ring-full proof on the single-port derivative

RING_SP_BUILD := $(abspath $(BUILD))/formal/ring_full_sp
RING_SP_SURVIVOR := $(RING_SP_BUILD)/survivor14
RING_SP_UNITS := $(filter-out edec_sram_2p_512x32,$(RING_UNITS)) edec_sram_1p_512x64
RING_HARNESS := $(wildcard $(RING_DIR)/*.sv $(RING_DIR)/*.v $(RING_DIR)/*.tcl) $(RING_DIR)/ring_full.sby
RING_ASSERT_LINE := $(shell grep -n 'assert (ring_safe);' $(RING_DIR)/ring_full_check.sv | cut -d: -f1)
RING_COVER_LINE := $(shell grep -n '^ *cover .*ring_write' $(RING_DIR)/ring_full_check.sv | cut -d: -f1)

.PHONY: formal-ring-sp formal-ring-sp-all formal-ring-sp-survivor formal-ring-sp-demo

# Proof and cover rules for the RTL copy in folder $(2), made by $(4), with black boxes $(3) and
# results in $(1). The job file is the release proof's own with its RTL and build paths moved to the
# copy and to $(1), and it must keep no relative path outside the harness folder, or it would read
# release 1.3's files.
define RING_SOURCE_RULES
$(1)/ring_full_units.sv: $(RING_DIR)/unit_ports.py $(4)
	@mkdir -p $(1)
	$(RING_DIR)/unit_ports.py $$@ $(3:%=$(2)/%.sv)

$(1)/ring_full.sby: $(RING_DIR)/ring_full.sby
	@mkdir -p $(1)
	sed -e 's#\.\./\.\./\.\./rtl/#$(2)/#' -e 's#\.\./\.\./\.\./build/formal/ring_full/#$(1)/#' $$< > $$@
	! grep -n '\.\./' $$@

$(1)/ring%_prove/status: $(1)/ring_full.sby $(1)/ring_full_units.sv $(RING_HARNESS) $(4)
	cd $(RING_DIR) && RING=$$* sby -f -d $(1)/ring$$*_prove $(1)/ring_full.sby prove | grep -v '] Copy '

$(1)/ring%_cover/status: $(1)/ring_full.sby $(1)/ring_full_units.sv $(RING_HARNESS) $(4)
	cd $(RING_DIR) && RING=$$* sby -f -d $(1)/ring$$*_cover $(1)/ring_full.sby cover | grep -v '] Copy '
endef

# Check that every status in $(2) is PASS and that each job held the harness's own property: the
# assertion in a proof, the cover in a cover. A job without it would pass on nothing.
define RING_VERDICT
	@grep -H . $(2)
	@for status in $(2); do \
	  grep -q '^PASS' $$status || { echo "$(1): $$status is not PASS"; exit 1; }; \
	  case $$status in \
	    *_prove/status) kind=ASSERT; line=$(RING_ASSERT_LINE);; \
	    *) kind=COVER; line=$(RING_COVER_LINE);; \
	  esac; \
	  grep -q "type=\"$$kind\" location=\"ring_full_check.sv:$$line\." $$(dirname $$status)/*.xml || \
	    { echo "$(1): $$status holds no $$kind at ring_full_check.sv:$$line"; exit 1; }; \
	done
endef

# the single-port copy
$(eval $(call RING_SOURCE_RULES,$(RING_SP_BUILD),$(abspath $(SP_SRC))/rtl,$(RING_SP_UNITS),$(SP_SRC)/applied))

formal-ring-sp: $(RING_SP_BUILD)/ring$(RING)_prove/status $(RING_SP_BUILD)/ring$(RING)_cover/status
	$(call RING_VERDICT,$@,$^)
	@echo "formal-ring-sp: ring $(RING) of the single-port RTL is never written while full, and it fills to its last beat"

formal-ring-sp-all: $(foreach ring,0 1 2 3 4 5 6 7 8,$(RING_SP_BUILD)/ring$(ring)_prove/status \
  $(RING_SP_BUILD)/ring$(ring)_cover/status)
	$(call RING_VERDICT,$@,$^)
	@echo "formal-ring-sp-all: no ring of the single-port RTL is ever written while full, and each one fills to its last beat"

# the single-port copy with survivor 14 of its mutant run
$(RING_SP_SURVIVOR)/src/applied: $(SP_SRC)/applied $(RING_DIR)/sp_survivor14.patch
	rm -rf $(RING_SP_SURVIVOR)/src
	mkdir -p $(RING_SP_SURVIVOR)/src
	cp -R $(SP_SRC)/rtl $(RING_SP_SURVIVOR)/src/
	$(call APPLY_SPEED_PATCH,$(RING_SP_SURVIVOR),$(RING_SP_SURVIVOR)/src,$(RING_DIR)/sp_survivor14.patch)
	! cmp -s $(SP_SRC)/rtl/edec_stage_ctrl.sv $(RING_SP_SURVIVOR)/src/rtl/edec_stage_ctrl.sv
	touch $@

$(eval $(call RING_SOURCE_RULES,$(RING_SP_SURVIVOR),$(RING_SP_SURVIVOR)/src/rtl,$(RING_SP_UNITS),\
  $(RING_SP_SURVIVOR)/src/applied))

formal-ring-sp-survivor: $(RING_SP_SURVIVOR)/ring2_prove/status $(RING_SP_SURVIVOR)/ring2_cover/status
	$(call RING_VERDICT,$@,$^)
	@echo "formal-ring-sp-survivor: with survivor 14, ring 2 is still never written while it holds 56 beats"

# Show the proof failing on the single-port copy whose rings start with 57 credits.
formal-ring-sp-demo: $(RING_SP_BUILD)/ring_full.sby $(RING_SP_BUILD)/ring_full_units.sv $(RING_HARNESS) $(SP_SRC)/applied
	@mkdir -p $(RING_SP_BUILD)/broken_rtl
	sed 's/FULL_CREDIT = 6.(RING_BEATS);/FULL_CREDIT = 6'"'"'(RING_BEATS + 1);/' $(SP_SRC)/rtl/edec_stream_credit.sv \
	  > $(RING_SP_BUILD)/broken_rtl/edec_stream_credit.sv
	! cmp -s $(SP_SRC)/rtl/edec_stream_credit.sv $(RING_SP_BUILD)/broken_rtl/edec_stream_credit.sv
	cd $(RING_DIR) && ! sby -f -d $(RING_SP_BUILD)/broken $(RING_SP_BUILD)/ring_full.sby broken \
	  > $(RING_SP_BUILD)/broken.log 2>&1
	grep '^FAIL' $(RING_SP_BUILD)/broken/status
	grep 'failed assertion' $(RING_SP_BUILD)/broken.log
	$(RING_DIR)/ring_trace.py $(RING_SP_BUILD)/broken/engine_0/trace.vcd $(RING_TRACE)
	@echo "formal-ring-sp-demo: the ring proof failed on the single-port copy with 57 credits, as it must"
