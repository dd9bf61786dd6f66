# Scan flops of edec

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the netlist has no scan_en net"
}

# Swap every flop for its scan twin. Until the chains are stitched each flop shifts its own output,
# so shift mode holds the state and no chain order is implied yet.
set flops [lmap inst [$block getInsts] {expr {[dict exists $scan_twin [[$inst getMaster] getName]] ? $inst : [continue]}}]
set swapped 0
set kept 0
foreach inst $flops {
  set name [[$inst getMaster] getName]
  set twin [$db findMaster [dict get $scan_twin $name]]

  # The database swaps masters only between equal pin lists, so rebuild the flop under its own name.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set flop_name [$inst getName]
  $inst setPlacementStatus NONE
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $flop_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
# Open every clock gate while scan_en is high, so that shift reaches the flops behind it.
# Synthesis ties the test enable of the gates that it infers low.
set opened 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {[$inst findITerm GCLK] eq "NULL" || $test_enable eq "NULL" || [$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "scan: $opened clock gates get their test enable from scan_en"

# every flop must now be a scan flop
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $name]} {
    incr kept
  }
}
puts "scan: $swapped flops swapped for scan flops, $kept flops without a twin"
if {$kept > 0} {
  error "scan: $kept flops have no scan twin"
}

# save the stage
write_db $flow_dir/2_scan.odb
write_def $flow_dir/2_scan.def
