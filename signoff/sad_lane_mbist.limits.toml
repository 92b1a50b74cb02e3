kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# The lane with memory test keeps the area of the 150 MHz grade's lane.
[[goal]]
figure = "die_area_um2"
min = 1073400
max = 1084200

# Power on the sustained workload at 6.666 ns, with the memory test idle,
# within the low-power lane's goal.
[[goal]]
figure = "power_mw"
max = 33.0
