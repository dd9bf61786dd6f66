# Clock tree of edec

source flow/settings.tcl
set_thread_count $layout_threads
read_db $flow_dir/5_1_stitch.odb
source flow/corners.tcl
source flow/fences.tcl
source flow/repairs.tcl
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# core and logic band
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set length [expr {$core_right - $core_left}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $core_middle * $dbu} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set band_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
puts [format "clock tree: band centre at y %.2f um, core from x %.2f to %.2f um" $band_y $core_left $core_right]

# Place one trunk buffer centred on a point in microns. Its net is not named after it, because
# a net and a cell of one name lose the net's parasitics in sign-off's timing.
proc trunk_buffer {name x y input} {
  global block db dbu clock_trunk_cell
  set master [$db findMaster $clock_trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Lay buffers from x_from to x_to at most one step apart; the last one gets last_name.
proc trunk_run {input x_from x_to prefix last_name} {
  global band_y clock_trunk_step
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $clock_trunk_step - 1e-6)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x_from + ($x_to - $x_from) * $i / double($count)}]
    set name [expr {$i == $count && $last_name ne "" ? $last_name : "${prefix}_$i"}]
    set net [trunk_buffer $name $x $band_y $net]
  }
  return $net
}

# Move each fenced register that talks to a macro pin alone next to that pin, inside its fence.
# Placed by wire length, a capture register can end up at the far end of its channel, and
# the SRAM output then drives over 500 um, past its load limit.
set moved 0
foreach region [$block getRegions] {
  set fence [lindex [$region getBoundaries] 0]
  foreach inst [$region getRegionInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} {
          continue
        }
        set pin [$other getBBox]
        set master [$inst getMaster]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
        set x [expr {max([$fence xMin], min([$fence xMax] - [$master getWidth], $x))}]
        set y [expr {max([$fence yMin], min([$fence yMax] - [$master getHeight], [$pin yMin]))}]
        $inst setLocation $x $y
        incr moved
      }
    }
  }
}
puts "clock tree: $moved fenced registers moved beside their macro pins"

# Centre each narrow clock gate on its bank. Placed by wire length, a gate sits up to 100 um or
# more off its registers, towards its enable logic, and the tree builder then puts a buffer
# level below it, which makes its registers about 0.12 ns later than those of a gate beside them.
set centred 0
set spread {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL" || [$inst getRegion] ne "NULL"} {
    continue
  }
  set bank [lmap iterm [[$gated getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $bank] > $clock_fanout} {
    continue
  }
  set xs [lmap register $bank {expr {([[$register getBBox] xMin] + [[$register getBBox] xMax]) / 2}}]
  set ys [lmap register $bank {expr {([[$register getBBox] yMin] + [[$register getBBox] yMax]) / 2}}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set master [$inst getMaster]
  $inst setLocation [expr {($x_low + $x_high - [$master getWidth]) / 2}] \
    [expr {($y_low + $y_high - [$master getHeight]) / 2}]
  incr centred
  if {($x_high - $x_low + $y_high - $y_low) / 2.0 / $dbu > $clock_gate_reach} {
    dict set spread [$inst getName] 1
  }
}
puts "clock tree: $centred narrow clock gates centred on their banks, [dict size $spread] of them on banks\
  wider than [format %.0f $clock_gate_reach] um from their centre"
detailed_placement

# Put a buffer at every data port, as sign-off asks of each port that switches.
buffer_ports -inputs -outputs

# take every sink off clk
set clock_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
puts "clock tree: [llength $sinks] sinks taken off clk"

# trunk from the west pin to the middle of the band, unloaded
set centre_x [expr {($core_left + $core_right) / 2.0}]
set start_x [expr {$core_left + 2.0}]
set centre_net [trunk_run [trunk_buffer clk_trunk_0 $start_x $band_y $clock_net] $start_x $centre_x clk_trunk ""]

# Split each node into equal east and west arms, halving the span at each level; the leaves are taps.
set taps {}
proc branch {net x span level path} {
  global clock_tap_levels taps core_left length
  if {$level == $clock_tap_levels} {
    return
  }
  foreach side {-1 1} letter {w e} {
    set target [expr {$x + $side * $span / 4.0}]
    set child_path $path$letter
    set last ""
    if {$level + 1 == $clock_tap_levels} {
      set index [expr {int(($target - $core_left) / ($length / double(1 << $clock_tap_levels)))}]
      set last clk_tap_$index
    }
    set child [trunk_run $net $x $target clk_arm_$child_path $last]
    if {$last ne ""} {
      dict set taps $index $child
    }
    branch $child $target [expr {$span / 2.0}] [expr {$level + 1}] $child_path
  }
}
branch $centre_net $centre_x $length 0 ""

# Each tap serves its eighth of the length.
set tap_count [expr {1 << $clock_tap_levels}]
set width [expr {$length / double($tap_count)}]

# Clock gates and channel buffers hang ahead of the taps, on buffers of their own beside each
# tap, fed from the trunk one stage before the tap. A gate's own delay and its tree below take
# about one trunk stage longer than a tap's tree. The channels, the wide gates, whose registers
# spread over a whole engine, and the narrow gates on wide banks hang straight on clk_early_*. The
# other narrow gates get a tree of their own below clk_gates_*. The branches that come out early
# are padded once the trees are built.
proc lead_net {prefix index offset {stages 1}} {
  global lead block band_y dbu
  set name $prefix$index
  if {![dict exists $lead $name]} {
    regexp {^[0-9]+} $index tap_index
    set tap [$block findInst clk_tap_$tap_index]
    set box [$tap getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set feed [[$tap findITerm A] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set feed [[[$iterm getInst] findITerm A] getNet]
          break
        }
      }
    }
    # A buffer that leaves the trunk more than one stage early climbs further while the trunk net
    # there already drives as many loads as the fanout limit.
    global clock_fanout
    while {$stages > 1 && [$feed getITermCount] > $clock_fanout} {
      set driver "NULL"
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set feed [[$driver findITerm A] getNet]
    }
    dict set lead $name [trunk_buffer $name $x [expr {$band_y + $offset}] $feed]
  }
  return [dict get $lead $name]
}
set lead {}

# Start another early buffer beside the tap once one drives as many loads as the fanout limit.
set early_loads {}
proc early_net {index} {
  global early_loads clock_fanout
  dict incr early_loads $index
  set copy [expr {([dict get $early_loads $index] - 1) / $clock_fanout}]
  lead_net clk_early_ [expr {$copy ? "${index}_$copy" : $index}] [expr {10.0 + 10.0 * $copy}]
}
proc gates_net {index} {
  lead_net clk_gates_ $index -10.0
}

# The SRAMs' branch and the late gates' buffers start two trunk stages before the tap, earlier than
# the tap's own tree, and are padded to their targets once the trees are built. A late gates'
# buffer drives as many gates as the fanout limit, and the next one starts beside it.
proc sram_net {index} {
  lead_net clk_sram_ $index -20.0 2
}
set late_loads {}
proc late_net {index stages} {
  global late_loads clock_fanout
  dict incr late_loads ${stages}_$index
  set copy [expr {([dict get $late_loads ${stages}_$index] - 1) / $clock_fanout}]
  lead_net clk_late${stages}_ [expr {$copy ? "${index}_$copy" : $index}] [expr {-20.0 - 10.0 * $stages - 2.5 * $copy}] $stages
}

# Give each sink the tap of its eighth of the length. With engine regions, every cell of an engine
# takes the tap nearest its pair's centre instead, so that its loop hangs on one tap.
set engine_taps {}
set engine_spans {}
if {$engine_regions} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_engine\\\[([0-9])\\\]\.u_core\.u_prob_hi\.} [$inst getName] -> engine]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict set engine_taps $engine [expr {min($tap_count - 1, max(0, int(($x - $core_left) / $width)))}]
      dict set engine_spans $engine [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      puts "clock tree: engine $engine hangs on clk_tap_[dict get $engine_taps $engine]"
    }
  }
}
proc tap_of {inst} {
  global engine_taps core_left width tap_count dbu
  if {[dict size $engine_taps] && [regexp {^u_engine\\\[([0-9])\\\]\.} [$inst getName] -> engine]} {
    return [dict get $engine_taps $engine]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  return [expr {min($tap_count - 1, max(0, int(($x - $core_left) / $width)))}]
}

# Give each fenced u_prob_lo channel a clock buffer inside it. A tree shared with the band would
# reach the channel's registers only through the outlets, with slow edges at the far ones.
set channels {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set index [expr {min($tap_count - 1, max(0, int(($x - $core_left) / $width)))}]
  dict for {engine span} $engine_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set index [dict get $engine_taps $engine]
    }
  }
  set channel_net [trunk_buffer clk_[$region getName] $x $y [early_net $index]]
  $region addInst [$block findInst clk_[$region getName]]
  dict set channels [$region getName] $channel_net
  puts "clock tree: clk_[$region getName] serves its channel, ahead of clk_tap_$index"
}

# Hang each sink on its channel's buffer, ahead of its tap if it is a gate, else on its tap.
set loads [lrepeat $tap_count 0]
set gates_ahead [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set index [tap_of $inst]
  set region [$inst getRegion]
  if {$region ne "NULL" && [dict exists $channels [$region getName]]} {
    $iterm connect [dict get $channels [$region getName]]
    continue
  }
  if {$sram_clock_advance > 0 && [[$inst getMaster] isBlock]} {
    $iterm connect [sram_net $index]
    continue
  }
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL"} {
    if {[$gated getNet] ne "NULL" && ([[$gated getNet] getITermCount] > $clock_fanout + 1 ||
      [dict exists $spread [$inst getName]])} {
      $iterm connect [early_net $index]
    } else {
      $iterm connect [gates_net $index]
    }
    dict incr gates_ahead $index
    continue
  }
  $iterm connect [dict get $taps $index]
  lset loads $index [expr {[lindex $loads $index] + 1}]
}
for {set index 0} {$index < $tap_count} {incr index} {
  set ahead [expr {[dict exists $gates_ahead $index] ? [dict get $gates_ahead $index] : 0}]
  puts [format "clock tree: clk_tap_%d serves %d sinks, and %d clock gates hang ahead of it" $index \
    [lindex $loads $index] $ahead]
}

# legalize the trunk before the tree is built below it
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|arm|tap|early|gates|channel|sram)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build trees below the taps, below every clock gate and on fab_clk.
set tree_nets {}
for {set index 0} {$index < $tap_count} {incr index} {
  lappend tree_nets [[dict get $taps $index] getName]
}
foreach net [dict values $channels] {
  lappend tree_nets [$net getName]
}
dict for {name net} $lead {
  if {[string match clk_sram_* $name]} {
    lappend tree_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
lappend tree_nets fab_clk
# Hold every clock net to the cells' fanout limit of 8, the taps' first level too.
set_max_fanout $clock_fanout [current_design]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $clock_fanout -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# Build the narrow gates' trees last, of buffers only, so that every gate's own branch below it is
# known when its clock is balanced. Sized by their light loads, these trees came out of inverters
# of size 1 and 2 with edges of up to 0.4 ns, which spread the gates' clocks by 0.2 ns in an eighth.
set gate_trees {}
dict for {name net} $lead {
  if {[string match clk_gates_* $name]} {
    lappend gate_trees [$net getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gate_trees -buf_list $clock_gate_tree_cells -sink_clustering_size $clock_fanout \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Pull the buffers of each channel's tree into the channel's fence, and legalize them there.
dict for {name net} $channels {
  set region [$block findRegion $name]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {![$iterm isInputSignal] || $output eq "NULL" || [$inst getRegion] ne "NULL"} {
        continue
      }
      $region addInst $inst
      lappend nets [$output getNet]
    }
  }
  puts "clock tree: [llength [$region getRegionInsts]] cells in $name after the tree"
}
detailed_placement

# Collect the register and SRAM clock pins below a branch's root, through buffers and inverters.
proc branch_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {$output ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [$output getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

# Put a clock buffer right after a branch's root driver, ahead of everything that it drove. The
# pad is as strong as the driver, because it takes over the driver's wire to the tree's first level.
proc pad_branch {net} {
  global block db clock_pad_cell pads
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } else {
      set driver [$iterm getInst]
    }
  }
  set name clk_pad_[incr pads]
  set master [$db findMaster $clock_pad_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $inst setPlacementStatus PLACED
  if {[$driver getRegion] ne "NULL"} {
    [$driver getRegion] addInst $inst
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
}

# Pad every branch that is earlier than the latest tap tree as built, or than the median narrow
# gate if that is later. The tree builder sizes each tree on its own and gives some taps one level
# more than others, and a channel's short tree ends early. Latencies are the late ones at the slow
# corner, on estimated wires, and the target stays fixed, so that a pad's overshoot is not chased.
set roots {}
for {set index 0} {$index < $tap_count} {incr index} {
  dict set roots tap_$index [dict get $taps $index]
}
dict for {name net} $channels {
  dict set roots $name $net
}
dict for {name net} $lead {
  if {[string match clk_sram_* $name]} {
    dict set roots [string range $name 4 end] $net
  }
}
set wide {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    dict set roots [$inst getName] [$gated getNet]
    if {[[[$inst findITerm CLK] getNet] getName] in [lmap {name net} $lead {expr {[string match clk_early_* $name] ?
      [$net getName] : [continue]}}]} {
      dict set wide [$inst getName] 1
    }
  }
}
set pads 0
set late_stages {}
set_propagated_clock [all_clocks]
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name net} $roots {
    set arrivals [lmap iterm [branch_leaves $net] {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  }
  if {$round == 1} {
    set tap_means [lmap {name mean} $means {expr {[string match tap_* $name] ? $mean : [continue]}}]
    set gate_means [lsort -real [lmap {name mean} $means {expr {[dict exists $wide $name] ||
      [string match tap_* $name] || [dict exists $channels $name] ? [continue] : $mean}}]]
    set target [tcl::mathfunc::max {*}$tap_means]
    if {[llength $gate_means]} {
      set target [expr {max($target, [lindex $gate_means [expr {[llength $gate_means] / 2}]])}]
    }
  }
  # Hang a gate whose bank ends later than the target by more than the allowance on a buffer one
  # trunk stage earlier, in each of the first rounds; the rounds after pad it back up to the target.
  set moved {}
  if {$round <= $clock_gate_late_rounds && $clock_gate_late > 0} {
    dict for {name mean} $means {
      if {[string match tap_* $name] || [string match sram_* $name] || [dict exists $channels $name] ||
        $mean - $target <= $clock_gate_late} {
        continue
      }
      dict incr late_stages $name
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [late_net [tap_of $gate] [expr {[dict get $late_stages $name] + 1}]]
      lappend moved $name
    }
    puts [format "clock tree: round %d, %d gates later than the target by more than %.2f ns moved earlier: %s" \
      $round [llength $moved] $clock_gate_late [expr {[llength $moved] ? [join $moved] : "none"}]]
  }

  # The SRAMs' branches aim at the target less the advance.
  set padded {}
  dict for {name mean} $means {
    set aim [expr {[string match sram_* $name] ? $target - $sram_clock_advance : $target}]
    if {$round < $clock_pad_rounds && $name ni $moved && $aim - $mean > $clock_pad_threshold} {
      pad_branch [dict get $roots $name]
      lappend padded $name
    }
  }
  if {$round == 1 || ![llength $padded]} {
    set narrow {}
    dict for {name mean} $means {
      if {[string match tap_* $name] || [string match sram_* $name] || [dict exists $channels $name] ||
        [dict exists $wide $name]} {
        puts [format "clock tree: round %d, %s mean %.3f ns" $round $name $mean]
      } else {
        lappend narrow $mean
      }
    }
    if {[llength $narrow]} {
      set narrow [lsort -real $narrow]
      set count [llength $narrow]
      puts [format "clock tree: round %d, %d narrow gates, means %.3f, %.3f, %.3f and %.3f ns at 0, 10, 50 and 90%%, \
up to %.3f ns" $round $count [lindex $narrow 0] [lindex $narrow [expr {$count / 10}]] \
        [lindex $narrow [expr {$count / 2}]] [lindex $narrow [expr {$count * 9 / 10}]] [lindex $narrow end]]
    }
  }
  set low [tcl::mathfunc::min {*}[dict values $means]]
  set high [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "clock tree: round %d, branch means %.3f to %.3f ns, target %.3f ns, padded: %s" \
    $round $low $high $target [expr {[llength $padded] ? [join $padded] : "none"}]]
  if {![llength $padded] && ![llength $moved]} {
    break
  }
  detailed_placement
}
puts "clock tree: $pads pad buffers"

# Keep the trunk's buffers and wires as designed; the taps' nets belong to the trees below.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|arm|tap|early|gates|channel|pad|sram|late[0-9]+)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|arm|early|late[0-9]+)_} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Time with propagated clocks from here on. scan_en is left free, so that the shift paths get
# their hold repair under the functional clocks. Its own paths end in no mode, because sign-off
# holds it constant in both, so the flow alone drops them.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Hold repair needs delay cells at the SRAM inputs, so free the nets into them; the nets out of
# u_prob_lo keep their single capture register.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

# Give each tied pin a tie cell beside it, so that no tie drives a long net.
repair_tie_fanout -separation $tie_separation $tie_high
repair_tie_fanout -separation $tie_separation $tie_low

# Repair limits, setup at the slow corner and hold at both. Delay cells can leave long wires
# slow, so limits are repaired again and hold checked once more.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup {*}[expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
pull_into_fences
detailed_placement
repair_timing -hold -hold_margin $hold_margin
pull_into_fences

# Drive every reset net from a size-4 cell at least (flow/repairs.tcl).
raise_reset_drivers
detailed_placement
check_placement

# report the tree's timing by corner
estimate_parasitics -placement
file mkdir $flow_dir/reports
report_corner_slack $flow_dir/reports/6_cts_slack.txt
report_checks -path_delay max -group_path_count 10 -corner slow -digits 3 > $flow_dir/reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > $flow_dir/reports/6_cts_hold.txt

# save the stage
write_db $flow_dir/6_cts.odb
write_def $flow_dir/6_cts.def
write_verilog $flow_dir/6_cts.v
