# Timing repair of the routed layout of edec

source flow/settings.tcl
set_thread_count $layout_threads
read_db $flow_dir/8_droute.odb
source flow/corners.tcl
source flow/fences.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# scan_en is constant in both modes of sign-off; the flow leaves it free for shift-path hold only.
set_false_path -from [get_ports scan_en]
source $rc_file
set_dont_use $dont_use_cells
file mkdir $flow_dir/reports

# Extract the routed wires and give each corner its capacitance, scaled by the SPEF's unit as
# sign-off scales it.
proc read_routed_parasitics {name} {
  global flow_dir rcx_rules rc_corner_scale
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $flow_dir/$name.spef
  set spef [open $flow_dir/$name.spef]
  set text [read $spef]
  close $spef
  if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(\S+)\s*$} $text -> unit_value unit_name]} {
    error "route repair: no capacitance unit in $flow_dir/$name.spef"
  }
  dict for {corner scale} $rc_corner_scale {
    set spef [open $flow_dir/${name}_$corner.spef w]
    puts -nonewline $spef [regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT [expr {$unit_value * $scale}] $unit_name"]
    close $spef
    read_spef -corner $corner $flow_dir/${name}_$corner.spef
  }
}

# time the routed layout as sign-off reads it
read_routed_parasitics 8_droute
report_corner_slack $flow_dir/reports/8_droute_slack.txt

# Repair setup by sizing and buffering on the extracted wires, and hold after it, then route the
# changed nets again. On the global routes a long net across the band read 0.40 ns faster than
# once routed in detail (run fast6), so the last repair works on the routed wires.
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $routed_hold_margin
pull_into_fences
detailed_placement
global_route -end_incremental -congestion_iterations $route_iterations
detailed_route -output_drc $flow_dir/reports/8_1_repair_drc.rpt -droute_end_iter $route_detail_iterations -verbose 1

# Mend the antenna violations that the new routes left, as detailed routing does.
set antenna_nets [check_antennas -report_file $flow_dir/reports/8_1_repair_antenna.rpt]
puts "route repair: $antenna_nets nets break the antenna rules after routing"
if {$antenna_nets > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $flow_dir/reports/8_1_repair_drc.rpt -droute_end_iter $route_detail_iterations -verbose 1
  set antenna_nets [check_antennas -report_file $flow_dir/reports/8_1_repair_antenna.rpt]
  puts "route repair: $antenna_nets nets break the antenna rules after repair"
}

# time the repaired layout again on its own extraction
read_routed_parasitics 8_1_repair
report_corner_slack $flow_dir/reports/8_1_repair_slack.txt

# save the stage
write_db $flow_dir/8_1_repair.odb
write_def $flow_dir/8_1_repair.def
