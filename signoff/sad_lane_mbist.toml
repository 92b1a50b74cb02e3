include = "signoff/sad_lane_mbist.limits.toml"

# The lane of release 1.6, from the copy of the released sources with the
# three released patches and the memory test patch.
design = "build/mbist/designs/sad_lane.json"

# The layout to judge is the hand-off DEF after the ECO; -D layout=5_place
# runs the checks that need no routing on the placed lane.
[vars]
layout = "sad_lane"

[files]
synth = "build/mbist/sad_lane/synth.v"
def = "build/mbist/sad_lane/$layout.def"
gds = "build/mbist/sad_lane/sad_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/sad_lane_mbist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sad_lane_mbist_shift.sdc"]

# The lane's own port budget: the 6.666 ns cycle keeps 2.0 ns for
# uncertainty, OCV and skew, and each side of the lane boundary gets half of
# the rest, 2.333 ns, so the lane sees 4.333 ns outside. In shift every port
# gets 40% of the period, as at the top.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.333]
output_ns = [0.0, 4.333]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM's Liberty limits its data outputs to 6.4e-14 pF, its 64 fF load table written in farads; the SDC holds them to 64 fF"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The top's merger SRAM, for the top's bench that tests the lane in place.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties the scan outputs low"

# The lane alone, with lines back to back so that a beat waits while both
# load banks hold lines, which the top never does to a lane.
[[extra_bench]]
top = "lane_bank_tb"
files = ["build/mbist/src/tb/lane/lane_bank_tb.sv"]
plusargs = ["+test=back_to_back", "+test=mixed +seed=1", "+test=short", "+test=no_last", "+test=hold +seed=2", "+test=jitter +seed=3"]
