# CLOCKS
if {![info exists core_period]} {
  set core_period 7.5
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period 10.0 [get_ports clk_ahb]

# No driving cell, load or case analysis. The timing model would count a
# driving cell on the clock ports into every arc, and the SoC adds its own
# environment. The derates come from the hand-off constraints (model.tcl).
# Without case analysis every arc is the worse of the functional and the
# scan modes.
