# Endpoints of each timing exception

namespace eval ::exc {
  variable here [file normalize [info script]]
  variable layout [expr {[info exists ::env(EXCEPTION_LAYOUT)] ? $::env(EXCEPTION_LAYOUT) : "build/flow/final.def"}]
  variable spef [expr {[info exists ::env(EXCEPTION_SPEF)] ? $::env(EXCEPTION_SPEF) : ""}]
  variable mode [expr {[info exists ::env(EXCEPTION_MODE)] ? $::env(EXCEPTION_MODE) : "func"}]
  variable sdc [expr {[info exists ::env(EXCEPTION_SDC)] ? $::env(EXCEPTION_SDC) : "constraints/edec_$mode.sdc"}]
  variable out [expr {[info exists ::env(EXCEPTION_OUT)] ? $::env(EXCEPTION_OUT) : "build/checks/exceptions"}]
  variable calls {}

  # Path exceptions are held back until the unexcepted paths have been timed.
  variable held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
  variable applied {set_case_analysis set_disable_timing}
  # These change paths too, and this script has no rule to attribute endpoints to them.
  variable refused {set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense set_data_check
    set_max_time_borrow set_min_pulse_width set_disable_inferred_clock_gating set_ideal_network
    set_clock_gating_check unset_path_exceptions set_assigned_delay set_assigned_check}
  variable filter_keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}

  proc say {text} { puts "exception_endpoints: $text"; flush stdout }

  proc stop {text} {
    say "FAIL $text"
    exit 1
  }

  # The SDC file and line of the command being run.
  proc site {} {
    variable here
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
      set file [dict get $frame file]
      if {[file normalize $file] eq $here || [string match /opt/signoff/* $file]} continue
      return [string map [list [pwd]/ {}] $file]:[dict get $frame line]
    }
    return "?"
  }

  proc record {command arguments} {
    variable calls
    variable held
    variable refused
    set where [site]
    if {$command in $refused} {
      stop "$where: $command changes paths, and no endpoint can be attributed to it"
    }
    if {$command in $held && $command ne "set_clock_groups"} { filter $command $where $arguments }
    lappend calls [list $command $where $arguments]
    if {$command ni $held} {
      uplevel 1 [linsert $arguments 0 ::exc::real_$command]
    }
  }

  proc replay {commands} {
    variable calls
    foreach call $calls {
      lassign $call command where arguments
      if {$command in $commands} { uplevel #0 [linsert $arguments 0 ::exc::real_$command] }
    }
  }

  # The filter words of an exception, ready for find_timing_paths.
  proc filter {command where arguments} {
    variable filter_keys
    set words {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set word [lindex $arguments $at]
      if {$word in $filter_keys} {
        set objects [lindex $arguments [incr at]]
        if {![llength $objects]} { stop "$where: $command $word matches nothing" }
        lappend words $word $objects
      } elseif {$word in {-rise -fall}} {
        stop "$where: $command $word names one edge, which this script does not follow"
      } elseif {$word in {-comment -name -reset_path -start -end -ignore_clock_latency -setup -hold}} {
        if {$word in {-comment -name}} { incr at }
      }
    }
    if {![llength $words]} { stop "$where: $command has no -from, -through or -to" }
    return $words
  }

  # Which side an exception acts on: max, min or both.
  proc sides {command arguments} {
    switch $command {
      set_max_delay { return max }
      set_min_delay { return min }
      set_multicycle_path { return [expr {"-hold" in $arguments ? "min" : "max"}] }
    }
    if {"-setup" in $arguments && "-hold" ni $arguments} { return max }
    if {"-hold" in $arguments && "-setup" ni $arguments} { return min }
    return {max min}
  }

  # {pin name} -> {slack startpoint check is_path_delay pin} of the worst path on one side.
  proc worst {side args} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
      set pin [$end pin]
      set name [get_full_name $pin]
      set slack [$end slack]
      if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} continue
      set start [get_full_name [get_property $end startpoint]]
      dict set found $name [list $slack $start [$end check_role] [$end is_path_delay] $pin]
    }
    return $found
  }

  # A bound with no -to also ends where a constant stops the path, at a pin of a logic cell.
  proc kind {pin check} {
    variable registers
    if {[$pin is_top_level_port]} { return port }
    if {[string match *gating* $check]} { return gate }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} { return sram }
    if {![info exists registers]} {
      set registers {}
      foreach cell [all_registers -cells] { dict set registers $cell 1 }
    }
    return [expr {[dict exists $registers [$pin instance]] ? "register" : "logic"}]
  }

  # Register name without bit indices and the synthesis suffix; a port keeps its bus name.
  proc group {name kind} {
    if {$kind eq "port"} { return [regsub {\[\d+\]$} $name {}] }
    regsub {/[^/]*$} $name {} cell
    regsub {\$.*$} $cell {} cell
    regsub -all {\[\d+\]} $cell {[*]} cell
    if {$kind eq "sram"} { return $cell }
    regsub {(\[\*\])+$} $cell {} cell
    return $cell
  }

  # The comment right above an SDC line.
  proc reason {where} {
    regexp {^(.*):(\d+)$} $where -> file line
    if {![file exists $file]} { return "" }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set above [string trim [lindex $lines [expr {$line - 2}]]]
    return [expr {[string match #* $above] ? [string trim [string range $above 1 end]] : ""}]
  }
}

# inputs
foreach file [list $::exc::layout $::exc::sdc] {
  if {![file exists $file]} { ::exc::stop "missing $file" }
}
if {$::exc::spef ne "" && ![file exists $::exc::spef]} { ::exc::stop "missing $::exc::spef" }
::exc::say "mode $::exc::mode, constraints $::exc::sdc, layout $::exc::layout, parasitics [expr {$::exc::spef eq "" ? "none" : $::exc::spef}]"

if {[catch {

# Read the layout and the slow corner.
source flow/settings.tcl
if {[file extension $::exc::layout] eq ".v"} {
  source flow/libraries.tcl
  read_verilog $::exc::layout
  link_design edec
} else {
  source flow/lefs.tcl
  read_def $::exc::layout
  source flow/libraries.tcl
}
if {$::exc::spef ne ""} {
  read_spef $::exc::spef
}
::exc::say "read [llength [get_cells *]] instances at $corner"

# Read the constraints with the path exceptions recorded and held back.
foreach command [concat $::exc::held $::exc::applied $::exc::refused] {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::exc::real_$command
  proc ::$command {args} "::exc::record $command \$args"
}
set ::clock_tree_built 1
uplevel #0 [list source $::exc::sdc]
set_propagated_clock [all_clocks]
set_cmd_units -time ns
::exc::say "[llength $::exc::calls] exception lines in $::exc::sdc"
if {![llength $::exc::calls]} { ::exc::stop "no exception line to attribute" }

# Add the delay bounds, which time paths that have no clock of their own.
::exc::replay {set_max_delay set_min_delay set_multicycle_path}
set worst_max [::exc::worst max]
set worst_min [::exc::worst min]
::exc::say "[dict size $worst_max] endpoints timed for setup, [dict size $worst_min] for hold, before the false paths"
if {![dict size $worst_max]} { ::exc::stop "no endpoint is timed" }

# Attribute the endpoints of each exception line.
set rows {}
set lines {}
set unique_taken {}
set unique_either {}
foreach call $::exc::calls {
  lassign $call command where arguments
  set taken {}
  set reached {}
  set either {}
  if {$command in {set_case_analysis set_disable_timing}} {

    # Constants and disabled arcs take the endpoints that are timed only without them.
    set objects [expr {$command eq "set_case_analysis" ? [lrange $arguments 1 end] : $arguments}]
    uplevel #0 [linsert $objects 0 ::un$command]
    set freed [::exc::worst max]
    uplevel #0 [linsert $arguments 0 ::exc::real_$command]
    dict for {name facts} $freed {
      if {[dict exists $worst_max $name]} continue
      dict set reached $name 1
      dict set either $name 1
      dict set taken $name [list max {*}$facts]
    }
    set side max
  } elseif {$command eq "set_clock_groups"} {
    ::exc::stop "$where: set_clock_groups cuts whole clocks, which this review does not accept"
  } else {
    set words [::exc::filter $command $where $arguments]
    set side [::exc::sides $command $arguments]
    foreach one {max min} {
      set overall [expr {$one eq "max" ? $worst_max : $worst_min}]
      dict for {name facts} [::exc::worst $one {*}$words] {
        dict set either $name 1
        if {$one ni $side} continue
        dict set reached $name 1
        lassign $facts slack start check delay
        if {![dict exists $overall $name]} continue
        if {$command in {set_max_delay set_min_delay} && !$delay} continue
        if {$slack != [lindex [dict get $overall $name] 0]} continue
        dict set taken $name [list $one {*}$facts]
      }
    }
  }

  # endpoint rows
  set groups {}
  dict for {name facts} $taken {
    lassign $facts one slack start check delay pin
    set kind [::exc::kind $pin $check]
    set group [::exc::group $name $kind]
    dict incr groups $group
    lappend rows [list $::exc::mode $where $command $one $name $kind $group $check $start [format %.4f [sta::time_sta_ui $slack]]]
  }
  lappend lines [list $where $command $side [dict size $taken] [dict size $reached] [dict size $either] $groups [::exc::reason $where]]
  if {$command ni $::exc::applied} {
    foreach name [dict keys $taken] { dict set unique_taken $name 1 }
    foreach name [dict keys $either] { dict set unique_either $name 1 }
  }
  ::exc::say [format "%-34s %-18s %-7s %6d worst paths, %6d reached on its side, %6d on either, %3d groups" $where $command $side \
    [dict size $taken] [dict size $reached] [dict size $either] [dict size $groups]]
}

# Cut the false paths and count what stays timed.
::exc::replay {set_false_path set_clock_groups}
set after_max [::exc::worst max]
set after_min [::exc::worst min]
::exc::say "[dict size $after_max] endpoints timed for setup, [dict size $after_min] for hold, with every exception"

# Write the tables.
file mkdir $::exc::out
set sections {}
set channel [open $::exc::out/$::exc::mode.endpoints.tsv w]
puts $channel [join {mode line command side endpoint kind group check startpoint slack_ns} \t]
foreach row [lsort -index 4 [lsort -index 1 -dictionary $rows]] { puts $channel [join $row \t] }
close $channel
lappend sections endpoints [llength $rows]

set channel [open $::exc::out/$::exc::mode.exceptions.tsv w]
puts $channel [join {mode line command side worst_paths reached reached_either groups reason} \t]
set total_taken 0
set total_reached 0
set total_either 0
foreach line $lines {
  lassign $line where command side taken reached either groups reason
  puts $channel [join [list $::exc::mode $where $command $side $taken $reached $either [dict size $groups] $reason] \t]
  if {$command ni $::exc::applied} {
    incr total_taken $taken
    incr total_reached $reached
    incr total_either $either
  }
}
close $channel
lappend sections exceptions [llength $lines]

set channel [open $::exc::out/$::exc::mode.groups.tsv w]
puts $channel [join {mode line command group endpoints} \t]
set group_rows 0
foreach line $lines {
  lassign $line where command side taken reached either groups
  foreach group [lsort -dictionary [dict keys $groups]] {
    puts $channel [join [list $::exc::mode $where $command $group [dict get $groups $group]] \t]
    incr group_rows
  }
}
close $channel
lappend sections groups $group_rows

set channel [open $::exc::out/$::exc::mode.summary.tsv w]
puts $channel [join {mode lines worst_paths reached reached_either unique_worst_paths unique_reached_either
  timed_setup timed_hold timed_setup_after timed_hold_after} \t]
puts $channel [join [list $::exc::mode [llength $lines] $total_taken $total_reached $total_either \
  [dict size $unique_taken] [dict size $unique_either] [dict size $worst_max] [dict size $worst_min] \
  [dict size $after_max] [dict size $after_min]] \t]
close $channel
lappend sections summary 1

# Every table must hold rows.
dict for {section count} $sections {
  if {!$count} { ::exc::stop "section $section is empty" }
  ::exc::say "wrote $::exc::out/$::exc::mode.$section.tsv ($count rows)"
}
::exc::say "$::exc::mode: path exception lines take the worst path of $total_taken endpoints ([dict size $unique_taken] distinct),\
 and reach $total_reached on their own side and $total_either on either side (sums over lines)"

} problem]} {
  puts $::errorInfo
  ::exc::stop "stopped: $problem"
}
::exc::say "$::exc::mode passed"
