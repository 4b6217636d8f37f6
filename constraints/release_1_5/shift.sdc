# Snowbrush-PF release 1.5, scan shift mode

# Release 1.5 times scan_en in shift and capture and the stream inputs in
# shift; every other constraint is that of releases 1.1 to 1.4.
set timed_test_inputs 1
source constraints/shift.sdc
