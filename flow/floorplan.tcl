# Floorplan of edec

source flow/settings.tcl
set_thread_count $threads

# read the kit and the netlist
source flow/lefs.tcl
source flow/libraries.tcl
read_verilog $netlist
link_design edec
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count cell area as the scan netlist will have it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: standard cells %.0f um2 (scan flops counted), macros %.0f um2" $cell_area $macro_area]

# Derive a 4:1 die whose core, one margin inside it, holds the cells at the target utilization.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin_x $die_margin_x
set margin_y $die_margin_y
set linear [expr {8.0 * $margin_y + 2.0 * $margin_x}]
set height [expr {($linear + sqrt($linear * $linear - 16.0 * (4.0 * $margin_x * $margin_y - $core_area))) / 8.0}]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Round the core to whole rows and sites, then set the die around it exactly 4:1. The outline is
# frozen, so the rows come from the settings, and the netlist's own figure is only reported.
set derived_rows [expr {int(round(($height - 2.0 * $margin_y) / $row_height))}]
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "floorplan: the netlist at %.0f%% would need %d rows; the frozen %d give %.1f%% starting utilization" \
  [expr {100.0 * $utilization}] $derived_rows $rows [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The second revision cuts the die at 95% of the first one's length; the core keeps its margin.
set full_width $die_width
set die_width [expr {round($full_width * (1.0 - $east_cut) * 100.0) / 100.0}]
set core_right [expr {$margin_x + floor(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right [expr {$margin_y + $core_height}]]

source flow/tracks.tcl

# Find one macro by the parts of its instance path, in order, so that no list of numbers names it.
proc find_macro {args} {
  set pattern [join [lmap part $args {regsub -all {\W} $part {\\&}}] {.*}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $args"
  }
  return [lindex $found 0]
}

# Place a macro with its lower left corner at x y, moved up and east onto the site grid and the rows.
proc place_at {inst x y orient} {
  global margin_x margin_y site_width row_height
  set x [expr {$margin_x + ceil(($x - $margin_x) / $site_width - 1e-6) * $site_width}]
  set y [expr {$margin_y + ceil(($y - $margin_y) / $row_height - 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "floorplan: %-40s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  return [expr {[$box xMax] / double($dbu)}]
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# core edges, and the east limit that both revisions keep free of macros
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set macro_east [expr {(1.0 - $east_strip) * $full_width - $margin_x - $macro_halo}]

# south row, west to east: outlet, each engine pair with the outlet after it, and in the order
# of the settings the south pin gap and any other macro of the row
set x [expr {$core_left + $outlet_width}]
set south_macros {}
foreach part $south_row {
  if {$part eq "gap"} {
    set south_gap_left $x
    set x [expr {$x + $south_gap}]
    set south_gap_right $x
    continue
  }
  if {![string is integer $part]} {
    set macro [find_macro $part]
    set x [place_at $macro $x $core_bottom MX]
    lappend south_macros $macro
    continue
  }
  set low [find_macro "u_engine\[$part\]" u_prob_lo]
  set high [find_macro "u_engine\[$part\]" u_prob_hi]
  set x [place_at $low $x $core_bottom MX]
  place_at $high [expr {$x - [width_of $low]}] [expr {$core_bottom + [height_of $low] + $channel_height}] MX
  lappend south_macros $low $high
  set x [expr {$x + $outlet_width}]
}
set south_row_east $x
puts [format "floorplan: south row ends at %.2f um, macros must end by %.2f um" $south_row_east $macro_east]
if {$south_row_east - $outlet_width > $macro_east} {
  error "floorplan: the south row does not fit west of the east strip"
}

# Give the lowest row from which a macro of this height still ends inside the core.
proc top_row {inst} {
  global margin_y row_height core_top
  expr {$margin_y + floor(($core_top - [height_of $inst] - $margin_y) / $row_height) * $row_height}
}

# North row, at the top of the core, pins facing south: from the west in order, with the north
# pin gap where the settings put it, then the last macro at the row's east end and the one before
# it midway between its neighbours, each moved by the free length that the settings give it.
set north_macros [lmap part $north_row {expr {$part eq "gap" ? [continue] : [find_macro $part]}}]
set x $core_left
foreach part [lrange $north_row 0 end-2] {
  if {$part eq "gap"} {
    set north_gap_left $x
    set x [expr {$x + $north_gap}]
    set north_gap_right $x
    continue
  }
  set macro [find_macro $part]
  set after_gap [expr {$part eq [lindex $north_row [lsearch $north_row gap]+1]}]
  if {[dict exists $north_spaces $part]} {
    set x [expr {$x + [dict get $north_spaces $part]}]
    set after_gap 0
  } elseif {$x > $core_left && !$after_gap} {
    set x [expr {$x + 2.0 * $macro_halo}]
  }
  set x [place_at $macro $x [top_row $macro] R0]
  if {$after_gap} {
    set north_gap_right [expr {$x - [width_of $macro]}]
  }
}
set west_right $x

# End the row at the east limit, or at the east edge of the named engine's pair.
set north_east $macro_east
if {$north_east_engine ne ""} {
  set pair_box [[find_macro "u_engine\[$north_east_engine\]" u_prob_lo] getBBox]
  set north_east [expr {[$pair_box xMax] / double([$block getDbUnitsPerMicron])}]
}
set last [find_macro [lindex $north_row end]]
set middle [find_macro [lindex $north_row end-1]]
set last_left [expr {$north_east - [width_of $last]}]
set last_left [expr {$margin_x + floor(($last_left - $margin_x) / $site_width) * $site_width}]
place_at $last $last_left [top_row $last] R0
set middle_left [expr {($west_right + $last_left - [width_of $middle]) / 2.0}]
if {[dict exists $north_spaces [lindex $north_row end-1]]} {
  set middle_left [expr {$west_right + [dict get $north_spaces [lindex $north_row end-1]]}]
}
set middle_right [place_at $middle $middle_left [top_row $middle] R0]
if {$middle_right + 2.0 * $macro_halo > $last_left + 1e-6} {
  error "floorplan: the north row does not fit west of [format %.2f $north_east] um"
}
puts [format "floorplan: north row ends at %.2f um, %.2f um free between its last two macros" \
  [expr {$last_left + [width_of $last]}] [expr {$last_left - $middle_right}]]

# Give the edge of a group of macros in microns: the lowest bottom or the highest top.
proc row_edge {insts edge} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set values [lmap inst $insts {expr {($edge eq "bottom" ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]) / double($dbu)}}]
  expr {$edge eq "bottom" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}
set north_row_bottom [row_edge $north_macros bottom]
set south_row_top [row_edge $south_macros top]
puts [format "floorplan: logic band from y %.2f to %.2f um" $south_row_top $north_row_bottom]

# keep rows off the macro edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Make a placement blockage over a box in microns, partial at the given density in percent, else hard.
proc blockage {x0 y0 x1 y1 density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$density > 0} {
    $box setMaxDensity $density
  }
  puts [format "floorplan: blockage at %d%% from (%.2f, %.2f) to (%.2f, %.2f)" $density $x0 $y0 $x1 $y1]
}

# Hold the outlets that open the probability channels to the band with partial blockages, so that
# the band's cells leave room there for the channel's wires. Global placement fences the channel's
# own cells into each channel.
set dbu [$block getDbUnitsPerMicron]
set first_low [find_macro "u_engine\[0\]" u_prob_lo]
blockage [expr {$core_left + $macro_halo}] $core_bottom [expr {[[$first_low getBBox] xMin] / double($dbu) - $macro_halo}] $south_row_top $outlet_density
foreach engine {0 1 2 3} {
  set low [find_macro "u_engine\[$engine\]" u_prob_lo]
  set x1 [expr {[[$low getBBox] xMax] / double($dbu)}]
  blockage [expr {$x1 + $macro_halo}] $core_bottom [expr {$x1 + $outlet_width - $macro_halo}] $south_row_top $outlet_density
}

# Place the ports of a group in order, from a centre along one edge at a pitch on the layer's tracks.
# Positions count from the west and south edges only, so that the second revision keeps them.
proc place_group {names edge layer centre pitch} {
  global die_width die_height
  set track [expr {$edge in {north south} ? 0.48 : 0.42}]
  set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set start [expr {round($start / $track) * $track}]
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      east { set location [list $die_width $position] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" [llength $names] $edge $start [expr {$position - $pitch}]]
}

# List the ports whose names start with any of the prefixes, buses in bit order.
proc ports_of {args} {
  set names {}
  foreach prefix $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match "$prefix*" $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# north: the stream DMA in the north pin gap
place_group [ports_of s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tdest s_axis_tready dma_req] north $pin_layer_ns \
  [expr {($north_gap_left + $north_gap_right) / 2.0}] $pin_pitch_ns

# south: the coefficient stream in the south pin gap
place_group [ports_of m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tready] south $pin_layer_ns \
  [expr {($south_gap_left + $south_gap_right) / 2.0}] $pin_pitch_ns

# east: the header records, centred on the band
set band_centre [expr {($south_row_top + $north_row_bottom) / 2.0}]
place_group [ports_of hdr_data hdr_valid hdr_last hdr_ready] east $pin_layer_ew $band_centre $pin_pitch_ew

# west: status and scan around the clocks and resets, with clk at the centre of the band
set west [ports_of status_frames status_busy status_error scan_out]
lappend west rst_n clk fab_clk fab_rst_n
lappend west {*}[ports_of test_mode scan_en scan_in]
set clock_index [lsearch $west clk]
set west_centre [expr {$band_centre + $pin_pitch_west * (([llength $west] - 1) / 2.0 - $clock_index)}]
place_group $west west $pin_layer_ew $west_centre $pin_pitch_west

# routing layers for signals and clocks
set_routing_layers -signal $signal_layers -clock $clock_layers

# save the stage
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
