# Scan shift mode of edec

set clk_period 40.0
set fab_period 40.0
set test_value 1
set west_share 0.25
set north_ns [expr {0.25 * $fab_period}]
set south_ns [expr {0.25 * $clk_period}]
set east_ns [expr {0.25 * $clk_period}]

source [file join [file dirname [info script]] edec_common.sdc]

# resets in scan shift
# test_mode hands each reset pin past its synchronizer to every flop of its domain, so in shift both are timed as west inputs.
set_input_delay {*}$on_clk -max [expr {$west_share * $clk_period}] [get_ports rst_n]
set_input_delay {*}$on_clk -min 0 [get_ports rst_n]
set_input_delay {*}$on_fab -max [expr {$west_share * $fab_period}] [get_ports fab_rst_n]
set_input_delay {*}$on_fab -min 0 [get_ports fab_rst_n]
