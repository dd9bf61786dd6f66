# Floorplan and scan check of edec

source flow/settings.tcl
set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
puts "check_floorplan: $def_file as the $stage design"

source flow/lefs.tcl
read_def $def_file

set utilization_target $utilization
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Print one check and count it if it failed.
proc check {ok text} {
  global failures
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set full_width [expr {$die_width / (1.0 - $east_cut)}]
set ratio [expr {$full_width / $die_height}]
puts [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%.0f um2)" $die_width $die_height \
  [expr {$die_width * $die_height}] [um [$core dx]] [um [$core dy]] [expr {[um [$core dx]] * [um [$core dy]]}]]
check [expr {abs($ratio / $aspect - 1.0) <= 0.01}] [format "die ratio %.3f:1 (target %.1f:1 within 1%%)" $ratio $aspect]

# areas of cells and macros
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
set scan_flops 0
set spare_cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^sg13g2_fill} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    lappend spare_cells $inst
    continue
  }
  if {[regexp {^sg13g2_df} $name]} {
    incr plain_flops
  }
  if {[regexp {^sg13g2_sdf} $name]} {
    incr scan_flops
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
  check [expr {abs($utilization - 100.0 * $utilization_target) <= 2.0}] \
    [format "utilization %.1f%% of the core (target %.0f%% +- 2)" $utilization [expr {100.0 * $utilization_target}]]
} elseif {$stage eq "final" && $east_cut > 0} {
  # The second revision holds the same cells in 95% of the length, near 55% of its core.
  check [expr {abs($utilization - 55.0) <= 3.0}] \
    [format "utilization %.1f%% of the cut core, buffers included and fillers not (near 55%% +- 3)" $utilization]
} else {
  puts [format "  note  utilization %.1f%% of the core after placement, buffers included and fillers not" $utilization]
}

# Find one macro by the parts of its instance path, in order.
proc find_macro {args} {
  global macros
  set pattern [join [lmap part $args {regsub -all {\W} $part {\\&}}] {.*}]
  set found [lmap inst $macros {expr {[regexp $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}}]
  check [expr {[llength $found] == 1}] "one macro matches $args"
  return [lindex $found 0]
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# macro count, orientation and rows
check [expr {[llength $macros] == 13}] "[llength $macros] macros placed (13 expected)"
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set core_left [um [$core xMin]]
set row_height 3.78
set north {}
foreach part {u_stage_lo u_stage_hi u_flag_queue u_ctx_above} {
  set inst [find_macro $part]
  lassign [box_of $inst] x0 y0 x1 y1
  check [expr {[$inst getOrient] eq "R0"}] "$part is R0 in the north row, pins facing south ([$inst getOrient])"
  check [expr {$core_top - $y1 >= 0 && $core_top - $y1 < $row_height}] [format "%s touches the top of the core (%.2f um below)" $part [expr {$core_top - $y1}]]
  lappend north $x0 $x1
}
check [expr {$north eq [lsort -real $north]}] "north row runs u_stage_lo, u_stage_hi, u_flag_queue, u_ctx_above from the west"
set north_gap_width [expr {[lindex $north 2] - [lindex $north 1]}]
check [expr {$north_gap_width >= $north_gap - 0.01}] [format "north pin gap between the staging memories %.2f um" $north_gap_width]

set south {}
foreach part {0 1 handoff 2 3} {
  if {$part eq "handoff"} {
    set inst [find_macro u_handoff]
    lassign [box_of $inst] x0 y0 x1 y1
    check [expr {[$inst getOrient] eq "MX"}] "u_handoff is MX, pins facing the band ([$inst getOrient])"
    check [expr {abs($y0 - $core_bottom) < 0.01}] "u_handoff sits on the bottom of the core"
    lappend south $x0 $x1
    continue
  }
  set low [find_macro "u_engine\[$part\]" u_prob_lo]
  set high [find_macro "u_engine\[$part\]" u_prob_hi]
  lassign [box_of $low] x0 y0 x1 y1
  lassign [box_of $high] hx0 hy0 hx1 hy1
  check [expr {[$low getOrient] eq "MX" && [$high getOrient] eq "MX"}] "engine $part pair is MX ([$low getOrient], [$high getOrient])"
  check [expr {abs($y0 - $core_bottom) < 0.01}] "engine $part u_prob_lo sits on the bottom of the core"
  check [expr {abs($hx0 - $x0) < 0.01 && $hy0 - $y1 >= $channel_height}] [format "engine %s u_prob_hi stands over u_prob_lo with a %.2f um channel" $part [expr {$hy0 - $y1}]]
  lappend south $x0 $x1
}
check [expr {$south eq [lsort -real $south]}] "south row runs engine 0, engine 1, u_handoff, engine 2, engine 3 from the west"
set outlets [list [expr {[lindex $south 0] - $core_left}] [expr {[lindex $south 2] - [lindex $south 1]}] \
  [expr {[lindex $south 4] - [lindex $south 3]}] [expr {[lindex $south 8] - [lindex $south 7]}]]
foreach outlet $outlets {
  check [expr {$outlet >= $outlet_width - 0.01}] [format "outlet %.2f um wide" $outlet]
}
set south_gap_width [expr {[lindex $south 6] - [lindex $south 5]}]
check [expr {$south_gap_width >= $south_gap - 0.01}] [format "south pin gap beside u_handoff %.2f um" $south_gap_width]

# no macro in the east strip, none overlapping another with its halo
set east_limit [expr {(1.0 - $east_strip) * $full_width}]
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  check [expr {$x1 <= $east_limit - $die_margin_x}] [format "%s ends at %.2f um, west of the east strip at %.2f um" [$inst getName] $x1 $east_limit]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    set apart [expr {$ox0 >= $x1 + $macro_halo || $ox1 <= $x0 - $macro_halo || $oy0 >= $y1 + $macro_halo || $oy1 <= $y0 - $macro_halo}]
    if {!$apart} {
      check 0 "[$inst getName] keeps its halo from [$other getName]"
    }
  }
}

# Outlets are held by partial blockages, and after placement each channel fences the capture
# registers of its u_prob_lo.
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    incr partial
  }
}
check [expr {$partial == 5}] "$partial partial blockages hold the 5 outlets"
if {$stage eq "placed"} {
  foreach engine {0 1 2 3} {
    set low [find_macro "u_engine\[$engine\]" u_prob_lo]
    set high [find_macro "u_engine\[$engine\]" u_prob_hi]
    lassign [box_of $low] x0 y0 x1 y1
    lassign [box_of $high] hx0 hy0 hx1 hy1
    set captured 0
    set outside 0
    foreach iterm [$low getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        lassign [box_of [$load getInst]] cx0 cy0 cx1 cy1
        if {$cx0 >= $x0 && $cx1 <= $x1 && $cy0 >= $y1 && $cy1 <= $hy0} {
          incr captured
        } else {
          incr outside
        }
      }
    }
    check [expr {$captured > 0 && $outside == 0}] "engine $engine channel holds $captured readers of u_prob_lo, $outside outside it"
  }
}

# Placed cells stay off the macros and their halos.
if {$stage eq "placed"} {
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    foreach macro $macros {
      lassign [box_of $macro] mx0 my0 mx1 my1
      if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
        incr inside
      }
    }
  }
  check [expr {$inside == 0}] "$inside cells overlap a macro"
}

# pin sides by prefix, and pin layers
set sides {
  s_axis_ north dma_req north m_axis_ south hdr_ east
  clk west fab_clk west rst_n west fab_rst_n west test_mode west scan_ west status_ west
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          check 0 "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pins
  set side ""
  foreach {prefix edge} $sides {
    if {[regsub {\[.*} $name {}] eq $prefix || ([string index $prefix end] eq "_" && [string match "$prefix*" $name])} {
      set side $edge
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $side {
    north { set ok [expr {$die_height - $y < 1.0 && $layer eq $pin_layer_ns}] }
    south { set ok [expr {$y < 1.0 && $layer eq $pin_layer_ns}] }
    east { set ok [expr {$die_width - $x < 1.0 && $layer eq $pin_layer_ew}] }
    west { set ok [expr {$x < 1.0 && $layer eq $pin_layer_ew}] }
    default { set ok 0 }
  }
  if {!$ok} {
    check 0 [format "pin %s on the %s edge (%.2f, %.2f on %s)" $name $side $x $y $layer]
    incr misplaced
  }
}
check [expr {$misplaced == 0}] "$pins signal pins on their edges by prefix, $misplaced misplaced"

# routing layers of the flow
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  check [expr {$high eq "Metal5" && [regexp {^Metal[1-5]$} $low]}] "routing layers $range lie within Metal1 to Metal5"
}

# scan flops, with every scan enable on scan_en through buffers and pairs of inverters only
check [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops without scan"
set stray 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  while {$net ne "NULL" && [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] < 0} {
    set driver [$net getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
      set net NULL
      break
    }
    if {[string match sg13g2_inv_* $cell]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} {
    incr stray
  }
}
check [expr {$stray == 0}] "$stray scan flops with a scan enable that does not come from scan_en"

# Spare flops stay off the chains: scan enable and scan input tied low, by their cluster's tie.
if {[llength $spare_cells]} {
  set spare_flops 0
  set chained 0
  foreach inst $spare_cells {
    if {[$inst findITerm SCE] eq "NULL"} {
      continue
    }
    incr spare_flops
    foreach pin {SCE SCD} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || "[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]" ne $tie_low} {
        incr chained
      }
    }
  }
  check [expr {$spare_flops > 0 && $chained == 0}] "[llength $spare_cells] spare cells, $spare_flops spare flops with scan enable and input tied low ($chained pins not)"
}
puts "check_floorplan: chains are not stitched yet, so their order and balance are not checked"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
