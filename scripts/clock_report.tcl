# Clock latency report of edec

source flow/settings.tcl
set layout $::env(CLOCK_LAYOUT)
set corner_name $::env(CLOCK_CORNER)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set tap_pattern [expr {[info exists ::env(CLOCK_TAPS)] ? $::env(CLOCK_TAPS) : "clk_tap*"}]
set report_file $::env(CLOCK_REPORT)
set clock_names {clk fab_clk}
set port_bound 0.300
set macro_bound 0.500
set fanout_limit 64
set failures 0
set report [open $report_file w]

# Print a line to the log and the report.
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Print one check and count it if it failed.
proc check {ok text} {
  global failures
  if {$ok} {
    say "  pass  $text"
  } else {
    say "  FAIL  $text"
    incr failures
  }
}

proc stop {text} {
  global report
  say "  FAIL  $text"
  say "clock_report: $::corner_name corner FAILED"
  close $report
  exit 1
}

# figures of a list of latencies
proc spread {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  list $count $low $mean $high [expr {$high - $low}]
}

# libraries of the corner
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner_name]} {
  stop "unknown corner $corner_name (slow or fast)"
}
lassign [dict get $corner_views $corner_name] cell_view sram_view
if {![file exists $layout]} {
  stop "missing layout $layout"
}
if {[file extension $layout] eq ".odb"} {
  if {[catch {read_db $layout} problem]} {
    stop "cannot read $layout ($problem); give the stage's DEF"
  }
} else {
  source flow/lefs.tcl
  read_def $layout
}
read_liberty [kit_view lib $cell_view.lib]
foreach master $macro_masters {
  read_liberty [kit_view lib ${master}_$sram_view.lib]
}

# functional mode, propagated clocks
read_sdc $sdc_func
set_cmd_units -time ns
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    stop "missing parasitics $spef_file"
  }
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
say "clock_report: $layout at the $corner_name corner ($cell_view, SRAMs $sram_view), parasitics $parasitics"
say "clock_report: trunk taps match $tap_pattern, bounds [format %.3f $port_bound] ns on port registers, [format %.3f $macro_bound] ns with macros"

set block [ord::get_db_block]

# Walk the clock network from the port through buffers, inverters and gates.
proc clock_network {port_name} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set buffers 0
  set gates 0
  set depth 0
  set widest 0
  set widest_net ""
  set nets [list [$bterm getNet] 0]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net level]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|slgcp|lgcp|dlygate)} $master]} {
        if {[string match *gcp* $master]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} continue
          incr gates
        } else {
          incr buffers
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet] [expr {$level + 1}]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [$net getName]
    }
    set depth [expr {max($depth, $level)}]
  }
  list $buffers $gates $depth $widest $widest_net
}

# latency of a clock pin: the rising edge, midway between early and late
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Name the branch that a clock pin hangs on: the trunk's tap, early buffer or channel buffer that
# it reaches first, and the clock gate on the way.
proc branch_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate ""
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "port"
    }
    set name [string map {\\ ""} [$driver getName]]
    if {[regexp {^clk_gates_} $name]} {
      return "narrow gates via $name"
    }
    if {[regexp {^clk_(tap|early|channel)_} $name]} {
      return [expr {$gate eq "" ? $name : "$gate via $name"}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
      set gate $name
    }
    if {$input eq "NULL"} {
      return "$name (no clock input)"
    }
    set net [$input getNet]
  }
  return "unconnected"
}

# Keep a pin's latency under its branch and note the clock's earliest and latest pins.
proc note_branch {clock pin value} {
  global branch_values extremes
  lappend branch_values($clock|[branch_of $pin]) $value
  set name [get_full_name $pin]
  if {![info exists extremes($clock)]} {
    set extremes($clock) [list $value $name $value $name]
  }
  lassign $extremes($clock) low low_name high high_name
  if {$value < $low} {
    set extremes($clock) [list $value $name $high $high_name]
  } elseif {$value > $high} {
    set extremes($clock) [list $low $low_name $value $name]
  }
}

# sinks of each clock: register clock pins and SRAM clock pins
set register_pins {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ${spare_prefix}_* [get_name [get_cells -of_objects $pin]]]} {
    incr spare_flops
    continue
  }
  lappend register_pins $pin
}
set macro_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ RM_*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK CLK} && [llength [clock_of $pin]]} {
      lappend macro_pins $pin
    }
  }
}
foreach clock $clock_names {
  dict set registers $clock {}
  dict set srams $clock {}
}
set unclocked 0
foreach pin $register_pins {
  # The 1P 256x64 view does not mark its cell as a macro, so the SRAMs are also taken by name.
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match RM_* [get_property $cell ref_name]]} continue
  set clocks [clock_of $pin]
  set value [latency $pin]
  if {[llength $clocks] != 1 || $value eq ""} {
    incr unclocked
    continue
  }
  set instance [get_name [get_cells -of_objects $pin]]
  dict set registers [lindex $clocks 0] $instance $value
  note_branch [lindex $clocks 0] $pin $value
}
foreach pin $macro_pins {
  set clocks [clock_of $pin]
  set value [latency $pin]
  if {[llength $clocks] != 1 || $value eq ""} {
    incr unclocked
    continue
  }
  dict set srams [lindex $clocks 0] [get_full_name $pin] [list [get_name [get_cells -of_objects $pin]] $value]
  note_branch [lindex $clocks 0] $pin $value
}

# registers whose D or Q reaches a data port through logic only
set quiet_ports {clk fab_clk rst_n fab_rst_n test_mode scan_en}
set inputs [lmap port [all_inputs] {expr {[get_name $port] in $quiet_ports ? [continue] : $port}}]
set outputs [all_outputs]
set port_cells {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
  dict set port_cells [get_name $cell] 1
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
  dict set port_cells [get_name $cell] 1
}
say "clock_report: [llength $register_pins] register clock pins, [llength $macro_pins] SRAM clock pins,\
  [dict size $port_cells] cells at the ends of port paths; $spare_flops spare flops, clock tied low, left out"
check [expr {$unclocked == 0}] "every register and SRAM clock pin has one clock with an arrival ($unclocked without)"

# taps of the designed trunk
set taps [get_cells -quiet $tap_pattern]

foreach clock $clock_names {
  say ""
  say "clock $clock"

  # tree
  lassign [clock_network $clock] buffers gates depth widest widest_net
  say [format "  network: %d buffers and inverters, %d clock gates, %d levels, widest net %s with %d sinks" \
    $buffers $gates $depth $widest_net $widest]
  if {$buffers == 0} {
    check 0 "no clock tree found on $clock: $widest_net drives $widest sinks through no buffer"
    continue
  }
  check [expr {$widest <= $fanout_limit}] "widest clock net of $clock drives $widest sinks (at most $fanout_limit after the tree)"

  # latencies of the sinks
  set register_values [dict values [dict get $registers $clock]]
  set sram_values [lmap entry [dict values [dict get $srams $clock]] {lindex $entry 1}]
  if {![llength $register_values]} {
    check 0 "no register is clocked by $clock"
    continue
  }
  say [format "  %-10s %6s %8s %8s %8s %8s" sinks count min mean max skew]
  foreach {label values} [list registers $register_values srams $sram_values all [concat $register_values $sram_values]] {
    if {![llength $values]} continue
    lassign [spread $values] count low mean high skew
    say [format "  %-10s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high $skew]
  }
  set clock_mean [lindex [spread $register_values] 2]

  # taps
  set tap_values {}
  foreach cell $taps {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[clock_of $pin] ne $clock} continue
      set value [latency $pin]
      set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      say [format "  tap %-40s %8.3f ns, %d sinks" [get_name $cell] $value $fanout]
      lappend tap_values $value
    }
  }
  if {[llength $tap_values]} {
    lassign [spread $tap_values] count low mean high skew
    say [format "  taps: %d, latency %.3f to %.3f ns, spread %.3f ns" $count $low $high $skew]
  } elseif {$clock eq "clk"} {
    check 0 "no trunk tap of $clock matches $tap_pattern"
  } else {
    say "  taps: none on $clock"
  }

  # latency by branch below the trunk
  say [format "  %-60s %6s %8s %8s %8s" branch count min mean max]
  foreach key [lsort [array names branch_values $clock|*]] {
    lassign [spread $branch_values($key)] count low mean high
    say [format "  %-60s %6d %8.3f %8.3f %8.3f" [string range $key [string length $clock|] end] $count $low $mean $high]
  }
  lassign $extremes($clock) low low_name high high_name
  say [format "  earliest %s at %.3f ns, latest %s at %.3f ns" $low_name $low $high_name $high]

  # port registers against the mean arrival of the clock's registers and against their own
  set port_values {}
  set port_macros 0
  dict for {instance value} [dict get $registers $clock] {
    if {[dict exists $port_cells $instance]} {
      lappend port_values $value
    }
  }
  dict for {pin entry} [dict get $srams $clock] {
    lassign $entry instance value
    if {[dict exists $port_cells $instance]} {
      lappend port_values $value
      incr port_macros
    }
  }
  if {![llength $port_values]} {
    check 0 "no register of $clock lies on a port path"
    continue
  }
  lassign [spread $port_values] count low mean high skew
  set bound [expr {$port_macros ? $macro_bound : $port_bound}]
  set from_clock [expr {max($high - $clock_mean, $clock_mean - $low)}]
  set from_own [expr {max($high - $mean, $mean - $low)}]
  say [format "  port registers: %d (%d SRAM pins), %.3f to %.3f ns, their mean %.3f, the clock's mean %.3f" \
    $count $port_macros $low $high $mean $clock_mean]
  check [expr {$from_clock <= $bound}] [format "port registers of %s within %.3f ns of the clock's mean: worst %.3f ns" $clock $bound $from_clock]
  check [expr {$from_own <= $bound}] [format "port registers of %s within %.3f ns of their own mean: worst %.3f ns" $clock $bound $from_own]
}

# Count the clock gates by the unit of the registers below them, and print the worst paths from a
# register into their enables. Sign-off judges these paths and those from the ports, whose input
# delays count from the clock's mean arrival there; the report only shows the register paths.
proc unit_below {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {$output ne "NULL"} {
        lappend nets [$output getNet]
        continue
      }
      set name [string map {\\ ""} [$inst getName]]
      regexp {^(u_engine\[[0-9]\]|[^.]+)\.} $name -> unit
      return [expr {[info exists unit] ? $unit : "edec"}]
    }
  }
  return "none"
}
set gates_by_unit [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] eq "NULL"} continue
  dict incr gates_by_unit [unit_below $inst]
}
set enable_pins {}
foreach cell [get_cells * -filter "ref_name =~ sg13g2_*lgcp_*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq "GATE"} {
      lappend enable_pins $pin
    }
  }
}
say ""
say "clock gates by unit of the registers below them"
dict for {unit count} [lsort -stride 2 -index 0 $gates_by_unit] {
  say [format "  %-16s %5d" $unit $count]
}
if {[llength $enable_pins]} {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from [all_registers] -to $enable_pins -path_delay $delay \
      -group_path_count 1] 0]
    if {$path eq ""} {
      say "  worst $kind path from a register into a gate enable: none timed"
      continue
    }
    say [format "  worst %s path from a register into a gate enable: %s to %s, slack %.3f ns" $kind \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}

say ""
if {$failures} {
  say "clock_report: $corner_name corner FAILED, $failures checks missed"
  close $report
  exit 1
}
say "clock_report: $corner_name corner passed"
close $report
