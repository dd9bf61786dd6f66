# Global routing of edec

source flow/settings.tcl
set_thread_count $layout_threads
# The second revision starts from its own placement stage.
set start_stage [expr {[info exists ::env(ROUTE_START)] ? $::env(ROUTE_START) : "6_1_spares"}]
read_db $flow_dir/$start_stage.odb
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

# Derate the lower layers, which the cells' pins and the SRAM strips crowd.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# route, and stop on overflow
file mkdir $flow_dir/reports
global_route -congestion_iterations $route_iterations -congestion_report_file $flow_dir/reports/7_groute_congestion.rpt

# time on the global routes
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair what the routes have changed, then route the touched nets again.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# The second revision keeps the first one's logic, so its setup repair only sizes and buffers.
set setup_moves [expr {[info exists ::env(KEEP_LOGIC)] && $::env(KEEP_LOGIC) ? "-skip_pin_swap" : ""}]
repair_timing -setup {*}$setup_moves {*}[expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
pull_into_fences
detailed_placement
repair_timing -hold -hold_margin $hold_margin
pull_into_fences
detailed_placement
global_route -end_incremental -congestion_iterations $route_iterations

# Protect gates from long wires with diodes now; detailed routing mends what is left.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# report timing by corner on the global routes
estimate_parasitics -global_routing
report_corner_slack $flow_dir/reports/7_groute_slack.txt
report_checks -path_delay max -group_path_count 10 -corner slow -digits 3 > $flow_dir/reports/7_groute_setup.txt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > $flow_dir/reports/7_groute_hold.txt

# save the stage
write_db $flow_dir/7_groute.odb
write_def $flow_dir/7_groute.def
write_verilog $flow_dir/7_groute.v
