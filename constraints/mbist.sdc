# Snowbrush-PF memory BIST mode

set sdc_mode mbist
source constraints/common.sdc

# Memory collars
# Hold every collar's mode register in BIST, so that this mode times the march
# buses into the macros and not the functional inputs. Each register stores
# its value and drives it inverted on QN, so QN low means BIST.
set_case_analysis 0 [get_pins {u_*.u_collar.mode*/QN u_*.u_collar.write_mode*/QN u_*.u_collar.read_mode*/QN}]
