# SHIFT WITH MEMORY TEST
source constraints/sad_lane_shift.sdc
source constraints/sad_lane_mbist_ports.sdc
