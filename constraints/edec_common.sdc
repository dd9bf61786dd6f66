# Clocks, ports and crossings of edec

# main clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]

# fabric clock, asynchronous to clk
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]

# hold margin on both clocks
set_clock_uncertainty -hold 0.05 [get_clocks {clk fab_clk}]

# Hold test_mode and scan_en to select the mode: 0 for functional operation, 1 for scan shift.
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_fab [at_mean_arrival fab_clk]

# north edge, stream DMA
set north_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*]}]
set north_out [get_ports {s_axis_tready dma_req[*]}]
set_input_delay {*}$on_fab -max $north_ns $north_in
set_input_delay {*}$on_fab -min 0 $north_in
set_output_delay {*}$on_fab -max $north_ns $north_out
set_output_delay {*}$on_fab -min 0 $north_out

# south edge, reconstruction
set south_in [get_ports m_axis_tready]
set south_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$on_clk -max $south_ns $south_in
set_input_delay {*}$on_clk -min 0 $south_in
set_output_delay {*}$on_clk -max $south_ns $south_out
set_output_delay {*}$on_clk -min 0 $south_out

# east edge, motion-compensation prefetch
set east_in [get_ports hdr_ready]
set east_out [get_ports {hdr_data[*] hdr_valid hdr_last}]
set_input_delay {*}$on_clk -max $east_ns $east_in
set_input_delay {*}$on_clk -min 0 $east_in
set_output_delay {*}$on_clk -max $east_ns $east_out
set_output_delay {*}$on_clk -min 0 $east_out

# west edge, status and scan; chain 0 holds the fab_clk flops
set west_clk_in [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_en}]
set west_clk_out [get_ports {status_* scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$on_clk -max [expr {$west_share * $clk_period}] $west_clk_in
set_input_delay {*}$on_clk -min 0 $west_clk_in
set_output_delay {*}$on_clk -max [expr {$west_share * $clk_period}] $west_clk_out
set_output_delay {*}$on_clk -min 0 $west_clk_out
set_input_delay {*}$on_fab -max [expr {$west_share * $fab_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$on_fab -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$on_fab -max [expr {$west_share * $fab_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$on_fab -min 0 [get_ports {scan_out[0]}]

# asynchronous resets
# rst_n is asserted at any time and released through the clk reset synchronizer, so only its wire delay is bounded.
# The bound names the synchronizer, because in scan shift the pin also reaches every clk flop's reset past it.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rst_sync_clk.stage*]
# A reset input has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rst_sync_clk.stage*]
# fab_rst_n is asserted at any time and released through the fab_clk reset synchronizer, so only its wire delay is bounded.
# The bound names the synchronizer, because in scan shift the pin also reaches every fab_clk flop's reset past it.
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_cells u_rst_sync_fab.stage*]
# A reset input has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports fab_rst_n] -to [get_cells u_rst_sync_fab.stage*]


# crossings from fab_clk to clk
# The Gray write pointer changes one bit per push, so its bits need only reach the first stage within one fab_clk period.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_cells u_stream_in.u_fifo.u_write_sync.stage*]
# The write pointer is resynchronized, so it has no hold relation to clk.
set_false_path -hold -from [get_clocks fab_clk] -to [get_cells u_stream_in.u_fifo.u_write_sync.stage*]
# A FIFO word is read only three clk edges after its pointer has crossed, so it is bounded like that pointer.
# The bound names the beat registers and the read pointer, whose pop decision reads the word's ring and config flag.
set fifo_readers [get_cells {u_stream_in.u_clk.ring_wr_* u_stream_in.u_clk.config_* u_stream_in.u_fifo.read_count* u_stream_in.u_fifo.read_gray*}]
set_max_delay $fab_period -ignore_clock_latency -from [get_cells u_stream_in.u_fifo.storage*] -to $fifo_readers
# A FIFO word stays unchanged while it is read, so it has no hold relation to clk.
set_false_path -hold -from [get_cells u_stream_in.u_fifo.storage*] -to $fifo_readers
# The error toggle is a level that the clk side compares with its last value, so one fab_clk period bounds it.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_cells u_stream_in.u_clk.u_error_sync.stage*]
# The error toggle is resynchronized, so it has no hold relation to clk.
set_false_path -hold -from [get_clocks fab_clk] -to [get_cells u_stream_in.u_clk.u_error_sync.stage*]
# The fabric reset level is resynchronized, so one fab_clk period bounds it.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_cells u_fab_rst_to_clk.stage*]
# The fabric reset level is resynchronized, so it has no hold relation to clk.
set_false_path -hold -from [get_clocks fab_clk] -to [get_cells u_fab_rst_to_clk.stage*]

# crossings from clk to fab_clk
# The Gray read pointer changes one bit per pop, so its bits need only reach the first stage within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_stream_in.u_fifo.u_read_sync.stage*]
# The read pointer is resynchronized, so it has no hold relation to fab_clk.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_stream_in.u_fifo.u_read_sync.stage*]
# The freed-beat counts are Gray coded per ring, so their bits need only reach the first stage within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_stream_in.u_fab.u_credit*.u_counter.u_freed_sync.stage*]
# The freed-beat counts are resynchronized, so they have no hold relation to fab_clk.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_stream_in.u_fab.u_credit*.u_counter.u_freed_sync.stage*]
# The clk side reset level is resynchronized, so one clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_clk_rst_to_fab.stage*]
# The clk side reset level is resynchronized, so it has no hold relation to fab_clk.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_clk_rst_to_fab.stage*]
