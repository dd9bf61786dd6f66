# Spare cells of edec

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/6_cts.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_of {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc inside {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return $box
    }
  }
  return {}
}

# core, macros, and the band between the two rows of macros
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
set middle [expr {($core_bottom + $core_top) / 2.0}]
set macros {}
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  lappend macros $box
  lassign $box x0 y0 x1 y1
  if {($y0 + $y1) / 2.0 < $middle} {
    set band_bottom [expr {max($band_bottom, $y1)}]
  } else {
    set band_top [expr {min($band_top, $y0)}]
  }
}

# channels of the probability SRAMs, from their fences, and the outlets, from their partial blockages
set channels {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend channels [concat [box_of $box] [list $region]]
  }
}
set outlets {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    lappend outlets [box_of [$blockage getBBox]]
  }
}
puts [format "spares: band from y %.2f to %.2f um, %d channels, %d outlets" $band_bottom $band_top \
  [llength $channels] [llength $outlets]]

# Lay a staggered grid over the core: a row through the south row of macros, three through the band
# and one through the north row. A point on a macro moves just above or below it into free space;
# points in the outlets are dropped, and each channel gets two points of its own at its quarters.
# The last point of a row stands off the core's east edge.
set band_height [expr {$band_top - $band_bottom}]
set levels [list [expr {($core_bottom + $band_bottom) / 2.0}] \
  [expr {$band_bottom + $band_height / 6.0}] [expr {$band_bottom + $band_height / 2.0}] \
  [expr {$band_bottom + 5.0 * $band_height / 6.0}] [expr {($band_top + $core_top) / 2.0}]]
# Split a free point of a macro row into two at the quarters of the row's height, where the row
# is tall enough that one point in its middle leaves its corners out of reach. A quarter that
# falls on a macro is left out.
proc split_point {x y row} {
  global core_bottom core_top band_bottom band_top macros macro_halo
  lassign [expr {$row == 0 ? [list $core_bottom $band_bottom] : [list $band_top $core_top]}] low high
  set split {}
  foreach share {0.25 0.75} {
    set quarter [expr {$low + $share * ($high - $low)}]
    if {![llength [inside $x $quarter $macros $macro_halo]]} {
      lappend split [list $x $quarter grid]
    }
  }
  return $split
}

set points {}
set row 0
foreach y $levels {
  set x [expr {$core_left + ($row % 2 ? 0.5 : 1.0) * $spare_pitch}]
  while {$x < $core_right} {
    set x [expr {min($x, $core_right - $spare_edge)}]
    if {[llength [inside $x $y $outlets $macro_halo]] || [llength [inside $x $y $channels $macro_halo]]} {
      set x [expr {$x + $spare_pitch}]
      continue
    }
    set macro [inside $x $y $macros $macro_halo]
    if {![llength $macro] && $spare_split_rows && $row in {0 4}} {
      set split [split_point $x $y $row]
      lappend points {*}$split
      if {![llength $split]} {
        lappend points [list $x $y grid]
      }
      set x [expr {$x + $spare_pitch}]
      continue
    }
    if {![llength $macro]} {
      lappend points [list $x $y grid]
      set x [expr {$x + $spare_pitch}]
      continue
    }
    lassign $macro x0 y0 x1 y1
    set best {}
    foreach moved [list [expr {$y1 + $macro_halo + $spare_edge}] [expr {$y0 - $macro_halo - $spare_edge}]] {
      if {$moved < $core_bottom + $spare_edge || $moved > $core_top - $spare_edge || [llength [inside $x $moved $macros $macro_halo]]} {
        continue
      }
      if {![llength $best] || abs($moved - $y) < abs($best - $y)} {
        set best $moved
      }
    }
    if {[llength $best]} {
      lappend points [list $x $best beside]
    }
    set x [expr {$x + $spare_pitch}]
  }
  incr row
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach share {0.25 0.75} {
    lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}] channel]
  }
}
# Where the grid's points split, each gap between the macros of the north row, wider than the
# halos and the cluster's margin on both sides, gets points of its own at its middle, at the
# quarters of the row's height: a grid point on a macro moves only north or south, so none may
# land in a narrow gap.
if {$spare_split_rows} {
  set north_macros [lsort -real -index 0 [lmap box $macros {expr {[lindex $box 1] > $band_top - $macro_halo ? $box : [continue]}}]]
  foreach west [lrange $north_macros 0 end-1] east [lrange $north_macros 1 end] {
    set x0 [lindex $west 2]
    set x1 [lindex $east 0]
    if {$x1 - $x0 > 2.0 * ($macro_halo + $spare_edge)} {
      foreach share {0.25 0.75} {
        lappend points [list [expr {($x0 + $x1) / 2.0}] [expr {$band_top + $share * ($core_top - $band_top)}] gap]
      }
    }
  }
}
set points [lsort -real -index 0 [lsort -real -index 1 $points]]
puts "spares: [llength $points] clusters"

# Create each cluster at its point with its own tie cells. Inputs named in spare_high_pins go to
# the high tie, all others to the low one, the spare flop's clock included; outputs stay open.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set spares {}
set clusters {}
set index 0
foreach point $points {
  lassign $point x y kind
  set cluster [format "%s_c%02d" $spare_prefix $index]
  set high [odb::dbNet_create $block ${cluster}_high]
  set low [odb::dbNet_create $block ${cluster}_low]
  set members {}
  foreach master_name [concat $spare_mix [list [lindex [split $tie_high /] 0] [lindex [split $tie_low /] 0]]] {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${cluster}_[regsub {^sg13g2_} $master_name {}]]
    set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set bottom [expr {round($core_bottom * $dbu + floor(($y - $core_bottom) * $dbu / $row_height) * $row_height)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      if {"$master_name/$pin" eq $tie_high} {
        $iterm connect $high
      } elseif {"$master_name/$pin" eq $tie_low} {
        $iterm connect $low
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$pin in $spare_high_pins ? $high : $low}]
      }
    }
    set channel [inside $x $y $channels 0]
    if {[llength $channel]} {
      [lindex $channel 4] addInst $inst
    }
    $inst setDoNotTouch 1
    lappend members $inst
    lappend spares $inst
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend clusters [list $cluster $x $y $kind $members]
  incr index
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalize the spares alone into free sites: every other cell is locked where it stands.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${spare_prefix}_* [$inst getName]]} {
    set before($inst) [$inst getLocation]
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne $before($inst)} {
    incr moved
  }
}
if {$moved} {
  error "spares: $moved cells other than the spares moved"
}

# Name the region of a grid point.
proc region_of {x y} {
  global band_bottom band_top channels
  if {[llength [inside $x $y $channels 0]]} {
    return channel
  }
  if {$y >= $band_bottom && $y <= $band_top} {
    return band
  }
  return [expr {$y > $band_top ? "north row" : "south row"}]
}

# list each cluster against its grid point
file mkdir $flow_dir/reports
set table [open $flow_dir/spares.tsv w]
puts $table "cluster\tregion\tgrid_x\tgrid_y\tcells\tfarthest_cell_um"
set in_outlets 0
foreach cluster $clusters {
  lassign $cluster name x y kind members
  set farthest 0.0
  foreach inst $members {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set farthest [expr {max($farthest, hypot($cx - $x, $cy - $y))}]
    if {[llength [inside $cx $cy $outlets 0]]} {
      incr in_outlets
    }
  }
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%d\t%.1f" $name [region_of $x $y] $x $y [llength $members] $farthest]
}
close $table
if {$in_outlets} {
  error "spares: $in_outlets spare cells stand in the outlets"
}

# count the spares by type and region, and the distance from each register to a cluster
source flow/spare_report.tcl
report_spares $flow_dir/reports/6_1_spares.txt

# save the stage
write_db $flow_dir/6_1_spares.odb
write_def $flow_dir/6_1_spares.def
write_verilog $flow_dir/6_1_spares.v
