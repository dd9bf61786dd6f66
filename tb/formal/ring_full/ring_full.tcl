# Ring proof model

# arguments: file of the credit counter, check (prove, cover or broken); the ring comes from RING
set credit_file [lindex $argv 0]
set check [lindex $argv 1]
set ring [expr {[info exists ::env(RING)] ? $::env(RING) : 2}]
yosys log "ring proof: ring $ring, $check"
set invariant [expr {$check eq "broken" ? 0 : 1}]

# read the stream input, the ring controller and the top with the other units as black boxes
yosys read_verilog -sv -formal ring_full_env.sv ring_full_counts.v
yosys read_slang -G RING=$ring -G INVARIANT=$invariant --top ring_full_check edec_pkg.sv ring_full_units.sv \
  edec_reset_sync.sv edec_sync.sv edec_stage_arbiter.sv edec_stage_ring.sv edec_stage_ctrl.sv $credit_file \
  edec_stream_fab.sv edec_stream_fifo.sv edec_stream_clk.sv edec_stream_in.sv edec.sv ring_full_check.sv
yosys hierarchy -top ring_full_check
yosys proc

# keep only the checks of the harness, and only the covers in a cover run
yosys chformal -remove t:\$check a:src=edec* %i
if {$check eq "cover"} {
  yosys chformal -remove -assert
} else {
  yosys chformal -remove -cover
}
yosys flatten
yosys cutpoint -blackbox

# leave the credit counters and pointers of the other rings free
for {set other 0} {$other < 9} {incr other} {
  if {$other != $ring} {
    yosys cutpoint c:*u_credit?${other}?.u_counter.*
    yosys cutpoint c:*u_ring?${other}?.u_pointers.*
  }
}

# step both clocks as enables of one global clock
yosys techmap -map ring_full_ticks.v t:\$dff t:\$aldff
yosys select -assert-none t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$sdff t:\$sdffe t:\$dffsr t:\$dlatch

yosys opt_clean

# The cover runs on a solver that is not trusted with wide sums, so stop if the model has any.
yosys select -assert-none t:\$add t:\$sub t:\$alu t:\$macc t:\$mul %u %u %u %u r:Y_WIDTH>16 %i
yosys stat
