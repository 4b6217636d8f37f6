# Snowbrush-PF finishing settings

# ECO
# The last timing and limit misses are repaired on extracted wires of the
# routed design, which is then filled again and becomes the final database.
# The ECO runs the router's own commands, so its hook is tools/eco.tcl. The
# stock flow clears the other stages' variables here, so the ECO has its own
# names for the margins and fill cells.
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_FILL_CELLS = $(FILL_CELLS)

# Final report
# Every mode is timed at both corners on the final parasitics. The stock
# drop analysis is left out: the project's own runs feed the grid from its
# bumps instead.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
