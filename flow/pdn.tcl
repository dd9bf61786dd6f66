# Power grid of edec

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/2_scan.odb
source flow/grid.tcl

# save the stage
write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
