# CLK_CORE
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROL
# Test mode is held high for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
# In shift every port gets 40% of the period outside the lane, as at the top.
set boundary 16.0
source constraints/sad_lane_boundary.sdc

# SCAN ENABLE
# The scan enable is a timed input here, so that its buffer tree to every scan
# flop and clock gate is built and checked.
set_input_delay {*}$outside -max $boundary [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
