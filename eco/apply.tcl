# Metal-only ECO of edec on a routed layout

source flow/settings.tcl
source $::env(ECO_SETTINGS)
set_thread_count $layout_threads
read_db $base_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_file
set block [ord::get_db_block]

# Read the patch, one change a line: "create NET", or "disconnect INSTANCE PIN NET" and
# "connect INSTANCE PIN NET". The lines are checked in order against the layout as they would
# leave it, so a pin is connected only once it is free and a net is used only once it exists.
# Every net whose pins change is therefore named on a line of its own.
set patch {}
set spares_taken {}
set created {}
set pin_nets {}
set source [open $patch_file]
set number 0
while {[gets $source line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  set action [lindex $fields 0]
  if {$action eq "create" && [llength $fields] == 2} {
    set net_name [lindex $fields 1]
    if {[$block findNet $net_name] ne "NULL" || $net_name in $created} {
      error "eco: $patch_file:$number: net $net_name exists already"
    }
    lappend created $net_name
    lappend patch [list create $net_name]
    continue
  }
  if {[llength $fields] != 4 || $action ni {disconnect connect}} {
    error "eco: $patch_file:$number: expected \"create NET\", or action, instance, pin and net, separated by tabs: $line"
  }
  lassign $fields action name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $patch_file:$number: no instance $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $patch_file:$number: no pin $name/$pin"
  }
  if {[$block findNet $net_name] eq "NULL" && $net_name ni $created} {
    error "eco: $patch_file:$number: no net $net_name in the layout or created above"
  }
  if {![dict exists $pin_nets $name/$pin]} {
    set net [$iterm getNet]
    dict set pin_nets $name/$pin [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set on [dict get $pin_nets $name/$pin]
  if {$action eq "disconnect"} {
    if {$on ne $net_name} {
      error "eco: $patch_file:$number: $name/$pin is on [expr {$on eq "" ? "no net" : $on}], not on $net_name"
    }
    dict set pin_nets $name/$pin ""
  } else {
    if {$on ne ""} {
      error "eco: $patch_file:$number: $name/$pin is still on $on, which would change without a line of the patch; disconnect it first"
    }
    dict set pin_nets $name/$pin $net_name
  }
  if {[string match ${spare_prefix}_* $name] && [lsearch -exact $spares_taken $name] < 0} {
    lappend spares_taken $name
  }
  lappend patch [list $action $name $pin $net_name]
}
close $source
puts "eco: [llength $patch] changes from $patch_file, [llength $created] nets created, [llength $spares_taken] spare cells taken[expr {[llength $spares_taken] ? ": [join $spares_taken {, }]" : ""}]"

# Note every cell's master, place and orientation, and every net's wire, to hold the rest to the layout.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_of {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? "none" : [list [$wire getLength] [$wire count]]}
}
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}
}
set wires {}
set lengths {}
foreach net [$block getNets] {
  dict set wires [$net getName] [wire_of $net]
  dict set lengths [$net getName] [wire_length $net]
}

# Create the new nets, free the spares that the patch takes, reconnect the pins, and route the
# changed nets again on the signal layers. Only the nets named in the patch lose their wires.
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
  if {[lindex $change 0] eq "create"} {
    set net [odb::dbNet_create $block [lindex $change 1]]
    $net setSigType SIGNAL
    dict set changed [$net getName] $net
    puts "eco: create [$net getName]"
    continue
  }
  lassign $change action name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$action eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  dict set changed $net_name $net
  puts "eco: $action $name/$pin [expr {$action eq "connect" ? "to" : "from"}] $net_name"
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

# Hold the result to the layout: the same cells in the same places, every changed net driven, loaded
# and routed, and no other net routed again.
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr cells_changed
  }
}
set cells_changed [expr {$cells_changed + [dict size $cells] - [llength [$block getInsts]]}]
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0 || [$net getWire] eq "NULL"} {
    error "eco: changed net $name has $drivers drivers and $loads loads[expr {[$net getWire] eq "NULL" ? " and no wire" : ""}]"
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires $name] || [wire_of $net] ne [dict get $wires $name]} {
    lappend rerouted $name
  }
}
set others [lmap name $rerouted {expr {[dict exists $changed $name] ? [continue] : $name}}]
puts "eco: [llength $rerouted] nets routed again: [join $rerouted {, }]"
if {$cells_changed || [llength $others]} {
  error "eco: $cells_changed cells added, removed, moved or resized, and [llength $others] nets outside the patch routed again ([join [lrange $others 0 9] {, }])"
}
puts "eco: no cell added, removed, moved or resized; only the patch's nets routed again"

# List what each spare taken keeps on its ties, and the loads left on each tie net.
foreach name $spares_taken {
  set inst [$block findInst $name]
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${spare_prefix}_* [$net getName]]} {
      lappend tied [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  puts "eco: spare $name ([[$inst getMaster] getName]) pins left on ties: [expr {[llength $tied] ? [join $tied {, }] : "none"}]"
}
dict for {name net} $changed {
  if {[is_tie_net $net]} {
    puts "eco: tie net $name drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
}

# save the patched layout
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

# Time the extracted layout at each corner, the paths through each changed net and into the changed
# registers, and give each changed net's wire against the half perimeter of its pins' centres.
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
  set span [pin_span $net]
  set before [expr {[dict exists $lengths $name] ? [format %.1f [dict get $lengths $name]] : "none"}]
  lappend lines [format "eco: net %s, wire %.1f um (before: %s), pins' half perimeter %.1f um, detour %.1f um" \
    $name [wire_length $net] $before $span [expr {[wire_length $net] - $span}]]
  puts [lindex $lines end]

  # A tie net carries a constant, so no path runs through it.
  if {[is_tie_net $net]} {
    lappend lines "eco: net $name is a tie net, a constant, and is not timed"
    puts [lindex $lines end]
    continue
  }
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
  if {[is_tie_net $net]} {
    continue
  }
  report_checks -through [get_nets $name] -path_delay max -corner slow -digits 3 >> $flow_dir/reports/eco_paths.txt
  report_checks -through [get_nets $name] -path_delay min -corner fast -digits 3 >> $flow_dir/reports/eco_paths.txt
}
report_checks -to [get_pins $eco_endpoints] -path_delay max -corner slow -digits 3 >> $flow_dir/reports/eco_paths.txt
report_checks -to [get_pins $eco_endpoints] -path_delay min -corner fast -digits 3 >> $flow_dir/reports/eco_paths.txt
