# Global placement of edec

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/3_pdn.odb
source flow/libraries.tcl
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use_cells

# Fence the cells that serve u_prob_lo alone into its channel: the sole readers of its outputs,
# which are its capture registers, and the drivers of its inputs that drive nothing else. Placed by
# wire length alone they would stand over u_prob_hi in the band, with their wires led round through
# the outlets. Their nets get no buffers, so each capture register stays the macro's only load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_prob_lo} [$inst getName]]} {
    continue
  }
  set high [$block findInst [regsub {u_prob_lo} [$inst getName] u_prob_hi]]
  set low_box [$inst getBBox]
  set high_box [$high getBBox]
  set region [odb::dbRegion_create $block "channel_[llength [$block getRegions]]"]
  $region setRegionType INCLUSIVE
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $region [$low_box xMin] [expr {[$low_box yMax] + $halo}] [$low_box xMax] [expr {[$high_box yMin] - $halo}]
  set members 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      if {[$cell getRegion] eq "NULL"} {
        $region addInst $cell
        incr members
      }
      $net setDoNotTouch 1
    }
  }
  puts "global placement: [$region getName] holds $members cells of [$inst getName]"
}

# Report the fill of the free rows, outside the channels and the outlets, from which the placement
# density is set.
set row_area 0.0
set channel_area 0.0
set outlet_area 0.0
set outlets [lmap blockage [$block getBlockages] {expr {[$blockage getMaxDensity] > 0 ? [$blockage getBBox] : [continue]}}]
set channels [lmap region [$block getRegions] {lindex [$region getBoundaries] 0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]
  set row_area [expr {$row_area + $area}]
  foreach {kind boxes} [list channel $channels outlet $outlets] {
    foreach other $boxes {
      set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
      set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
      if {$dx > 0 && $dy > 0} {
        set ${kind}_area [expr {[set ${kind}_area] + $dx * $dy / double($dbu * $dbu)}]
      }
    }
  }
}
set band_cells 0.0
set channel_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$inst getRegion] ne "NULL"} {
    set channel_cells [expr {$channel_cells + $area}]
  } else {
    set band_cells [expr {$band_cells + $area}]
  }
}
set free_area [expr {$row_area - $channel_area - $outlet_area}]
puts [format "global placement: rows %.0f um2, of which channels %.0f and outlets %.0f; free rows %.0f um2" \
  $row_area $channel_area $outlet_area $free_area]
puts [format "global placement: cells %.0f um2 in the free rows (%.1f%%), %.0f um2 in the channels (%.1f%%); target density %.2f" \
  $band_cells [expr {100.0 * $band_cells / $free_area}] $channel_cells [expr {100.0 * $channel_cells / $channel_area}] $place_density]

# Hold each engine's logic over its own pair, in a fence that rises from the pair's top by the
# height that the engine's cells fill at the placement density, and reaches from the middle of the
# outlet on one side to the middle of the other. Placed by wire length alone, engine 0's bool
# logic stood over engine 1's pair (run compact1). The band above the fences stays open for the
# other units, since a fence keeps every other cell out. The fences serve global placement alone,
# because the later stages read every region as a channel.
if {$engine_regions} {
  set core [$block getCoreArea]
  set north_bottom [$core yMax]
  set pairs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
      set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
    } elseif {[regexp {^u_engine\\\[([0-9])\\\]\.u_core\.u_prob_hi\.} [$inst getName] -> engine]} {
      dict set pairs $engine $inst
    }
  }
  if {[dict size $pairs] != 4} {
    error "global placement: found [dict size $pairs] engine pairs, not 4"
  }

  # Label every register by its unit, then give a cell an engine when every labelled cell that it
  # shares a net of at most 16 pins with belongs to that engine. Synthesis names only the
  # registers by their unit, and the rule keeps logic between two units out of both.
  set unit_of [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set unit [expr {[regexp {^u_engine\\\[([0-9])\\\]\.} [$inst getName] -> engine] ? $engine : "other"}]
    dict set unit_of [$inst getName] $unit
    lappend frontier $inst
  }
  proc neighbours {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend cells [$other getInst]
        }
      }
    }
    return $cells
  }
  while {[llength $frontier]} {
    set candidates {}
    foreach inst $frontier {
      foreach cell [neighbours $inst] {
        if {![dict exists $unit_of [$cell getName]] && ![[$cell getMaster] isBlock] && [$cell getRegion] eq "NULL"} {
          dict set candidates [$cell getName] $cell
        }
      }
    }
    set frontier {}
    dict for {name cell} $candidates {
      set units [lsort -unique [lmap other [neighbours $cell] {expr {[dict exists $unit_of [$other getName]] ?
        [dict get $unit_of [$other getName]] : [continue]}}]]
      if {[llength $units] == 1} {
        dict set unit_of $name [lindex $units 0]
        lappend frontier $cell
      }
    }
  }

  # size and fill each engine's fence
  set halo [expr {round($macro_halo * $dbu)}]
  set reach [expr {round($outlet_width / 2.0 * $dbu)}]
  dict for {engine pair} $pairs {
    set members {}
    set area 0.0
    dict for {name unit} $unit_of {
      if {$unit eq $engine} {
        set cell [$block findInst $name]
        lappend members $cell
        set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
      }
    }
    set box [$pair getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $reach)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $reach)}]
    set y0 [expr {[$box yMax] + $halo}]
    set height [expr {round($engine_fence_margin * $area / ($place_density * ($x1 - $x0) / double($dbu)) * $dbu)}]
    set y1 [expr {min($north_bottom - $halo, $y0 + $height)}]
    set region [odb::dbRegion_create $block "engine_$engine"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach cell $members {
      $region addInst $cell
    }
    puts [format "global placement: engine_%s fences %d cells of %.0f um2 in x %.1f to %.1f um, y %.1f to %.1f um" \
      $engine [llength $members] $area [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  set others [llength [lmap {name unit} $unit_of {expr {$unit eq "other" ? 1 : [continue]}}]]
  puts "global placement: $others cells belong to the other units, [expr {[llength [$block getInsts]] - [dict size $unit_of]}] to none"
}

# place for timing, with room for the wires
global_placement -timing_driven -density $place_density -random_seed 1
foreach region [$block getRegions] {
  if {[string match engine_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

# report the estimate, and stop on an endpoint that no constraint reaches
estimate_parasitics -placement
report_worst_slack -max
report_tns
with_output_to_variable setup_problems {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "global placement: the constraints leave endpoints or clocks open"
}
puts "global placement: every endpoint is constrained"

# save the stage
write_db $flow_dir/4_gplace.odb
write_def $flow_dir/4_gplace.def
write_verilog $flow_dir/4_gplace.v
