# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CORE RESET
# rst_core_n is asynchronous and enters the core reset synchronizer (bypassed
# when test_mode is 1). Its release is bounded to one core period and has no
# hold check, because the synchronizer takes up the metastability.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
