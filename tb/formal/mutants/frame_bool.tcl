# Macroblock start of the frame header sequencer

source miter.tcl

read_set edec_hdr_frame {} {} {edec_tables_pkg.sv edec_hdr_frame.sv}
load_harness frame_bool.sv frame_bool
