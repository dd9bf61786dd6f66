# Single-port derivative of release 1.6: release 1.3's sources with the single-port patches

SP_DIR := $(BUILD)/sp
SP_SRC := $(SP_DIR)/src
SP_PATCHES := eco/single_port/stage.patch eco/single_port/flag_queue.patch eco/single_port/handoff.patch \
  eco/single_port/ring_write_check.patch eco/single_port/two_port_wrappers.patch
SP_MODELS := eco/single_port/models.f
SP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

.PHONY: single-port-source

# Copy release 1.3's sources and apply the patches in order, refusing offset and fuzz. The testbench
# must stay release 1.3's, byte for byte.
$(SP_SRC)/applied: $(ERROR_CLEAR_SRC)/applied $(SP_PATCHES)
	rm -rf $(SP_SRC)
	mkdir -p $(SP_SRC)
	cp -R $(ERROR_CLEAR_SRC)/rtl $(ERROR_CLEAR_SRC)/tb $(SP_SRC)/
	$(foreach patch,$(SP_PATCHES),$(call APPLY_SPEED_PATCH,$(SP_DIR),$(SP_SRC),$(patch)))
	diff -r $(ERROR_CLEAR_SRC)/tb $(SP_SRC)/tb || (echo "single-port-source: the testbench differs from release 1.3's"; exit 1)
	touch $@

# Point release 1.3's design description at the copy: its files as the copy holds them, the
# derivative's macros and its functional constraints.
define SP_DESIGN
	python3 -c 'import json, os, sys; \
	design = json.load(open(sys.argv[1])); \
	move = lambda name: os.path.join(sys.argv[3], os.path.relpath(name, sys.argv[2])); \
	design["files"] = sorted(os.path.join(sys.argv[3], "rtl", name) for name in os.listdir(os.path.join(sys.argv[3], "rtl")) \
	  if name.endswith(".sv") and name != "edec.sv") + [os.path.join(sys.argv[3], "rtl", "edec.sv")]; \
	design["files"] = [name for name in design["files"] if not name.endswith("_pkg.sv")]; \
	design["files"] = [os.path.join(sys.argv[3], "rtl", name) for name in ("edec_pkg.sv", "edec_tables_pkg.sv")] + design["files"]; \
	design["bench"]["files"] = [move(name) for name in design["bench"]["files"]]; \
	design["macros"] = sys.argv[4].split(); \
	design["flow"]["sdc"] = ["constraints/edec_sp_func.sdc"]; \
	json.dump(design, open(sys.argv[5], "w"), indent=2); \
	open(sys.argv[5], "a").write("\n")' $(1) $(2) $(3) "$(SP_MACROS)" $(4)
endef

$(SP_DIR)/design.json: $(ERROR_CLEAR_DIR)/design.json $(SP_SRC)/applied
	$(call SP_DESIGN,$(ERROR_CLEAR_DIR)/design.json,$(ERROR_CLEAR_SRC),$(SP_SRC),$@)

single-port-source: $(SP_DIR)/design.json
