# Engine starts of frame control

source miter.tcl

read_set edec_frame_ctrl {} {} {edec_pkg.sv edec_frame_ctrl.sv}
load_harness frame_start.sv frame_start
