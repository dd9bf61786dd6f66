# Handoff ring distance and slack report

source flow/settings.tcl
set layout $::env(HANDOFF_LAYOUT)
set spef_file $::env(HANDOFF_SPEF)
set corner_name $::env(HANDOFF_CORNER)
set report_file $::env(HANDOFF_REPORT)
set report [open $report_file w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc stop {text} {
  global report
  say "handoff_report: FAIL $text"
  close $report
  exit 1
}

# read the layout and the corner's libraries and parasitics
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C max}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C min}
}
if {![dict exists $corner_views $corner_name]} {
  stop "unknown corner $corner_name (slow or fast)"
}
lassign [dict get $corner_views $corner_name] cell_view sram_view delay
foreach file [list $layout $spef_file] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}
source flow/lefs.tcl
read_def $layout
read_liberty [kit_view lib $cell_view.lib]
foreach master $macro_masters {
  read_liberty [kit_view lib ${master}_$sram_view.lib]
}
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef_file
say "handoff_report: $layout at the $corner_name corner, parasitics $spef_file, [expr {$delay eq "max" ? "setup" : "hold"}] slack"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the ring's macro and the handoff unit's registers
set ring ""
set unit {}
set engine_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_handoff.* $name]} {
    if {[[$inst getMaster] isBlock]} {
      set ring $inst
    }
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      lappend unit [sta::find_instance $name]
    }
  } elseif {[regexp {^u_engine\\\[([0-9])\\\]\.} $name -> engine] && ![[$inst getMaster] isBlock]} {
    dict lappend engine_cells $engine $inst
  }
}
if {$ring eq "" || [llength $unit] < 2 || [dict size $engine_cells] != 4} {
  stop "found no ring macro, [llength $unit] handoff registers and [dict size $engine_cells] engines"
}

# Measure from the middle of the ring's pin edge, which faces the band, to each engine's cells.
set box [$ring getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$ring getOrient] eq "MX" ? [$box yMax] : [$box yMin]) / $dbu}]
say [format "handoff_report: ring %s at (%.1f, %.1f) to (%.1f, %.1f) um, pin edge centre (%.1f, %.1f)" [$ring getName] \
  [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $pin_x $pin_y]

# worst path between the ring's unit and the cells of any engine, each way
proc worst_paths {direction} {
  global unit delay
  set worst [dict create]
  set option [expr {$direction eq "to" ? "-to" : "-from"}]
  set paths [find_timing_paths $option $unit -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  puts "handoff_report: [llength $paths] paths $direction the ring's unit"
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set name [expr {$direction eq "to" ? $start : $end}]
    if {![regexp {^u_engine\\?\[([0-9])\\?\]\.} $name -> engine]} {
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $engine] || $slack < [lindex [dict get $worst $engine] 0]} {
      dict set worst $engine [list $slack $start $end]
    }
  }
  return $worst
}
set into [worst_paths to]
set out_of [worst_paths from]

# one line for each engine: distance of its cells, and the worst path each way
say "engine  centroid_um       distance_um  farthest_um  to_ring_ns  from_ring_ns"
set missing 0
foreach engine {0 1 2 3} {
  set xs {}
  set ys {}
  set farthest 0.0
  foreach inst [dict get $engine_cells $engine] {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distance [expr {abs($cx - $pin_x) + abs($cy - $pin_y)}]
  set slacks {}
  foreach table [list $into $out_of] {
    if {[dict exists $table $engine]} {
      lappend slacks [format %.3f [lindex [dict get $table $engine] 0]]
    } else {
      lappend slacks none
      incr missing
    }
  }
  say [format "%-7s (%6.1f, %5.1f)  %11.1f  %11.1f  %10s  %12s" $engine $cx $cy $distance $farthest {*}$slacks]
}
foreach {label table} [list "into the ring" $into "out of the ring" $out_of] {
  dict for {engine entry} $table {
    lassign $entry slack from to
    say [format "handoff_report: engine %s %s: %.3f ns from %s to %s" $engine $label $slack $from $to]
  }
}
close $report
if {$missing} {
  puts "handoff_report: FAIL $missing engine directions have no timed path to or from the ring"
  exit 1
}
puts "handoff_report: done"
