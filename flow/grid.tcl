# Power grid of edec, for the flow and the second revision

# supply nets of the cells and the memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells: Metal1 rails under vertical TopMetal1 straps, which carry the block pins. Metal5 straps
# stay over the memories, because in the rows they would block the rails' vias to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories: their supply pins run north and south on Metal4, so east-west Metal5 straps cross them,
# and the TopMetal1 straps above join them to the core grid.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -halo $macro_halo
add_pdn_stripe -grid memories -layer Metal5 -width $strap_m5_width -pitch $strap_m5_macro_pitch -offset [expr {$strap_m5_macro_pitch / 2.0}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Check both nets, and stop on any supply pin of a cell or macro left off them.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
puts "pdn: $open_pins supply pins without a net"
if {$open_pins > 0} {
  error "pdn: $open_pins supply pins are not connected"
}
