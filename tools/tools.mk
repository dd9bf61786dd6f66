# Tool commands of the flow

# synthesis, and the count by unit
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_UNITS = gatesyn tools/synth_units.tcl
SYNTH_SCRIPTS = tools/synth.tcl tools/synth_units.tcl

# place and route: OpenROAD's commands and Tcl
PLACE_AND_ROUTE = laypnr -exit

# messages of the place-and-route tool for a constraint that names nothing
PNR_UNMATCHED = 'not found\.|does nothing'

# equivalence of a netlist with the RTL
EQUIVALENCE = tools/eqcheck.sh

# four-state simulation of the reset check
FOUR_STATE_SIM = poppy sim --threads 2 --build-threads 2 -nospecify --top four_state_tb -f

# four-state simulation of the sign-off bench
BENCH_FOUR_STATE_SIM = poppy sim --threads 2 --build-threads 2 -nospecify --top edec_tb -f

# port trace of the sign-off bench, two builds side by side
PORT_TRACE_SIM = poppy sim --threads 2 --build-threads 2 -nospecify --top edec_tb -f

# trial global route after detailed placement
export ROUTABILITY_HOOK = tools/routability.tcl
