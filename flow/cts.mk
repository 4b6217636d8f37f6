# Snowbrush-PF clock tree settings

# Branch gates move to their registers, and the macros' clock pins come off
# the tree until it is built. The constraints of every mode are read again
# once the tree stands, so that port budgets follow the registers' mean clock
# arrival, and repair then runs on all four modes at both corners. The tree's
# skew bound is the tree builder's own option, in tools/tools.mk.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
