# Snowbrush-PF at-speed capture mode

set sdc_mode capture
source constraints/common.sdc
