kind = "block"
kit = "ihp-sg13g2"
cells = 18000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.666

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "iq_in*"
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "iq_out*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_result"
max = 32

# The top with memory test keeps the outline of releases 1.3 to 1.5.
[[goal]]
figure = "die_area_um2"
max = 5750000

# Power of the whole block, lanes included, on the sustained workload at
# 6.666 ns, with the memory test idle, within the low-power block's goal.
[[goal]]
figure = "power_mw"
max = 151.0

# Core cycles from the start of the memory test to its completion, all 18
# SRAMs, as the testbench prints it (FIGURE mbist_cycles).
[[goal]]
figure = "bench_mbist_cycles"
max = 8192
