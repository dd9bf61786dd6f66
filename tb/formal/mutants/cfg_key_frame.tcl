# Key-frame bit of the frame configuration inverted at its register

source miter.tcl

read_set edec {} {
  edec_reset_sync edec_sync edec_stream_in edec_stage_ctrl edec_flag_queue edec_handoff edec_row_engine
  edec_coef_merge edec_hdr_fetch edec_hdr_bool edec_hdr_coef edec_hdr_tree edec_hdr_mb edec_sram_1p_256x64
} {
  edec_pkg.sv edec_tables_pkg.sv edec_clock_gate.sv edec_reset_sync.sv edec_sync.sv edec_stream_in.sv
  edec_stream_clk.sv edec_stream_fab.sv edec_stream_fifo.sv edec_stream_credit.sv edec_stage_ctrl.sv
  edec_stage_ring.sv edec_stage_arbiter.sv edec_sram_2p_512x32.sv edec_sram_2p_512x16.sv edec_flag_queue.sv
  edec_handoff.sv edec_engine_bool.sv edec_engine_fifo.sv edec_engine_slots.sv edec_engine_token.sv
  edec_engine_window.sv edec_sram_1p_256x48.sv edec_row_engine.sv edec_coef_merge.sv edec_hdr_fetch.sv
  edec_hdr_bool.sv edec_hdr_coef.sv edec_hdr_tree.sv edec_hdr_nearmv.sv edec_hdr_mb.sv edec_sram_1p_256x64.sv
  edec_hdr_frame.sv edec_hdr_dec.sv edec_frame_ctrl.sv edec.sv
}

# Compare every register of the frame header as well, whose fields hold the key-frame bit that it
# reads. This strengthening keeps the proof within minutes.
yosys expose -dff edec/w:u_hdr_dec.u_frame.* edec/w:u_hdr_dec.u_frame.cfg_key_frame %d

set register {t:$aldff c:*frame_cfg.key_frame %i}

# Speed grade, control draw 107: the key-frame bit of u_frame_ctrl.frame_cfg inverted at its register's
# output, which both the register's hold path and u_hdr_dec.u_frame.cfg_key_frame read. The demo
# inverts the hold path alone, so the frame header reads the bit after one inversion, not two.
if {"hold" in $argv} {
  set hold [concat $register {%ci1:+[D] %ci1 t:$mux %i}]
  yosys cd edec
  yosys splitnets {*}$register {%ci1:+[D]}
  yosys splitcells {*}$hold
  yosys cd
  mutate_bit edec $hold A 0 inv $register
} else {
  mutate_bit edec $register Q 0 inv $register
}

build_miter cfg_key_frame.sv cfg_key_frame
