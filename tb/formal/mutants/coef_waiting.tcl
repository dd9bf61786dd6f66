# Update pass waiting flag inverted

source miter.tcl

read_set edec_hdr_dec {} {
  edec_hdr_fetch edec_hdr_frame edec_hdr_tree edec_hdr_mb edec_sram_1p_256x64
} {
  edec_pkg.sv edec_tables_pkg.sv edec_hdr_fetch.sv edec_hdr_bool.sv edec_hdr_frame.sv edec_hdr_coef.sv
  edec_hdr_tree.sv edec_hdr_mb.sv edec_hdr_nearmv.sv edec_sram_1p_256x64.sv edec_hdr_dec.sv
}

# seed 2 draw 21: the value of the state case inverted before the abort branch, in the logic of
# u_hdr_dec.u_coef.waiting
mutate_bit edec_hdr_dec {w:u_coef.waiting %ci3 t:$mux %i} A 0 inv {w:u_coef.waiting %co1 t:$mux %i}

build_miter coef_waiting.sv coef_waiting
