# Spare cell report

# Count the spare cells by type and by the region of their cluster, and give the distance from
# every register to the nearest cluster's centre. Fails where a register lies beyond spare_reach.
proc report_spares {report_file} {
  global spare_prefix spare_reach
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # band between the rows of macros, and the channels' fences
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set band_bottom [expr {[$core yMin] / $dbu}]
  set band_top [expr {[$core yMax] / $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $middle} {
      set band_bottom [expr {max($band_bottom, [$box yMax] / $dbu)}]
    } else {
      set band_top [expr {min($band_top, [$box yMin] / $dbu)}]
    }
  }
  set channels {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend channels [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
    }
  }

  # clusters by name, their centres and regions
  set members {}
  set registers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[regexp "^(${spare_prefix}_c\\d+)_" [$inst getName] -> cluster]} {
      dict lappend members $cluster [list $inst {*}$centre]
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend registers [list [$inst getName] {*}$centre]
    }
  }
  if {![dict size $members]} {
    error "spares: the layout holds no spare cluster"
  }
  set centres {}
  set centre_file [open [file rootname $report_file].tsv w]
  puts $centre_file "cluster\tx_um\ty_um\tcells"
  set by_type {}
  set masters {}
  set area 0.0
  dict for {cluster cells} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]] / [llength $cells]}]
    lappend centres [list $x $y]
    puts $centre_file [format "%s\t%.2f\t%.2f\t%d" $cluster $x $y [llength $cells]]
    set region [expr {$y > $band_top ? "north row" : ($y >= $band_bottom ? "band" : "south row")}]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set region channel
      }
    }
    foreach cell $cells {
      set master [[lindex $cell 0] getMaster]
      dict incr by_type "[$master getName]|$region"
      dict set masters [$master getName] 1
      set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
  }

  close $centre_file
  set report [open $report_file w]
  set regions {band channel "north row" "south row"}
  puts $report [format "%-22s %8s %8s %10s %10s %8s" cell {*}$regions all]
  set cells 0
  foreach name [dict keys $masters] {
    set counts [lmap region $regions {expr {[dict exists $by_type "$name|$region"] ? [dict get $by_type "$name|$region"] : 0}}]
    set total [tcl::mathop::+ {*}$counts]
    incr cells $total
    puts $report [format "%-22s %8d %8d %10d %10d %8d" $name {*}$counts $total]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_fill} [$master getName]] && ![string match ${spare_prefix}_* [$inst getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  puts $report [format "spares: %d clusters, %d cells, %.0f um2, %.2f%% of the other standard cells' %.0f um2" \
    [dict size $members] $cells $area [expr {100.0 * $area / $cell_area}] $cell_area]

  # distance from each register to the nearest cluster
  set distances {}
  foreach register $registers {
    lassign $register name x y
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    lappend distances [list $nearest $name $x $y]
  }
  set distances [lsort -real -index 0 $distances]
  set count [llength $distances]
  set beyond [expr {$count - [lsearch -real -index 0 -bisect $distances $spare_reach] - 1}]
  foreach far [lrange [lreverse $distances] 0 2] {
    puts $report [format "spares: far register %s at (%.1f, %.1f), %.1f um from a cluster" [lindex $far 1] {*}[lrange $far 2 3] [lindex $far 0]]
  }
  puts $report [format "spares: %d registers, nearest cluster at most %.1f um (median %.1f, 90%% within %.1f), %d beyond %.0f um" \
    $count [lindex $distances end 0] [lindex $distances [expr {$count / 2}] 0] \
    [lindex $distances [expr {int(0.9 * $count)}] 0] $beyond $spare_reach]
  close $report
  puts [exec cat $report_file]
  if {$beyond > 0} {
    error "spares: $beyond registers lie farther than $spare_reach um from a cluster"
  }
}
