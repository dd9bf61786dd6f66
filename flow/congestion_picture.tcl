# Routing congestion of edec

source flow/settings.tcl
source flow/lefs.tcl
set_thread_count 4
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "final"}]
read_def $flow_dir/$stage.def

# Drop the detailed wires and route the nets globally again. The DEF keeps no guides, which the
# heat map reads, and the global router skips a net that already has wires.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "congestion: removed the wires of $removed nets"
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file mkdir $flow_dir/reports
global_route -verbose -allow_congestion -congestion_report_file $flow_dir/reports/${stage}_congestion.rpt

# draw the map over cells and macros, without the grid
set hide {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/TopMetal1 Layers/TopVia1 Layers/TopMetal2 Layers/TopVia2} {
  lappend hide -display_option [list $control false]
}
save_image -resolution 2 {*}$hide -display_option {{Heat Maps/Routing Congestion} true} $flow_dir/reports/${stage}_congestion.png

# write the map's values by routing cell, for the summary of its worst places
gui::dump_heatmap Routing $flow_dir/reports/${stage}_congestion.csv

# list the macros, whose cells the map counts as full
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_list [open $flow_dir/reports/${stage}_macros.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $macro_list [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $macro_list
