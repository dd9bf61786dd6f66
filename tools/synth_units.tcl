# Cell count of edec by top-level unit

set top edec
set out_dir $::env(SYNTH_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# libraries and rules as in the main synthesis
set_thread_count 6
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_fill* sg13g2_decap*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart only for counting: the flow's netlist is built flat, so its total is a little lower.
read_rtl -top $top {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(CLOCK_GATE_MIN_BITS) \
  -except [string map {. /} $::env(CLOCK_GATE_EXCEPT)]
synthesize

# count standard cells, their area and the macros by top-level instance
set count [dict create]
set area [dict create]
set macros [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] == 1 ? "(top)" : [lindex $path 0]}]
  if {![dict exists $count $unit]} {
    dict set count $unit 0
    dict set area $unit 0.0
    dict set macros $unit 0
  }
  set ref [get_property $cell ref_name]
  if {[string match RM_* $ref]} {
    dict incr macros $unit
    continue
  }
  dict incr count $unit
  dict set area $unit [expr {[dict get $area $unit] + [get_property [get_lib_cells $ref] area]}]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-20s %8s %12s %7s" unit cells area_um2 macros]
foreach unit [lsort [dict keys $count]] {
  puts $report [format "%-20s %8d %12.1f %7d" $unit [dict get $count $unit] [dict get $area $unit] [dict get $macros $unit]]
}
set totals {0 0.0 0}
foreach unit [dict keys $count] {
  lset totals 0 [expr {[lindex $totals 0] + [dict get $count $unit]}]
  lset totals 1 [expr {[lindex $totals 1] + [dict get $area $unit]}]
  lset totals 2 [expr {[lindex $totals 2] + [dict get $macros $unit]}]
}
puts $report [format "%-20s %8d %12.1f %7d" total {*}$totals]
close $report
puts "units: [dict size $count], written to $out_dir/units.txt"
