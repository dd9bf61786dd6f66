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

# macro count, orientation and rows: each macro of the north row, and of the south row a pair for
# each engine and one for each other name
set expected [llength [lmap part $north_row {expr {$part eq "gap" ? [continue] : $part}}]]
foreach part $south_row {
  if {$part ne "gap"} {
    incr expected [expr {[string is integer $part] ? 2 : 1}]
  }
}
check [expr {[llength $macros] == $expected}] "[llength $macros] macros placed ($expected expected)"
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set core_left [um [$core xMin]]
set row_height 3.78

# North row: R0 at the top of the core in the order of the settings, with the north pin gap
set north {}
set north_parts [lmap part $north_row {expr {$part eq "gap" ? [continue] : $part}}]
foreach part $north_parts {
  set inst [find_macro $part]
  lassign [box_of $inst] x0 y0 x1 y1
  check [expr {[$inst getOrient] eq "R0"}] "$part is R0 in the north row, pins facing south ([$inst getOrient])"
  check [expr {$core_top - $y1 >= 0 && $core_top - $y1 < $row_height}] [format "%s touches the top of the core (%.2f um below)" $part [expr {$core_top - $y1}]]
  lappend north $x0 $x1
}
check [expr {$north eq [lsort -real $north]}] "north row runs [join $north_parts {, }] from the west"
set gap_index [lsearch $north_row gap]
set north_gap_width [expr {[lindex $north [expr {2 * $gap_index}]] - [lindex $north [expr {2 * $gap_index - 1}]]}]
check [expr {$north_gap_width >= $north_gap - 0.01}] [format "north pin gap between %s and %s %.2f um" \
  [lindex $north_row [expr {$gap_index - 1}]] [lindex $north_row [expr {$gap_index + 1}]] $north_gap_width]

# South row: engine pairs stacked with their channel, other macros MX, in the order of the settings.
# Each engine has an outlet on its west side and on its east side, where the south pin gap may
# widen it, and the south pin gap lies between its neighbours.
set south {}
set south_names {}
foreach part $south_row {
  if {$part eq "gap"} {
    continue
  }
  if {![string is integer $part]} {
    set inst [find_macro $part]
    lassign [box_of $inst] x0 y0 x1 y1
    check [expr {[$inst getOrient] eq "MX"}] "$part is MX, pins facing the band ([$inst getOrient])"
    check [expr {abs($y0 - $core_bottom) < 0.01}] "$part sits on the bottom of the core"
    lappend south $x0 $x1
    lappend south_names $part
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
  lappend south_names "engine $part"
}
check [expr {$south eq [lsort -real $south]}] "south row runs [join $south_names {, }] from the west"
set core_right [um [$core xMax]]
set edges [concat [list $core_left] $south [list $core_right]]
foreach index [lsearch -all $south_names "engine *"] {
  set name [lindex $south_names $index]
  set west_outlet [expr {[lindex $edges [expr {2 * $index + 1}]] - [lindex $edges [expr {2 * $index}]]}]
  set east_outlet [expr {[lindex $edges [expr {2 * $index + 3}]] - [lindex $edges [expr {2 * $index + 2}]]}]
  check [expr {$west_outlet >= $outlet_width - 0.01}] \
    [format "%s has an outlet %.2f um wide on its west side" $name $west_outlet]
  check [expr {$east_outlet >= $outlet_width - 0.01}] [format "%s has an outlet %.2f um wide on its east side" $name $east_outlet]
}
set gap_index [lsearch $south_row gap]
set gap_west [lindex $south_row [expr {$gap_index - 1}]]
set gap_west_index [lsearch -exact $south_names [expr {[string is integer $gap_west] ? "engine $gap_west" : $gap_west}]]
set south_gap_width [expr {[lindex $south [expr {2 * $gap_west_index + 2}]] - [lindex $south [expr {2 * $gap_west_index + 1}]]}]
set south_gap_need [expr {$south_gap + ([string is integer $gap_west] ? $outlet_width : 0.0)}]
check [expr {$south_gap_width >= $south_gap_need - 0.01}] [format "south pin gap east of %s %.2f um (%.2f needed)" \
  [lindex $south_names $gap_west_index] $south_gap_width $south_gap_need]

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
