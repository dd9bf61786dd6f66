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

# place for timing, with room for the wires
global_placement -timing_driven -density $place_density -random_seed 1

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
