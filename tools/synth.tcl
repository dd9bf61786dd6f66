# Synthesis of edec

set top edec
set out_dir $::env(SYNTH_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# libraries, slow corner first so its units hold; MACRO_MASTERS names another set of memories
set_thread_count 6
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} {
  set macros $::env(MACRO_MASTERS)
}
foreach macro $macros {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# keep probe, antenna and hold cells out of the logic
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_fill* sg13g2_decap*}

# registers pair by name with the RTL, as the sign-off RTL check and the equivalence check expect
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# keep the instantiated clock gates, also those that the logic holds open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Gate the clock of every register bank that shares an enable; the flow connects each gate's
# test enable to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(CLOCK_GATE_MIN_BITS) \
  -except $::env(CLOCK_GATE_EXCEPT)

# build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat $out_dir/$top.v
