# Second revision of edec: the east strip cut from the routed first revision

source flow/settings.tcl
source eco/rev2/settings.tcl
set_thread_count $layout_threads
read_db $first_dir/final.odb
source flow/corners.tcl
source flow/fences.tcl
source flow/repairs.tcl
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# first revision's die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set margin_x [microns [$core xMin]]
set margin_y [microns [$core yMin]]
set core_top [microns [$core yMax]]
set old_core_right [microns [$core xMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]

# Cut the die at 95% of its length, as the floorplan does, and keep the core's margin.
set new_width [expr {round($die_width * (1.0 - $east_strip) * 100.0) / 100.0}]
set core_right [expr {$margin_x + floor(($new_width - 2.0 * $margin_x) / $site_width) * $site_width}]
set shift [expr {round(($new_width - $die_width) * $dbu)}]
puts [format "eco: die %.2f x %.2f um becomes %.2f x %.2f um, core ends at %.2f um" \
  $die_width $die_height $new_width $die_height $core_right]

# Take out the fillers, the routed wires and the supply grid; all are made again for the new outline.
set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
puts "eco: removed $fillers fillers, the wires of $wires nets and the supply grid"

# Move the east pins with the edge: the same layer and shape, at the same offset along it.
set moved_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {[lsearch -index 3 -exact $boxes [$die xMax]] < 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
    }
    $bpin setPlacementStatus $status
    incr moved_pins
  }
}
puts "eco: $moved_pins pins moved with the east edge"

# New outline. Rows that reach past the new core are shortened, so that the cuts around the
# macros stay as they were.
$block setDieArea [odb::new_Rect 0 0 [expr {round($new_width * $dbu)}] [$die yMax]]
set core_end [expr {round($core_right * $dbu)}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $core_end [$core yMax]]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $core_end} {
    continue
  }
  lassign [$row getOrigin] x y
  set sites [expr {($core_end - $x) / [$row getSpacing]}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $x $y $orient $direction $sites $spacing
    incr shortened
  }
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source flow/tracks.tcl
puts "eco: $shortened rows shortened to the new core"

# Find the top of the south row and where it ends, from the macros.
set south_top 0
set south_end 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < [$core yMin] + round(10 * $dbu)} {
    set south_end [expr {max($south_end, [$box xMax])}]
  }
  if {[[$inst getMaster] isBlock] && [regexp {u_prob_hi} [$inst getName]]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}

# Spare clusters keep their places, held while the cells around them move, so that the grid stays
# as regular as in the first revision. A cluster whose centre lies east of the new core's edge is
# taken out, and one that only reaches past the edge moves west as a whole, on the sites, until it
# fits, and is held there.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}_c\\d+)_" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
file mkdir $flow_dir/reports
set spare_list [open $flow_dir/reports/6_eco_spares.txt w]
set core_end [expr {round($core_right * $dbu)}]
set held_spares {}
set removed_clusters 0
set moved_clusters 0
dict for {cluster members} $clusters {
  set sum 0.0
  set east 0
  foreach inst $members {
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set east [expr {max($east, [$box xMax])}]
  }
  set centre [expr {$sum / [llength $members] / $dbu}]
  if {$centre > $core_right} {
    foreach suffix {high low} {
      [$block findNet ${cluster}_$suffix] setDoNotTouch 0
    }
    foreach inst $members {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach suffix {high low} {
      odb::dbNet_destroy [$block findNet ${cluster}_$suffix]
    }
    puts $spare_list [format "%s removed, centre at x %.2f um, east of the core's edge" $cluster $centre]
    incr removed_clusters
  } elseif {$east > $core_end} {
    set site_step [$site getWidth]
    set step [expr {int(ceil(($east - $core_end + $spare_edge * $dbu) / double($site_step))) * $site_step}]
    foreach inst $members {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x - $step}] $y
      $inst setPlacementStatus FIRM
      lappend held_spares $inst
    }
    puts $spare_list [format "%s moved %.2f um west, centre at x %.2f um, past the core's edge" $cluster \
      [expr {$step / $dbu}] $centre]
    incr moved_clusters
  } else {
    foreach inst $members {
      $inst setPlacementStatus FIRM
      lappend held_spares $inst
    }
  }
}
close $spare_list
puts "eco: [dict size $clusters] spare clusters, $removed_clusters removed east of the new edge, $moved_clusters moved west, the rest held"

# Pull the cells east of the pivot towards it, in proportion, so that the strip's cells land in
# the band beside it and the added density spreads over that part of the length. Cells below the
# band east of the south row are pulled towards the row's end instead, so that none lands on a
# macro. Cells in the channel fences, in the south row's gaps and the designed clock trunk stay
# where they are.
set pivot [expr {round($compress_from * $dbu)}]
set scale [expr {($core_right * $dbu - $pivot) / ($old_core_right * $dbu - $pivot)}]
set south_scale [expr {($core_right * $dbu - $south_end) / ($old_core_right * $dbu - $south_end)}]
set compressed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getRegion] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set old_x($inst) [$box xMin]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre <= $pivot || ([$box yMax] <= $south_top && [$box xMax] <= $south_end)} {
    continue
  }
  set x [expr {round($pivot + ($centre - $pivot) * $scale - [$master getWidth] / 2.0)}]
  if {[$box yMax] <= $south_top} {
    set x [expr {round($south_end + ($centre - $south_end) * $south_scale - [$master getWidth] / 2.0)}]
  }
  $inst setLocation $x [$box yMin]
  incr compressed
}
puts [format "eco: %d cells east of %.2f um pulled in by %.4f, below the band by %.4f" $compressed $compress_from $scale $south_scale]

# Keep the bank of each narrow clock gate together. The two pulls part a bank that straddles the
# top of the south row, and the gate's weak output then drives a wire of 100 um or more, past the
# clock slew limit. A bank with a register below the band, east of the south row, moves as a whole
# by the pull below the band at the bank's mean position; any other bank by its gate's own shift.
set rejoined 0
foreach gate [$block getInsts] {
  set gated [$gate findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL" || ![info exists old_x($gate)]} {
    continue
  }
  set members [list $gate]
  set low 0
  set total [expr {$old_x($gate) + [[$gate getMaster] getWidth] / 2.0}]
  foreach iterm [[$gated getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![info exists old_x($inst)] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    lappend members $inst
    set total [expr {$total + $old_x($inst) + [[$inst getMaster] getWidth] / 2.0}]
    if {[[$inst getBBox] yMax] <= $south_top && $old_x($inst) >= $south_end} {
      set low 1
    }
  }
  set mean [expr {$total / [llength $members]}]
  if {$low && $mean > $south_end} {
    set shift [expr {round(($south_end + ($mean - $south_end) * $south_scale) - $mean)}]
  } else {
    set shift [expr {[[$gate getBBox] xMin] - $old_x($gate)}]
  }
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$old_x($inst) + $shift}]
    if {$x != [$box xMin]} {
      $inst setLocation $x [$box yMin]
      incr rejoined
    }
  }
}
puts "eco: $rejoined cells moved to keep the clock gates' banks together"

# legalize, with the channels' members kept in their fences and the held spares in place
detailed_placement
check_placement
foreach inst $held_spares {
  $inst setPlacementStatus PLACED
}

# supply grid of the new outline
source flow/grid.tcl

# Time with the tree as built, and repair what the moves changed: limits, setup at the slow corner,
# hold at both. Setup repair only sizes and buffers, so that the logic stays the first revision's.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# scan_en is constant in both modes of sign-off; the flow leaves it free for shift-path hold only.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
pull_into_fences
detailed_placement
raise_reset_drivers
detailed_placement
check_placement

# report timing by corner on the placement
estimate_parasitics -placement
file mkdir $flow_dir/reports
report_corner_slack $flow_dir/reports/6_eco_slack.txt

# save the stage
write_db $flow_dir/6_eco.odb
write_def $flow_dir/6_eco.def
