# Wire parasitics at sign-off's RC corners

# Read each cut layer's resistance from the kit's technology LEF, which sign-off's extraction
# takes. The platform's RC file sets a tenth of it.
set cut_ohms [dict create]
set lef [open [kit_view lef sg13g2_tech.lef]]
set layer ""
set cut 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cut_ohms $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef

# Read the platform's layer and wire values.
set rc_source [open $platform/setRC.tcl]
set rc_lines [lmap line [split [read $rc_source] \n] {expr {[regexp {^set_(layer|wire)_rc } $line] ? $line : [continue]}}]
close $rc_source
if {![llength $rc_lines]} {
  error "rc_signoff: no layer values in $platform/setRC.tcl"
}

# Scale every capacitance by its corner's factor, max RC at the slow corner and min RC at the fast
# one, and give each via the LEF's resistance. The values without a corner are the slow corner's:
# a session with one corner, as in placement, times the slow one, and the global-route estimate
# of a session with both read a path in the band 0.24 ns faster with the slow corner's values set
# for that corner alone than with them set for every corner.
set scenes [list "" [dict get $rc_corner_scale slow]]
if {[sta::multi_scene]} {
  lappend scenes {*}$rc_corner_scale
}
foreach {corner scale} $scenes {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach line $rc_lines {
    set words [lrange $line 1 end]
    set at [lsearch -exact $words -via]
    if {$at >= 0} {
      set via [lindex $words $at+1]
      set_layer_rc {*}$where -via $via -resistance [expr {[dict get $cut_ohms $via] / 1000.0}]
      continue
    }
    set at [lsearch -exact $words -capacitance]
    lset words $at+1 [expr {[lindex $words $at+1] * $scale}]
    [lindex $line 0] {*}$where {*}$words
  }
  puts [format "rc_signoff: %s corner, capacitance x %.2f, vias %s" [expr {$corner eq "" ? "single" : $corner}] $scale \
    [join [lmap {name ohms} $cut_ohms {expr {[string match Via* $name] || [string match TopVia* $name] ? "$name $ohms ohm" : [continue]}}] ", "]]
}

# Set the LEF's cut resistances in the technology too, which extraction reads.
dict for {name ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
