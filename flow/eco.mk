# Snowbrush-PF functional ECO settings (release 1.1)

# Hold margin of the repair after the ECO
# The repair mends only hold misses that the change makes. A margin just under
# zero leaves out the router's padding of endpoints that already meet hold
# with less than its own allowance for coupling and variation; with the 5 ps
# of the 1.0 ECO it padded about 400 endpoints away from the change with 313
# buffers, where the change made no hold miss at all.
PATCH_HOLD_MARGIN := -0.01
