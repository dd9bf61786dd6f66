# Merge take with the abort term stuck

source miter.tcl

read_set edec_coef_merge {} {} {edec_pkg.sv edec_coef_merge.sv}

# default draw 2: '!abort' held at 1 in 'found && !skid_valid && !abort', in the logic of u_coef_merge.take
mutate_bit edec_coef_merge {w:take %ci1 t:$logic_and %i} B 0 const1 {w:abort %co1 t:$logic_not %i}

build_miter merge_take.sv merge_take
