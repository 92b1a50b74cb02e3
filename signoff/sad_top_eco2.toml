# The power grid stage writes the supply sources, at both ends of every
# TopMetal2 strap, for the IR-drop check.
include = ["signoff/sad_top_eco2.limits.toml", "build/150mhz/sad_top/power_sources.toml"]

# The RTL and testbench of release 1.4 are the copy that make builds from the
# released sources and both patches, with the grade's core period.
design = "build/150mhz/eco2/designs/sad_top.json"

# The lane is release 1.3's, with its views and its own full run. The layout
# is the change's last stage, and the synthesis that equivalence takes is
# that of the twice-patched RTL.
[vars]
lane_views = "build/150mhz/sad_lane"
lane_run = "build/150mhz/signoff_lane_full"
layout = "build/150mhz/sad_top/eco2/3_final"

[files]
synth = "build/150mhz/sad_top/eco2/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN
# The change is made in metal on release 1.3's routed top, which make builds
# in the same run. Every cell of that release stays as it is, spare cells
# included, so the base layers and thus every mask below Metal1 are
# reused. The clock tree keeps its cells, places and sinks, and the SoC sees
# the same ports, pins, pin order and outline.
[frozen]
start = "build/150mhz/sad_top/9_eco.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a late functional change made in metal alone on release 1.3's spare cells, so that only metal masks are remade"

# ECO GOALS
# No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The kit's extra rules take over an hour on a die of 6.5 mm2, so the decks
# run as at a release, without them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/sad_top_150mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sad_top_150mhz_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The lane's own full run, for the check of both levels and the lanes' power.
[[macro]]
name = "sad_lane"
report = "$lane_run/report.json"
lef = "$lane_views/sad_lane.lef"
gds = "$lane_views/sad_lane.gds"
lib = { slow = "$lane_views/sad_lane_slow.lib", typical = "$lane_views/sad_lane_typ.lib", fast = "$lane_views/sad_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the top's own chains (scan_in[19:16] to scan_out[19:16]) are stitched after placement; the RTL ties those scan outputs low"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and always answers OKAY, as the AHB-Lite interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "the register map uses only word addresses and the written bits of CTRL, SAD_LIMIT, INT_STATUS and INT_ENABLE, and the slave needs neither the burst type, the protection bits nor the sequential transfer type"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so that the tester controls every core reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request*", "u_status_mirror.u_handshake.request*"]
reason = "request of a four-phase handshake, a level held until it is acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge*", "u_status_mirror.u_handshake.acknowledge*", "u_config.dst_valid*"]
reason = "acknowledge of a handshake, and the flag that the core holds a valid configuration, both levels"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_data*", "u_status_mirror.u_handshake.held_data*"]
reason = "held stable from the request until the acknowledge, and captured only once the synchronized request has arrived"
