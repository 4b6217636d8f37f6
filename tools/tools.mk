# Tool commands of the flow

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# The stock flow runs with laypnr in place of openroad
FLOW_EXE = /usr/local/bin/laypnr

# A session of the router on one of the project's scripts
ROUTER_RUN = laypnr -no_init -no_splash -exit

# Equivalence of a netlist with the RTL
EQUIVALENCE = bash tools/equivalence.sh

# The router's own options and hooks in the stock flow: its tree builder's
# skew bound, and the ECO, which repairs on extracted wires and reroutes in
# the router's own commands
FLOW_TOOL_VARS = CTS_ARGS='-max_skew 30' POST_DENSITY_FILL_TCL=$(CURDIR)/tools/eco.tcl

# The functional ECO of release 1.1 runs in a flow variant of its own, whose
# hook takes the routed layout of 1.0 to the target netlist with the router's
# own netlist update, then places, routes and repairs what changed
ECO_TOOL_VARS = POST_DENSITY_FILL_TCL=$(CURDIR)/tools/functional_eco.tcl

# The ECO of the 1.1 GHz grade (release 1.2) runs in a flow variant of its
# own, whose hook swaps thresholds on the late paths of the routed layout of
# release 1.1 and repairs what is left with the router's routed repair
GRADE_TOOL_VARS = POST_DENSITY_FILL_TCL=$(CURDIR)/tools/grade_eco.tcl

# A four-state bench run for the access and load counts of the power
# measurements: build folder, bench top, seed, file list, then plusargs
POWER_SIM = bash tools/power_sim.sh
