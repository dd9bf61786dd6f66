# Final layout of edec

source flow/settings.tcl
set_thread_count $layout_threads
read_db $flow_dir/[expr {$routed_repair ? "8_1_repair" : "8_droute"}].odb

# fill the rows and tie the fillers' rails
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches from the database.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

# Time the extracted layout at each corner, with the platform's nominal rules unless the corners scale them.
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_file
file mkdir $flow_dir/reports
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/final.spef
if {[llength $rc_corner_scale]} {
  # Scale the extracted capacitance to each corner by the SPEF's capacitance unit, as sign-off does,
  # and time each corner on its own parasitics.
  set spef [open $flow_dir/final.spef]
  set text [read $spef]
  close $spef
  if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(\S+)\s*$} $text -> unit_value unit_name]} {
    error "finish: no capacitance unit in $flow_dir/final.spef"
  }
  dict for {corner scale} $rc_corner_scale {
    set spef [open $flow_dir/final_$corner.spef w]
    puts -nonewline $spef [regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT [expr {$unit_value * $scale}] $unit_name"]
    close $spef
    read_spef -corner $corner $flow_dir/final_$corner.spef
    puts "finish: $flow_dir/final_$corner.spef holds the extracted capacitance x $scale"
  }
} else {
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $flow_dir/final.spef
  }
}
report_corner_slack $flow_dir/reports/final_slack.txt
if {[llength $rc_corner_scale]} {
  # List the worst setup endpoints at the slow corner, to compare with sign-off's slack.
  set endpoints [open $flow_dir/reports/final_endpoints.tsv w]
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    puts $endpoints "[get_full_name [$path pin]]\t[format %.4f [sta::time_sta_ui [$path slack]]]"
  }
  close $endpoints
}
report_tns
report_checks -path_delay max -group_path_count 10 -corner slow -digits 3 > $flow_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > $flow_dir/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/final_limits.txt
