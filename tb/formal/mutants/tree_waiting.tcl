# Tree walker waiting set on abort

source miter.tcl

read_set edec_hdr_dec {} {
  edec_hdr_fetch edec_hdr_bool edec_hdr_frame edec_hdr_coef edec_hdr_nearmv edec_sram_1p_256x64
} {
  edec_pkg.sv edec_tables_pkg.sv edec_hdr_fetch.sv edec_hdr_bool.sv edec_hdr_frame.sv edec_hdr_coef.sv
  edec_hdr_tree.sv edec_hdr_mb.sv edec_hdr_nearmv.sv edec_sram_1p_256x64.sv edec_hdr_dec.sv
}

# seed 2 draw 29: the constant 0 of the abort branch inverted in the logic of u_hdr_dec.u_tree.waiting
mutate_bit edec_hdr_dec {w:u_tree.waiting %ci3 t:$mux %i} B 0 inv {}

# Compare every register but the walker's waiting flag, node, value and done as well. This
# strengthening keeps the proof within two minutes.
foreach module {original mutant} {
  yosys expose -dff $module/w:* $module/w:u_tree.waiting $module/w:u_tree.node %u $module/w:u_tree.value %u \
    $module/w:u_tree.done %u $module/w:walk_done %u $module/w:walk_value %u %d
}

build_miter tree_waiting.sv tree_waiting
