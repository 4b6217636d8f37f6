# Snowbrush-PF 1.1 GHz grade, functional mode

# The core clock runs at 909 ps in the functional, capture and BIST modes;
# every other constraint is that of the 1.0 GHz grade, read from its file.
set core_period 909
source constraints/func.sdc
