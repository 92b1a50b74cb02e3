# CLK_CORE
# A speed grade sets core_period before it reads this file.
if {![info exists core_period]} {
  set core_period 7.5
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROL
# Scan enable and test mode are held low in functional mode. The shift mode
# times the scan enable tree.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
# The cycle keeps 2.0 ns for uncertainty, OCV and skew, and each side of the
# lane boundary gets half of the rest (2.75 ns at 7.5 ns), so every signal
# port sees the other half and the 2.0 ns outside the lane.
set boundary [expr {($core_period + 2.0) / 2}]
source constraints/sad_lane_boundary.sdc
