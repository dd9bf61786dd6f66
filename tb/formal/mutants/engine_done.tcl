# Engine done with the idle match stuck

source miter.tcl

# The speed grade clocks the engine's configuration copy from a gate on its load, which the proof
# takes in as the kit's latch and AND, with every clock edge free.
set fast [expr {"fast" in $argv}]
set models [expr {$fast ? {clock_gate.v} : {}}]

read_set edec_row_engine {ID=2} {
  edec_engine_window edec_engine_bool edec_engine_token edec_engine_fifo edec_engine_slots edec_sram_1p_256x48
} {
  edec_pkg.sv edec_tables_pkg.sv edec_clock_gate.sv edec_engine_bool.sv edec_engine_fifo.sv edec_engine_slots.sv
  edec_engine_token.sv edec_engine_window.sv edec_sram_1p_256x48.sv edec_row_engine.sv
} $models

if {$fast} {
  yosys select -assert-count 1 edec_row_engine/t:\$dlatch
}

# default draw 100: the case match of ENGINE_IDLE held at 1 in the logic of u_engine[2].u_core.done
mutate_bit edec_row_engine {w:done %ci5 t:$pmux %i} S 1 const1 {w:state %co1 t:$logic_not %i}

# drop the start assumption to show the proof failing without it
set defines [expr {"unguarded" in $argv ? {UNGUARDED} : {}}]

build_miter engine_done.sv engine_done $defines
