# CLOCKS
# The gated clocks come from the released top's clock gates, so each is a
# clock of its own here, with its domain's period.
create_clock -name clk_ahb -period 10.0 [get_ports {ahb_clk config_held_clk mirror_capture_clk}]
create_clock -name clk_core -period 7.5 [get_ports {core_clk copy_capture_clk mirror_held_clk}]
set_clock_groups -asynchronous -group clk_ahb -group clk_core

# INPUTS AND OUTPUTS
# Most inputs are register outputs of the top, and the outputs feed its
# registers' data pins.
set_input_delay 1.0 -clock clk_ahb [get_ports {write_* read_* mirror_arrive pending_before irq_before scan_en}]
set_input_delay 1.0 -clock clk_core [get_ports {snapshot_taken disp_valid disp_sad*}]
set_input_delay 3.4 -clock clk_core [get_ports disp_ready]
set_output_delay 1.0 -clock clk_ahb [all_outputs]
