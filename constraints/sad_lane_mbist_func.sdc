# 150 MHZ GRADE WITH MEMORY TEST
set core_period 6.666
source constraints/sad_lane_func.sdc
source constraints/sad_lane_mbist_ports.sdc
