# Freed count synchronizer without its reset

source miter.tcl

read_set edec_stream_credit {} {} {edec_pkg.sv edec_sync.sv edec_stream_credit.sv}

# default draw 24: the output stage of u_stream_in.u_fab.u_credit[8].u_counter.u_freed_sync never reset,
# its asynchronous load held inactive
mutate_bit edec_stream_credit {t:$reduce_xor %ci2 t:$aldff %i w:freed_gray %co1 %d} ALOAD 0 const1 {w:fab_rst_n}

# drop the clock assumption to show the proof failing without it
set defines [expr {"unclocked" in $argv ? {UNCLOCKED} : {}}]

build_miter freed_sync_reset.sv freed_sync_reset $defines

# Leave the mutant's synchronizer without an initial value, because a flop that is never reset
# powers up with any value. The reset at power-up sets every other flop of both copies.
yosys select -assert-count 1 w:u_miter.gate.u_freed_sync.stage
yosys setattr -unset init w:u_miter.gate.u_freed_sync.stage
