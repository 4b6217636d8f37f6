# Cells that repair may not pick
#
# The list is the one the Makefile gives the stock flow (DONT_USE_CELLS): the
# platform's own, the flops without a scan twin and the cells placed only by
# hand. The stock flow sets it in placement, the tree and global routing, but
# not ahead of the floorplan's repair or in the ECO, which then picked the
# barred fractional-drive cells; every stage that repairs sources this file.
#
# The hold delay cells stay on the list too. Freed, they were also taken by
# setup repair as weak buffers with a fanout of ten, whose loads then broke
# the slew limit.

set_dont_use $::env(DONT_USE_CELLS)
