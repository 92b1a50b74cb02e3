# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT DELAYS
# The mode sets boundary, the delay outside the lane. It counts from the mean
# clock arrival at the lane's registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# RESET
# The top releases the reset through its synchronizer, so the lane times it as
# a clk_core input by recovery and removal.
set_input_delay {*}$outside -max $boundary [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# LOAD STREAM
set_input_delay {*}$outside -max $boundary [get_ports {ld_valid ld_data[*] ld_last}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_data[*] ld_last}]
set_output_delay {*}$outside -max $boundary [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# RESULT STREAM
set_input_delay {*}$outside -max $boundary [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max $boundary [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] res_last}]

# CONFIGURATION AND STATUS
set_input_delay {*}$outside -max $boundary [get_ports {cfg_center_limit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_center_limit[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {sts_busy sts_error}]
set_output_delay {*}$outside -min 0 [get_ports {sts_busy sts_error}]

# SCAN CHAINS
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# SRAM OUTPUTS
# The SRAM's Liberty gives its data outputs a limit of 6.4e-14 pF, the 64 fF
# of its own load table written in farads. The outputs are held to 64 fF here.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] \
  -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs
