# Engine record buffer on abort

source miter.tcl

read_set edec_engine_fifo {} {} {edec_engine_fifo.sv}
load_harness fifo_clear.sv fifo_clear
