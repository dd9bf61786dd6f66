# Timing libraries of the slow and fast corners

define_corners {*}[dict keys $timing_corners]
dict for {name views} $timing_corners {
  lassign $views cell_view sram_view
  read_liberty -corner $name [kit_view lib sg13g2_stdcell_$cell_view.lib]
  foreach master $macro_masters {
    read_liberty -corner $name [kit_view lib ${master}_$sram_view.lib]
  }
}

# worst setup and hold slack of each corner, printed and written to a summary file
proc report_corner_slack {summary_file} {
  set summary [open $summary_file w]
  foreach corner [dict keys $::timing_corners] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "nan" : [sta::time_sta_ui [$path slack]]}]
      puts [format "timing: worst %s slack at the %s corner %.3f ns" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
      puts $summary "$corner $delay [format %.3f $slack]"
    }
  }
  close $summary
}
