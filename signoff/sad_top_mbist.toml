# The power grid stage writes the supply sources, at both ends of every
# TopMetal2 strap, for the IR-drop check.
include = ["signoff/sad_top_mbist.limits.toml", "build/mbist/sad_top/power_sources.toml"]

# The top of release 1.6, from the copy of the released sources with the
# three released patches and the memory test patch, at the grade's core
# period.
design = "build/mbist/designs/sad_top.json"

# The lane is release 1.6's, with its views and its own full run, whose
# power the block's figure takes. The layout is the top's last ECO stage.
[vars]
lane_views = "build/mbist/sad_lane"
lane_run = "build/mbist/signoff_lane_full"
layout = "build/mbist/sad_top/10_clock"

[files]
synth = "build/mbist/sad_top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN
# Release 1.6 is a drop-in for release 1.5: the SoC keeps its floorplan, so
# the die, the core, the ports and their pin shapes and order stay as
# release 1.3's routed top, which make builds in the same run and which
# releases 1.4 and 1.5 share. Placement and cells are new.
[frozen]
start = "build/150mhz/sad_top/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 with a memory test, on new base layers, placed by the SoC where release 1.5 stood, whose ports, pins and outline are release 1.3's"

# The kit's extra rules take over an hour on a die of 6.5 mm2, so the decks
# run as at a release, without them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/sad_top_mbist_func.sdc"]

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
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the register map uses only word addresses, and the slave needs neither the burst type, the protection bits nor the sequential transfer type; every write data bit is read, since the memory test's start key takes bits 31 to 16"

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
from = ["u_config.request*", "u_status_mirror.u_handshake.request*", "u_mbist_start.request*"]
reason = "request of a four-phase handshake, a level held until it is acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge*", "u_status_mirror.u_handshake.acknowledge*", "u_mbist_start.acknowledge*", "u_config.dst_valid*"]
reason = "acknowledge of a handshake, and the flag that the core holds a valid configuration, both levels"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_data*", "u_status_mirror.u_handshake.held_data*"]
reason = "held stable from the request until the acknowledge, and captured only once the synchronized request has arrived"
