# CLK_CORE
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROL
# Scan enable and test mode are held low in functional mode. The shift mode
# times the scan enable tree.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
# Each side of the lane boundary gets 2.75 ns of the cycle, so every signal
# port sees 4.75 ns outside the lane.
set boundary 4.75
source constraints/sad_lane_boundary.sdc
