# Functional mode of edec_sp

set clk_period 8.169
set fab_period 10.0
set test_value 0
set west_share 0.50
set north_ns 4.5
set south_ns 3.3
set east_ns 4.1

source [file join [file dirname [info script]] edec_common.sdc]
