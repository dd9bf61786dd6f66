# Slack by path group

source flow/settings.tcl
set layout $::env(GROUPS_LAYOUT)
set spef_file $::env(GROUPS_SPEF)
set sdc_file $::env(GROUPS_SDC)
set corner_name $::env(GROUPS_CORNER)
set report_file $::env(GROUPS_REPORT)
set near [expr {[info exists ::env(GROUPS_NEAR)] ? $::env(GROUPS_NEAR) : 0.5}]
set report [open $report_file w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc stop {text} {
  global report
  say "path_groups: FAIL $text"
  close $report
  exit 1
}

# read the layout with one corner's libraries and parasitics
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C max}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C min}
}
if {![dict exists $corner_views $corner_name]} {
  stop "unknown corner $corner_name (slow or fast)"
}
lassign [dict get $corner_views $corner_name] cell_view sram_view delay
set estimate [expr {$spef_file in {placement global_routing}}]
foreach file [concat [list $layout $sdc_file] [expr {$estimate ? {} : [list $spef_file]}]] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  source flow/lefs.tcl
  read_def $layout
}
read_liberty [kit_view lib $cell_view.lib]
foreach master $macro_masters {
  read_liberty [kit_view lib ${master}_$sram_view.lib]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Estimate the wires of a stage with the flow's own parasitics, or read the extracted ones.
if {$estimate} {
  source $rc_file
  estimate_parasitics -$spef_file
} else {
  read_spef $spef_file
}
say "path_groups: $layout at the $corner_name corner, constraints $sdc_file, parasitics $spef_file,\
  [expr {$delay eq "max" ? "setup" : "hold"}] slack, near means under $near ns"

# collect the cells of each group by name
set block [ord::get_db_block]
set members [dict create]
set patterns {
  sram {}
  split {^u_engine\\\[[0-9]\\\]\.u_core\.u_bool\.split}
  capture {^u_engine\\\[[0-9]\\\]\.u_core\.u_prob_(lo|hi)\.rd_data}
  handoff {^u_handoff\.}
  synchronizer {^(u_stream_in\.u_fifo\.u_(write|read)_sync|u_stream_in\.u_clk\.u_error_sync|u_stream_in\.u_fab\.u_credit.*\.u_freed_sync|u_fab_rst_to_clk|u_clk_rst_to_fab|u_rst_sync_(clk|fab))\.stage}
  fifo {^u_stream_in\.u_fifo\.storage}
  frame {^u_frame_ctrl\.}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set macro [[$inst getMaster] isBlock]
  if {$macro} {
    dict lappend members sram [sta::find_instance $name]
  }
  if {!$macro && [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict for {group pattern} $patterns {
    if {$pattern ne "" && [regexp $pattern $name]} {
      dict lappend members $group [sta::find_instance $name]
    }
  }
}
dict for {group pattern} $patterns {
  if {![dict exists $members $group]} {
    stop "no cell of group $group"
  }
  say "path_groups: [llength [dict get $members $group]] cells in $group"
}

# ports by edge, as the constraints group them
set edges [dict create \
  north_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*]}] \
  north_out [get_ports {s_axis_tready dma_req[*]}] \
  south_in [get_ports m_axis_tready] \
  south_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] \
  east_in [get_ports hdr_ready] \
  east_out [get_ports {hdr_data[*] hdr_valid hdr_last}] \
  west_in [get_ports {scan_in[*] scan_en}] \
  west_out [get_ports {status_* scan_out[*]}]]

# group, description and the path filter
set groups [list \
  sram_read "SRAM reads into their capture registers" [list -from [dict get $members sram]] \
  sram_input "SRAM inputs" [list -to [dict get $members sram]] \
  loop_first "bool loop, first cycle (into split)" [list -to [dict get $members split]] \
  loop_second "bool loop, second cycle (out of split)" [list -from [dict get $members split]] \
  token_start "probability word at a token's start (out of the capture registers)" [list -from [dict get $members capture]] \
  handoff_in "into the handoff ring's unit" [list -to [dict get $members handoff]] \
  handoff_out "out of the handoff ring's unit" [list -from [dict get $members handoff]] \
  crossing "crossings into the synchronizers" [list -to [dict get $members synchronizer]] \
  fifo_word "FIFO words read on clk" [list -from [dict get $members fifo]] \
  frame_control "out of frame control (abort, configuration load)" [list -from [dict get $members frame]]]
foreach edge [dict keys $edges] {
  lassign [split $edge _] side way
  set option [expr {$way eq "in" ? "-from" : "-to"}]
  lappend groups port_$edge "$side ports, [expr {$way eq "in" ? "inputs" : "outputs"}]" [list $option [dict get $edges $edge]]
}
lappend groups all "every path" {}

# worst slack, misses and near paths of each group, with its three worst paths
say [format "%-16s %9s %7s %7s  %s" group worst_ns missed near description]
set details {}
set empty 0
foreach {group description filter} $groups {
  set paths [find_timing_paths {*}$filter -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set paths [lmap path $paths {expr {[get_property $path slack] eq "INF" ? [continue] : $path}}]
  if {![llength $paths]} {
    say [format "%-16s %9s %7s %7s  %s" $group none - - $description]
    incr empty
    continue
  }
  set slacks [lmap path $paths {sta::time_sta_ui [$path slack]}]
  set missed [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
  set close [llength [lmap slack $slacks {expr {$slack < $near ? 1 : [continue]}}]]
  say [format "%-16s %9.3f %7d %7d  %s" $group [lindex $slacks 0] $missed $close $description]
  foreach path [lrange $paths 0 2] {
    lappend details [format "%-16s %8.3f %8.3f  %s -> %s" $group [sta::time_sta_ui [$path slack]] \
      [sta::time_sta_ui [$path data_arrival_time]] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
# count the delay cells that drive the data pins of each engine's loop registers
set loop_pattern {^u_engine\\\[([0-9])\\\]\.u_core\.(u_bool|u_token|u_window)\.}
set loop_delays [dict create 0 0 1 0 2 0 3 0]
set loop_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || ![regexp $loop_pattern [$inst getName] -> engine]} {
    continue
  }
  incr loop_registers
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      dict incr loop_delays $engine
    }
  }
}
say "path_groups: $loop_registers loop registers, delay cells at their data pins by engine: [join [lmap {engine count} $loop_delays {expr {"$engine $count"}}] {, }]"

say ""
say [format "%-16s %8s %8s  %s" group slack_ns data_ns "startpoint -> endpoint"]
foreach line $details {
  say $line
}
close $report
if {$empty} {
  puts "path_groups: FAIL $empty groups have no timed path"
  exit 1
}
puts "path_groups: done"
