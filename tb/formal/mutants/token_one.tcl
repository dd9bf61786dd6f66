# Token one with the tree match stuck

source miter.tcl

read_set edec_engine_token {} {} {edec_tables_pkg.sv edec_engine_token.sv}

# seed 2 draw 100: the case match of MODE_TREE held at 1 in the logic of u_engine[0].u_core.u_token.token_one
mutate_bit edec_engine_token {w:token_one %ci5 w:mode %co3 %i t:$mux %i} S 0 const1 {w:mode %co1 t:$logic_not %i}

build_miter token_one.sv token_one
