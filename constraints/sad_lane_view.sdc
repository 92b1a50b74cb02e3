# CLK_CORE
if {![info exists core_period]} {
  set core_period 7.5
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# LOADS
# The timing views of the lane take no driving cell and no derate. The top
# adds its own to every arc of the lane, and a driving cell on the clock port
# would count into every arc of the view.
set_load 0.020 [all_outputs]
