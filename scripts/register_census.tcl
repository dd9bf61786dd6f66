# Register census netlist

# arguments come from the environment: the RTL list, the kit's black boxes and the output folder
set rtl_files $::env(CENSUS_RTL)
set stubs $::env(CENSUS_STUBS)
set out_dir $::env(CENSUS_DIR)

# read the RTL with the SRAMs and the clock gate cell as black boxes
yosys read_verilog -lib $stubs
yosys read_slang --ignore-assertions --top edec {*}$rtl_files
yosys hierarchy -top edec
yosys proc
yosys memory
yosys flatten -scopename
yosys opt_clean
yosys tee -o $out_dir/elaborated_stat.txt stat
yosys write_json $out_dir/elaborated.json

# Fold every hold path into a register enable, and merge equal logic but no register. Synchronous
# resets stay in the data logic, so that each enable is the whole load condition of its register.
yosys opt_expr
yosys opt_dff -nosdff
yosys select -set registers t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe %u %u %u %u %u
yosys opt_merge @registers %n
yosys opt_dff -nosdff
yosys opt_clean
yosys tee -o $out_dir/census_stat.txt stat
yosys write_json $out_dir/census.json
