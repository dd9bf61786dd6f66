# Hand-off views of edec

source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views/edec"}]
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "edec"}]
set view $::env(VIEW)
set_thread_count 1
read_db $flow_dir/final.odb
file mkdir $views_dir

# The abstract and the netlists need no timing, so they have a session of their own.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$view_name.lef
  puts "views: wrote $views_dir/$view_name.lef"
  exit
}

# Load one corner only. With several loaded, the fast model takes the slow corner's
# clock-to-output, which would hide hold misses at the top.
set view_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $view_corners $view] cell_view sram_view
read_liberty [kit_view lib sg13g2_stdcell_$cell_view.lib]
foreach master $macro_masters {
  read_liberty [kit_view lib ${master}_$sram_view.lib]
}

# Read the functional constraints without the input driving cell, because the model would
# otherwise count that cell into every arc from an input.
set ::clock_tree_built 1
read_sdc $views_dir/model_sdc/edec_func.sdc
set_propagated_clock [all_clocks]

# parasitics of this corner's RC, as the SPEF view holds them
read_spef $views_dir/${view_name}_$view.spef

# time and write the model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${view_name}_$view -cell_name edec $views_dir/${view_name}_$view.lib
puts "views: wrote $views_dir/${view_name}_$view.lib"
