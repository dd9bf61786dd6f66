# Functional ECO of edec on a routed base: status_frames counts completed frames only

source flow/settings.tcl
source eco/frame_count/settings.tcl
set_thread_count $layout_threads
read_db $base_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_file
set block [ord::get_db_block]

# Read the patch: one change a line, "disconnect INSTANCE PIN NET" or "connect INSTANCE PIN NET".
set patch {}
set spares_taken {}
set source [open $patch_file]
set number 0
while {[gets $source line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || [lindex $fields 0] ni {disconnect connect}} {
    error "eco: $patch_file:$number: expected action, instance, pin and net separated by tabs: $line"
  }
  lassign $fields action name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $patch_file:$number: no instance $name in the base"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "eco: $patch_file:$number: no pin $name/$pin or no net $net_name in the base"
  }
  if {$action eq "disconnect" && [$iterm getNet] ne $net} {
    error "eco: $patch_file:$number: $name/$pin is not on $net_name in the base"
  }
  if {[string match ${spare_prefix}_* $name] && [lsearch -exact $spares_taken $name] < 0} {
    lappend spares_taken $name
  }
  lappend patch [list $action $iterm $net]
}
close $source
puts "eco: [llength $patch] changes from $patch_file, [llength $spares_taken] spare cells taken[expr {[llength $spares_taken] ? ": [join $spares_taken {, }]" : ""}]"

# Note every cell's master, place and orientation, and every net's wire, to hold the rest to the base.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_of {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? "none" : [list [$wire getLength] [$wire count]]}
}
set wires {}
foreach net [$block getNets] {
  dict set wires [$net getName] [wire_of $net]
}

# Reconnect the pins, free the spares that the patch takes, and route the changed nets again on the
# signal layers. Only the nets whose pins changed lose their wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
foreach name $spares_taken {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}
set changed {}
foreach change $patch {
  lassign $change action iterm net
  if {$action eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  dict set changed [$net getName] $net
  puts "eco: $action [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {$action eq "connect" ? "to" : "from"}] [$net getName]"
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations $route_iterations
file mkdir $flow_dir/reports
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -droute_end_iter $route_detail_iterations -verbose 1

# Diodes are base-layer cells, so an antenna on a changed net must be mended by its layers alone.
set antenna_nets [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
puts "eco: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break the antenna rules; route them on higher layers, since no diode may be added"
}

# Hold the result to the base: the same cells in the same places, and no other net routed again.
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr cells_changed
  }
}
set cells_changed [expr {$cells_changed + [dict size $cells] - [llength [$block getInsts]]}]
set rerouted {}
foreach net [$block getNets] {
  if {[wire_of $net] ne [dict get $wires [$net getName]]} {
    lappend rerouted [$net getName]
  }
}
set others [lmap name $rerouted {expr {[dict exists $changed $name] ? [continue] : $name}}]
puts "eco: [llength $rerouted] nets routed again: [join $rerouted {, }]"
if {$cells_changed || [llength $others]} {
  error "eco: $cells_changed cells added, removed, moved or resized, and [llength $others] nets outside the patch routed again ([join [lrange $others 0 9] {, }])"
}
puts "eco: no cell added, removed, moved or resized; only the patch's nets routed again"

# save the patched layout
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

# Time the extracted layout at each corner, and the paths through the changed nets.
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/final.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $flow_dir/final.spef
}
report_corner_slack $flow_dir/reports/final_slack.txt
report_tns
report_checks -path_delay max -group_path_count 10 -corner slow -digits 3 > $flow_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > $flow_dir/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/final_limits.txt
set lines {}
dict for {name net} $changed {
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      error "eco: no timed path through $name at the $corner corner"
    }
    lappend lines [format "eco: net %s, worst %s path at the %s corner: %s to %s, slack %.3f ns" $name \
      [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    puts [lindex $lines end]
  }
}
foreach {delay corner} {max slow min fast} {
  set path [lindex [find_timing_paths -to [get_pins $eco_endpoints] -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    error "eco: no timed path into $eco_endpoints at the $corner corner"
  }
  lappend lines [format "eco: into %s, worst %s path at the %s corner: %s to %s, slack %.3f ns" $eco_endpoints \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  puts [lindex $lines end]
}
set paths [open $flow_dir/reports/eco_paths.txt w]
puts $paths [join $lines \n]
close $paths
dict for {name net} $changed {
  report_checks -through [get_nets $name] -path_delay max -corner slow -digits 3 >> $flow_dir/reports/eco_paths.txt
  report_checks -through [get_nets $name] -path_delay min -corner fast -digits 3 >> $flow_dir/reports/eco_paths.txt
}
report_checks -to [get_pins $eco_endpoints] -path_delay max -corner slow -digits 3 >> $flow_dir/reports/eco_paths.txt
report_checks -to [get_pins $eco_endpoints] -path_delay min -corner fast -digits 3 >> $flow_dir/reports/eco_paths.txt
