# Slack at the SRAM inputs

source flow/settings.tcl
set layout $::env(SRAM_LAYOUT)
set spef_file $::env(SRAM_SPEF)
set sdc_file $::env(SRAM_SDC)
set corner_name $::env(SRAM_CORNER)
set report_file $::env(SRAM_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc stop {text} {
  global report
  say "sram_slack: FAIL $text"
  close $report
  exit 1
}

# read the layout with one corner's libraries and its extracted parasitics
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner_name]} {
  stop "unknown corner $corner_name (slow or fast)"
}
lassign [dict get $corner_views $corner_name] cell_view sram_view
foreach file [list $layout $sdc_file $spef_file] {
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
if {[catch {read_spef $spef_file} message]} {
  stop "cannot read $spef_file: $message"
}

# A SPEF of another layout leaves many nets partly annotated, while the layout's own leaves none.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> unannotated partial]} {
  stop "cannot read the parasitic annotation: $annotation"
}
if {$partial > 0} {
  stop "$spef_file annotates $partial drivers in part, so it does not belong to $layout"
}
say "sram_slack: $layout at the $corner_name corner, constraints $sdc_file, parasitics $spef_file"
say "sram_slack: $unannotated drivers without parasitics, none in part"

# find the SRAMs by their masters
set srams {}
set sram_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram [sta::find_instance [$inst getName]]
    lappend srams $sram
    dict set sram_names [get_full_name $sram] [[$inst getMaster] getName]
  }
}
if {![llength $srams]} {
  stop "the layout holds no SRAM"
}
say "sram_slack: [llength $srams] SRAMs"

# Take the worst path of each endpoint, so that the first one outside the SRAMs is the worst there.
proc worst_paths {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  return [lmap path $paths {expr {[get_property $path slack] eq "INF" ? [continue] : $path}}]
}

proc at_sram {path} {
  global sram_names
  set endpoint [get_full_name [get_property $path endpoint]]
  return [dict exists $sram_names [regsub {/[^/]*$} $endpoint {}]]
}

proc describe {path} {
  format "%8.3f  %s <- %s" [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
}

# worst setup and hold at the SRAM inputs, elsewhere and over every path
say [format "%-6s %-16s %9s %8s  %s" check paths endpoints worst_ns "endpoint <- startpoint"]
foreach {check delay} {setup max hold min} {
  set sram_paths [worst_paths $delay -to $srams]
  if {![llength $sram_paths]} {
    stop "no $check path ends at an SRAM input"
  }
  set every_path [worst_paths $delay]
  set other_paths [lmap path $every_path {expr {[at_sram $path] ? [continue] : $path}}]
  if {![llength $other_paths]} {
    stop "no $check path ends away from the SRAMs"
  }
  say [format "%-6s %-16s %9d %s" $check sram_inputs [llength $sram_paths] [describe [lindex $sram_paths 0]]]
  say [format "%-6s %-16s %9d %s" $check other_endpoints [llength $other_paths] [describe [lindex $other_paths 0]]]
  say [format "%-6s %-16s %9d %s" $check every_path [llength $every_path] [describe [lindex $every_path 0]]]
  set sram_worst [sta::time_sta_ui [[lindex $sram_paths 0] slack]]
  set other_worst [sta::time_sta_ui [[lindex $other_paths 0] slack]]
  if {round($sram_worst * 1000) <= round($other_worst * 1000)} {
    say [format "sram_slack: the block's worst %s slack is at the SRAM inputs, %.3f ns" $check $sram_worst]
  } else {
    say [format "sram_slack: the block's worst %s slack is away from the SRAMs, %.3f ns below the SRAM inputs' %.3f ns" \
      $check [expr {$sram_worst - $other_worst}] $sram_worst]
  }
}

# worst setup and hold at each SRAM's inputs
say ""
say [format "%-44s %-32s %9s %9s" sram master setup_ns hold_ns]
foreach sram $srams {
  set slacks {}
  foreach delay {max min} {
    set paths [worst_paths $delay -to $sram]
    if {[llength $paths]} {
      lappend slacks [format %9.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    } else {
      lappend slacks [format %9s none]
    }
  }
  set name [get_full_name $sram]
  say [format "%-44s %-32s %s %s" $name [dict get $sram_names $name] {*}$slacks]
}
close $report
puts "sram_slack: done"
