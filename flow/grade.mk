# Snowbrush-PF 1.1 GHz grade ECO settings (release 1.2)

# Margins of the ECO, in ps
# The threshold swaps aim a little past zero, so that the routed repair
# after them has few ends left. Its hold margin is just under zero, so that
# only the hold misses that the ECO makes are mended, as in release 1.1.
GRADE_SWAP_MARGIN := 5
GRADE_SETUP_MARGIN := 0
GRADE_HOLD_MARGIN := -0.01
GRADE_FLOW_VARS = GRADE_SWAP_MARGIN=$(GRADE_SWAP_MARGIN) GRADE_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) GRADE_HOLD_MARGIN=$(GRADE_HOLD_MARGIN)
