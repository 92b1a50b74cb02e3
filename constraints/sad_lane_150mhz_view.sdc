# 150 MHZ GRADE
set core_period 6.666
source constraints/sad_lane_view.sdc
