# Wires through the outlets and the south pin gap

source flow/settings.tcl
set_thread_count $layout_threads
read_db $flow_dir/6_cts.odb
source flow/corners.tcl

# route globally as the routing stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $route_iterations

# Find the openings of the south row: gaps of at least 40 um between its macros, and its two ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edges {}
set south_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMin] > [$core yMin] + 10 * $dbu} {
    continue
  }
  lappend edges [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_prob_hi} [$inst getName]]} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMin])}]
  }
}
set edges [lsort -integer -index 0 $edges]
set openings [list [list [$core xMin] [lindex $edges 0 0]]]
for {set index 1} {$index < [llength $edges]} {incr index} {
  set left [lindex $edges [expr {$index - 1}] 1]
  set right [lindex $edges $index 0]
  if {$right - $left >= 40 * $dbu} {
    lappend openings [list $left $right]
  }
}
lappend openings [list [lindex $edges end 1] [expr {[lindex $edges end 1] + round($outlet_width * $dbu)}]]

# Count the nets that run north or south through each opening at the height of the probability
# channels, by layer and by the units that they join.
foreach opening $openings {
  lassign $opening x0 x1
  set y0 [expr {$south_top - 60 * $dbu}]
  set y1 $south_top
  set layers {}
  set units {}
  set count 0
  foreach net [$block getNets] {
    set through 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 && [$box dy] > [$box dx]} {
        dict incr layers [[$guide getLayer] getName]
        set through 1
      }
    }
    if {!$through} {
      continue
    }
    incr count
    set joined {}
    foreach iterm [$net getITerms] {
      set unit other
      regexp {^(u_engine\\\[\d\\\]\.u_core\.u_prob_lo|u_engine\\\[\d\\\]|u_[a-z_]+)} [[$iterm getInst] getName] unit
      dict set joined [string map {\\ {}} $unit] 1
    }
    foreach unit [dict keys $joined] {
      dict incr units $unit
    }
  }
  puts [format "outlets: x %.0f to %.0f um: %d nets north-south, guides by layer: %s" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $count $layers]
  foreach unit [lsort [dict keys $units]] {
    puts [format "outlets:     %-34s %d" $unit [dict get $units $unit]]
  }
}
