# Snowbrush-PF 1.1 GHz grade ECO settings (release 1.2)

# Margins of the ECO, in ps
# The threshold swaps and the first repair aim past zero: the cells that the
# repair moves go back to their places afterwards, which costs some of it,
# and the last repair holds every cell of release 1.1 in place. Its hold
# margin is just under zero, so that only the hold misses that the ECO makes
# are mended, as in release 1.1.
GRADE_SWAP_MARGIN := 15
GRADE_REPAIR_MARGIN := 15
GRADE_SETUP_MARGIN := 0
GRADE_HOLD_MARGIN := -0.01
GRADE_FLOW_VARS = GRADE_SWAP_MARGIN=$(GRADE_SWAP_MARGIN) GRADE_REPAIR_MARGIN=$(GRADE_REPAIR_MARGIN) \
	GRADE_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) GRADE_HOLD_MARGIN=$(GRADE_HOLD_MARGIN)
