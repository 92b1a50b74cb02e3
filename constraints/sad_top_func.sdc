# CLOCKS
# A speed grade sets core_period before it reads this file.
if {![info exists core_period]} {
  set core_period 7.5
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period 10.0 [get_ports clk_ahb]

# MODE
# Functional mode: scan shifting is off and the reset synchronizer is in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sad_top_common.sdc

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_ahb are asynchronous. Every path between them ends in a
# two-flop synchronizer or in a register that a synchronized handshake enables
# (configuration and status mirror), so each direction keeps a bound of one
# core period on its skew and drops the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival clk_ahb]

# RF STREAM
set rf_in [get_ports {rf_valid rf_data[*] rf_last}]
set_input_delay {*}$core -max 3.0 $rf_in
set_input_delay {*}$core -min 0.0 $rf_in
set_output_delay {*}$core -max 3.0 [get_ports rf_ready]
set_output_delay {*}$core -min 0.0 [get_ports rf_ready]

# IQ BUS
set_input_delay {*}$core -max 4.1 [get_ports {iq_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {iq_in[*]}]
set_output_delay {*}$core -max 3.75 [get_ports {iq_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {iq_out[*]}]

# DISPLACEMENT STREAM
set disp_out [get_ports {disp_valid disp_data[*] disp_last}]
set_input_delay {*}$core -max 3.4 [get_ports disp_ready]
set_input_delay {*}$core -min 0.0 [get_ports disp_ready]
set_output_delay {*}$core -max 3.4 $disp_out
set_output_delay {*}$core -min 0.0 $disp_out

# AHB-LITE SLAVE
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                       ahb_hprot[*] ahb_hwdata[*] ahb_hready rst_ahb_n}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb -max 4.5 $ahb_in
set_input_delay {*}$ahb -min 0.0 $ahb_in
set_output_delay {*}$ahb -max 4.5 $ahb_out
set_output_delay {*}$ahb -min 0.0 $ahb_out

# SCAN AND INTERRUPT
# These carry 40% of their clock's period: 3.0 ns on clk_core at 7.5 ns, 4.0 ns
# on clk_ahb.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                             scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                              scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$ahb -max 4.0 [get_ports {scan_in[19]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ahb -max 4.0 [get_ports {scan_out[19] irq}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[19] irq}]
