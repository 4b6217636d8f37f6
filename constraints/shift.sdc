# Snowbrush-PF scan shift mode

set sdc_mode shift
source constraints/common.sdc
