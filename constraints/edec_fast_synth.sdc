# Synthesis constraints of edec_fast

source [file join [file dirname [info script]] edec_fast_func.sdc]
# Time the reset and test pins as static inputs of their own clocks. Synthesis turns no enable into a
# clock gate behind an asynchronous reset that it cannot time, and the functional mode leaves these
# pins untimed: it holds test_mode by case analysis and bounds the resets with maximum delays. The
# layout and sign-off read the functional and shift modes unchanged.
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -from [get_ports rst_n]
unset_path_exceptions -from [get_ports fab_rst_n]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# test_mode changes only between tests, long before any edge. A delay timed to clk alone would make
# its reset paths into the fab_clk registers cross-clock paths of about 1 ns.
set_input_delay [expr {-0.5 * $clk_period}] -clock clk [get_ports test_mode]
