# Parasitics, timing reports and stand-alone constraints of edec

source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views/edec"}]
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "edec"}]
set view $::env(VIEW)
set_thread_count 1
file mkdir $views_dir/reports $views_dir/check

# Read the routed DEF with the kit's LEF, which also sets the via resistances that extraction uses.
source flow/lefs.tcl
read_def $flow_dir/final.def

# Extract once with the nominal rules, then scale the capacitance to the RC corners of sign-off:
# max RC (x 1.12) with the slow cells and min RC (x 0.88) with the fast ones. Resistance stays nominal.
if {$view eq "parasitics"} {
  foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    puts "views: $layer resistance [[[ord::get_db_tech] findLayer $layer] getResistance] ohm"
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/${view_name}_typ.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $views_dir/${view_name}_slow.spef
  # The factors apply to the extracted values, not to the last adjustment.
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $views_dir/${view_name}_fast.spef
  puts "views: wrote the SPEF of the typ, slow and fast corners"
  exit
}

# load one corner
lassign [split $view _] mode corner
set view_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $view_corners $corner] cell_view sram_view
read_liberty [kit_view lib sg13g2_stdcell_$cell_view.lib]
foreach master $macro_masters {
  read_liberty [kit_view lib ${master}_$sram_view.lib]
}
read_spef $views_dir/${view_name}_$corner.spef

# Source the sign-off constraints at the top level, so their port groups and budgets stay readable.
set ::clock_tree_built 1
set source_file [expr {$mode eq "func" ? $sdc_func : "constraints/edec_$mode.sdc"}]
source $source_file
set tag ${view_name}_${mode}_$corner
write_sdc -no_timestamp -digits 6 $views_dir/check/$tag.source.sdc

# worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $views_dir/reports/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $views_dir/reports/${tag}_hold.rpt
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  puts [format "views: %s %s worst %s slack %.3f ns" $mode $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path slack]]]
}

# Take the clock arrival at the reference register of each clock, early and late.
proc reference_arrival {words} {
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "views: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list [get_full_name $pin] $early $late]
}
set references {}
foreach {variable clock} {on_clk clk on_fab fab_clk} {
  if {[lsearch [set $variable] -reference_pin] < 0} {
    error "views: $clock has no reference register, so its clock tree is not seen"
  }
  dict set references $variable [reference_arrival [set $variable]]
  lassign [dict get $references $variable] pin early late
  puts [format "views: %s %s reference %s, %.4f to %.4f ns" $corner $clock $pin $early $late]
}

# Give every port group its worst setup and hold slack against its budget.
set port_groups {
  north_in north_out south_in south_out east_in east_out west_clk_in west_clk_out
}
proc worst_slack {ports direction delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.6f $worst]
}
set group_ports {}
foreach group $port_groups {
  dict set group_ports $group [set $group]
}
dict set group_ports west_fab_in [get_ports {scan_in[0]}]
dict set group_ports west_fab_out [get_ports {scan_out[0]}]
set report [open $views_dir/reports/${tag}_ports.rpt w]
set table [open $views_dir/check/$tag.ports.tsv w]
puts $report "Port timing of $view_name, mode $mode, corner $corner ($cell_view)"
puts $report "Budgets count from the mean clock arrival at the registers."
puts $report ""
puts $report [format "%-14s %6s %-8s %10s %12s %12s" group ports clock "budget ns" "setup slack" "hold slack"]
dict for {group ports} $group_ports {
  set direction [expr {[string match *_in $group] ? "in" : "out"}]
  set clock [expr {[string match north* $group] || [string match west_fab* $group] ? "fab_clk" : "clk"}]
  if {[string match west* $group]} {
    set budget_ns [expr {$west_share * ($clock eq "clk" ? $clk_period : $fab_period)}]
  } else {
    set budget_ns [set [lindex [split $group _] 0]_ns]
  }
  set setup [worst_slack $ports $direction max]
  set hold [worst_slack $ports $direction min]
  set shown {}
  foreach slack [list $setup $hold] {
    if {$slack ne "none"} {
      set slack [format %.3f $slack]
    }
    lappend shown $slack
  }
  puts $report [format "%-14s %6d %-8s %10.3f %12s %12s" $group [llength $ports] $clock $budget_ns {*}$shown]
  puts $table [join [list $group [llength $ports] $clock $budget_ns $setup $hold [lmap port $ports {get_full_name $port}]] \t]
}
close $report
close $table
puts "views: wrote $views_dir/reports/${tag}_ports.rpt"

# Resolve a delay that counts from the reference register into one from the clock port. The timer
# takes the reference's late arrival for setup and its early one for hold, at inputs and outputs
# alike once the common clock path is credited at an output.
proc resolved_delay {command words} {
  global references
  set reference [lindex $words 0]
  regexp {^\$(\w+)$} [string map {"{*}" ""} $reference] -> variable
  lassign [dict get $references $variable] pin early late
  set side [lindex $words 1]
  set budget [uplevel #0 [list subst [lindex $words 2]]]
  set arrival [expr {$side eq "-max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    return [list $side [format %.4f [expr {$budget + $arrival}]]]
  }
  return [list $side [format %.4f [expr {$budget - $arrival}]]]
}

# Write the constraints with every variable and helper resolved to numbers.
set clock_of {on_clk clk on_fab fab_clk}
set lines {}
proc emit {text} {
  global lines
  lappend lines $text
}
emit "# Constraints of $view_name, mode $mode, corner $corner"
emit "# Generated by flow/views_timing.tcl from $source_file and the routed layout; do not edit."
emit ""
set skip_comment 0
set collections {}
# The mode's own lines after its source of the common file come after the common lines, because
# they use its clocks.
proc read_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  split $text \n
}
set mode_lines [read_lines $source_file]
set split_at [lsearch -regexp $mode_lines {^source }]
set ordered [concat [lrange $mode_lines 0 $split_at] [read_lines constraints/edec_common.sdc] \
  [lrange $mode_lines [expr {$split_at + 1}] end]]
foreach line $ordered {
  if {[regexp {^# (Functional|Scan shift) mode} $line] || [regexp {^# Clocks, ports and crossings} $line]} {
    continue
  }
  if {[string match "# budgets count from the mean*" $line]} {
    emit "# port budgets"
    emit "# Each delay is its budget moved to the clock port by the clock arrival at the register"
    emit "# nearest the mean arrival at this corner, so the budget still counts from that mean."
    emit "# The late arrival moves the -max delays and the early one the -min delays: inputs add it,"
    emit "# outputs subtract it."
    foreach {variable clock} $clock_of {
      lassign [dict get $references $variable] pin early late
      emit [format "# %s: %s, %.4f ns early, %.4f ns late" $clock $pin $early $late]
    }
    continue
  }
  if {[regexp {^source } $line] || [regexp {^set on_(clk|fab) } $line]} {
    continue
  }
  if {[regexp {^set (\w+) (\[get_(ports|cells) .*\])$} $line -> name query]} {
    dict set collections $name $query
    continue
  }
  if {[regexp {^set \w+ } $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\{\*\}\$\w+) (-max|-min) (\S+|\[expr \{.*\}\]) (\$\w+|\[get_ports .*\])$} \
      $line -> command reference side budget ports]} {
    regexp {^\{\*\}\$(\w+)$} $reference -> variable
    lassign [resolved_delay $command [list $reference $side $budget]] side value
    if {[regexp {^\$(\w+)$} $ports -> name]} {
      set ports [dict get $collections $name]
    }
    emit "$command -clock [dict get $clock_of $variable] $side $value $ports"
    continue
  }
  if {[regexp {^\s*$} $line] || [string match "#*" $line]} {
    emit $line
    continue
  }
  # Substitute the mode's variables and expressions, and keep the commands and object queries.
  # A variable that holds a query is written as that query, since its value is a list of handles.
  dict for {name query} $collections {
    regsub -all "\\\$${name}\\M" $line $query line
  }
  while {[regexp -indices {\[expr \{[^\}]*\}\]} $line span]} {
    set value [format %.6g [uplevel #0 [list subst [string range $line {*}$span]]]]
    set line [string replace $line {*}$span $value]
  }
  emit [uplevel #0 [list subst -nocommands -nobackslashes $line]]
}

emit ""
emit "# clock tree"
emit "# The port delays above hold only with the built tree, so time with propagated clocks."
emit "set_propagated_clock \[all_clocks\]"

set output [open $views_dir/$tag.sdc w]
puts $output [regsub -all {\n{3,}} [string trimright [join $lines \n]] "\n\n"]
close $output
puts "views: wrote $views_dir/$tag.sdc"
