# CLOCKS
# The tester drives both clock pins at 25 MHz from one source and in step, so
# paths between the two domains are timed as single-cycle paths here. No chain
# mixes the domains.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]

# MODE
# Scan shift: test_mode bypasses the core reset synchronizer. scan_en, which
# also holds the clock gates open, stays a timed input so that its tree is
# built.
set_case_analysis 1 [get_ports test_mode]

# The core reset keeps the functional core period as its bound, so a speed
# grade sets core_period before it reads this file.
if {![info exists core_period]} {
  set core_period 7.5
}
source constraints/sad_top_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival clk_ahb]

# Every port carries 40% of the shift period (16 ns) on the clock of its domain.

# CORE DOMAIN PORTS
set core_in [get_ports {rf_valid rf_data[*] rf_last iq_in[*] disp_ready
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                        scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                        scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_out [get_ports {rf_ready iq_out[*] disp_valid disp_data[*] disp_last
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                         scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                         scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# AHB DOMAIN PORTS
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                       ahb_hprot[*] ahb_hwdata[*] ahb_hready rst_ahb_n scan_in[19]}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[19]}]
set_input_delay {*}$ahb -max 16.0 $ahb_in
set_input_delay {*}$ahb -min 0.0 $ahb_in
set_output_delay {*}$ahb -max 16.0 $ahb_out
set_output_delay {*}$ahb -min 0.0 $ahb_out

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of both domains, so it is
# timed against both clocks.
set_input_delay {*}$core -max 16.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$ahb -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb -min 0.0 -add_delay [get_ports scan_en]

# FUNCTIONAL CROSSINGS
# No chain crosses between the domains, and while shifting no flop takes its
# functional input, so the crossing paths keep their setup check and drop the
# hold check, which the two trees' unequal latency would otherwise fill with
# delay cells.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]

