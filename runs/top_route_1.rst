Top route 1
===========

The first runs of ``sad_top`` from the placed design through the clock
tree, routing, fill, the ECO and the GDS, with the four lanes as blocks.
Runs A and B read the views of the placed lane (1542.72 x 684.18 um, the
lane latency set as an ideal 1.6 ns), later runs the routed lane's own views
at 17 lags (1542.72 x 699.30 um). Timing in the figures is the flow's own
reading on extracted wires (slow 1.08 V, 125 C for setup, fast 1.32 V,
-40 C for hold), and the clock figures come from the flow's clock report
(``reports/eco_clock.rpt``) with the lane latency taken as its budget of
1.6 ns. The final run (J) is the flow at the commit of this record, on the
lane routed at 16:10.

Clock structure
---------------

The core clock enters at the south pin and runs up the south channel in
five ``sg13g2_buf_16`` to a hub at the spine's center. From the hub a row
of four buffers runs west and another east along the spine's middle, each
to a tap between the clock pins of a north and a south lane. The top's own sinks hang
from a third tap at the hub, behind a line of delay cells that holds them
back by the lane latency less the time to the lane pins. The tree builder
works only below that tap. The trunk, the lane branches and the delay line
are drawn by the script and kept dont_touch.

Findings
--------

**Placed lane's clock pin.** In run A the lane pins arrived 4.6 ns after
the clock pin, against 1.3 ns at the lane taps. The placed lane has no tree,
so its view gave the clock pin the whole clock net's load (4.8 pF). The
views of the placed lane now put a buffer at the pin, which brings the pin
to 0.016 pF.

**Gated branches with their own trees.** Run A built the trees on the top's
tap and on every clock gate's output as separate nets. Each gated tree then
came after the gate's own latency, so the registers at the lane ports lay
0.8 ns later than the IQ stages, and hold repair stopped at its buffer limit
(RSZ-0060). The tree is now built from the clock sources with the trunk
dont_touch, which balances the gated branches against the rest.

**Overflow.** Run B routed with the layer adjustments that suit a lane
(Metal2 0.65, Metal3 0.5)::

   [INFO GRT-9010] 311 gcell edges exceed the adjusted capacity by 432 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1598.4, 1252.8) (1627.2, 1281.6) um: 101% of what detailed routing can fill

The overflow lay at the north channel's mouth, where the AHB nets meet the
AHB logic, at the spine's center and at the IQ stages. Metal2 and Metal3
now keep 70% of their tracks, and the spine takes only repeaters for 25 um
at each channel's mouth. In run E the second global route still ended 1 track over on the spine,
where the router stopped its rounds early with the physical tracks free;
with Metal4 and Metal5 at 0.1 both global routes end without overflow.
The detailed router left no markers in any run.

**SRAM read loads.** The first sign-off of run C failed ``electrical`` on
the merger SRAMs' data outputs::

   fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_merger.gen_buffer[0].u_sram.u_macro/A_DOUT[4] 92.77 fF (at most 64)

The timing-driven placer had pulled the read registers of the west SRAM
450 um east towards the drain logic. Each read register is now placed under
its SRAM pin after global placement, and ``electrical`` passed.

**Lane pins and the tree builder.** In run D the registers behind one
merger clock gate (``u_merger.slot_count``) came 0.27 ns after the top's
mean. The tree builder counted the lane clock pins, which the trunk holds
0.9 ns ahead by design, as sinks of ``clk_core`` and judged its skew
(898 ps) by them, so it never evened out that branch. The lane pins now
leave their taps while the trees are built and evened out, which brought the
top's sinks within 0.122 ns of their mean at the clock tree stage.

**Level offset on routed wires.** The delay line is sized on placement
estimates, and after extraction the lanes' mean came 0.113 ns ahead of the
top's. The ECO resizes the delay cells and then the lane branch buffers, one
side at a time, on extracted wires::

   clock_delay_top7065: sg13g2_dlygate4sd3_1, -0.112 ns left
   clock_lane_west7056: sg13g2_buf_4, +0.010 ns left
   clock_lane_east7060: sg13g2_buf_4, +0.011 ns left

**A new lane, a track over again.** The lane was routed anew at 15:39 and
its abstract changed. On it both global routes of run E ended 1 track over,
at the spine's center east of the clock hub, where the hub, its three
branches and the fit and merger logic meet. Metal3 at 0.2 and Metal5 at
0.05 (run F) left no overflow ahead of detailed routing.

**Clock gates far from their registers.** In run F the registers behind
the merger's slot counter gates came 0.167 ns after the top's mean, 8 ps
inside the limit::

   u_merger.gen_slot_buffer\[1\].gen_slot_lane\[0\].u_cg_count.u_cell  (1334, 1100)  out 2.610
   clkbuf_0__00403_  sg13g2_buf_8  (1224, 1002)  out 2.841

The placer had left each gate beside the logic of its enable, 150 um from
its registers, and the gate's weak output drove that wire. Every clock gate
now moves to the middle of its registers before the tree is built, and the
worst top sink came to 0.150 ns (run G).

**Delay cell steps.** In run G the lanes came 0.153 ns early on extracted
wires, and the ECO's delay cells could only choose between -0.154 and
+0.141 ns, since their sizes step by up to 0.3 ns; the lane branch buffers
can only delay the lanes further. The ECO now takes the delay cell sizes
that leave the lanes early by the least, and the lane branch buffers close
the rest (+0.035 and +0.025 ns left, west and east).

**ECO margins.** With a hold margin of 0.03 ns the ECO padded ends that met
hold narrowly (239 of them in run E's first try) and sized repeaters down
on the long lane scan runs to the ports. Once those nets were routed again,
setup failed at the ports, by up to 0.499 ns at ``scan_out[3]``, where one
repeater went from ``sg13g2_buf_8`` to ``sg13g2_buf_1``. The ECO now
repairs only what fails (setup margin 0, hold margin -0.001 ns).

**GDS merge.** The first merge emptied every kit cell that the lane's GDS
holds too, because a repeated cell is read as an empty ghost and filled the
target a second time. LVS found 178,717 cells that differ. The merge now
fills each cell name once from the cell that has a layout.

Figures
-------

====  ===============================================  ========  =======  ========  ========  =======  ==========
Run   Flow                                             WNS (ns)  Hold     Overflow  Top skew  Lanes    Hold cells
====  ===============================================  ========  =======  ========  ========  =======  ==========
A     trees on the tap and every gate output                                        1.715     0.115    RSZ-0060
B     trunk dont_touch, tree from the sources                               432     0.082     0.015    3.1%
C     B, adjustments 0.3, channel mouths               +0.329    +0.047     0       0.167     0.031    3.4%
D     C, read registers at pins, tree evened           +0.312    +0.052     0       0.362     0.044    3.2%
E     D, lane pins off for the tree, ECO trims         +0.261    +0.063     0       0.137     0.026    2.8%
F     E on the lane of 15:39, Metal3 0.2, Metal5 0.05  +0.459    +0.043     0       0.167     0.006    3.7%
G     F, gates at their registers, ECO cells early     +0.059    +0.060     0       0.150     0.050    2.8%
H     G on the lane of 16:10                           +0.023    +0.069     0       0.160     0.040    2.9%
I     H, ECO leaves the lanes 0.055 ns late            -0.026    +0.069     0       0.160     0.041    2.9%
J     I, ECO setup margin 0.05 ns                      +0.129    +0.069     0       0.160     0.041    2.9%
====  ===============================================  ========  =======  ========  ========  =======  ==========

WNS is the worst setup slack at the slow corner and Hold the worst hold
slack at the fast corner, both in the functional mode after repair. Top
skew is the worst top sink's distance from the top's mean and Lanes the
worst lane mean's distance from it, at the slow corner (limits 0.175 and
0.1 ns). Runs A and B are read at the clock tree stage on placement
estimates, since A ended there and B was not extracted. Overflow is that of
the global route ahead of detailed routing, in tracks. Hold cells are the
cells that hold repair added, as a share of the standard-cell area, fillers
left out.

Sign-off
--------

The full run (``signoff run signoff/sad_top.toml --out
build/signoff_top_full -j 6 --record``) on layout G, with the lane's views
and GDS of 15:39 and the lane's own full run of that GDS, took 14 minutes::

   PASS  lvs          11 of 11 items passed, 438 s
   PASS  drc          3 of 3 items passed, 509 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sad_lane: build/signoff_lane_full/report.json says FAIL
   SIGNOFF FAIL sad_top (not signed off): 25 passed; failed: mutants, gatesim, power, ir, levels

=====================  =========  =========  =========  =========
Mode, corner           Setup      Hold       TNS        Source
=====================  =========  =========  =========  =========
func, slow             +1.382     +0.345     0          sign-off
func, fast             +2.592     +0.111     0          sign-off
shift, slow            +2.104     +0.345     0          sign-off
shift, fast            +5.438     +0.111     0          sign-off
=====================  =========  =========  =========  =========

Sign-off reads setup 1.3 ns better than the flow, whose repairs and reports
aim at sign-off's reading with crosstalk added (+0.059 ns at slow). The
worst setup path at sign-off runs from ``scan_in[12]`` to
``u_lane3/scan_in[0]``, and the worst functional paths across the lane
boundary in the flow's report are these (slow, lanes by their views)::

   0.059    8  u_lane3/scan_out[3]             scan_out[15]
   1.986    5  u_lane3/res_data[0]             gen_port[3].u_result_skid.out_payload[0]$_DFF_P_/D
   0.778    4  scan_in[13]                     u_lane3/scan_in[1]
   0.958   16  u_reset_sync.u_release.q$_DFF_PN0_/Q  u_lane3/rst_core_n

Slew, capacitance and fanout, routing (0 violations, 1.92 m of wire),
antennas, the grid, placement, DRC and LVS passed. Port skew was 0.112 ns on
``clk_core`` and 0.121 ns on ``clk_ahb`` against 0.5 ns.

The testbench did not build on the routed netlist in this run, because a
line of it being written reaches ``dut.u_ingress``, which the flat netlist
lacks. Power, IR drop, the gate-level simulation and the mutants therefore
ended in errors. The first full run, on layout C, had read 0.28% of IR drop
on VDD and 0.16% on VSS against the 1.0% of the top, but with no power in
the lanes (``u_lane*`` at 0 W in ``power/instances.tsv``), so that figure
is no pass. The levels check fails because the lane's own run fails.

The full run on layout I (17:03, 36 minutes, the lane's own run of 16:18
given by ``-D lane_run``) ended open, on the rows that the lane's rewritten
GDS explains (see the pending list)::

   OPEN  lvs          11 of 12 items passed, 474 s
   OPEN  drc          3 of 4 items passed, 2090 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN sad_top (not signed off): 27 passed; open: drc, lvs, levels

=====================  =========  =========  =========
Layout I               Setup      Hold       TNS
=====================  =========  =========  =========
func, slow             +0.985     +0.360     0
func, fast             +2.564     +0.106     0
shift, slow            +2.444     +0.360     0
shift, fast            +5.471     +0.106     0
=====================  =========  =========  =========

The worst setup path at the slow corner runs from ``disp_ready`` to the
gate of the displacement skid's clock gate. Port skew was 0.152 ns and
clock slew 64 ps. IR drop read 0.132% on VDD and 0.193% on VSS against
1.0%, but with the lanes at 0 W (18.39 mW in all), since no run of the lane
covers its GDS; the run on layout H, with the lanes' own 33.68 mW each
(153.15 mW in all), read 0.16% and 0.20%. The full run on layout J (17:40,
30 minutes) ended the same way, with the same slacks and drop.

Not checked
-----------

* Flat timing over both levels and the clock report of both levels from
  the project's own scripts were not run here. The clock figures above rest
  on the lane latency of 1.6 ns; the lane's own report gives a mean of
  1.567 ns (slow) and 0.699 ns (fast), sinks from 1.516 to 1.631 ns.
* Power and IR drop with the lanes' power, gate-level simulation and
  mutants, for the reason above.
* The stricter copy of the antenna deck that the closing notes give for the
  lanes' edges was not run; the top has a diode at every lane input and at
  every gate that a lane drives, and ``antenna`` passed.
* The first full run, on layout C, found 12,288 ``metal1_pin_Offgrid``
  markers, every one inside the kit's 256x48 SRAMs of the lanes, whose GDS
  holds 513 off-grid Metal1 pin shapes each. The run on layout G, where the
  lane's own run had judged the same lane GDS, checked the lanes as blocks
  and passed.

Project checks on layouts H and I
---------------------------------

The project's own checks ran on layout H into the top's build folder
(``make check-flat_timing check-clock_report check-hold_buffers check-iq_bus
check-top_aspect_channels check-tm2_spacing CHECK_BUILD=build/sad_top/checks``),
with both levels extracted by the open timer at the kit's nominal rules::

   CHECK flat_timing PASS setup +1.140 ns (func slow), hold +0.104 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.115 ns, skew 0.281 ns, sink off its level's mean 0.155 ns, lane mean off the top's 0.089 ns
   CHECK hold_buffers PASS sad_lane 2.76%, sad_top 4.19%
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK top_aspect_channels PASS die 3215.52 x 2014.74 um (1.60:1), channels 39.84 and 39.84 um
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none

======  ==============  =========  ==================  =================  =============
Corner  Insertion (ns)  Skew (ns)  Sink off mean (ns)  Lane off top (ns)  Top mean (ns)
======  ==============  =========  ==================  =================  =============
slow    3.115           0.281      0.155               0.089              2.840
fast    1.385           0.123      0.066               0.019              1.262
======  ==============  =========  ==================  =================  =============

The clock report reads the top's mean 0.11 ns later than the flow's own
report does on the same layout, so the lanes that the ECO had left 0.04 ns
late by the flow's extraction were 0.065 to 0.089 ns early by the project's.
In run I the ECO leaves the lanes 0.055 ns late by its own reading, and the
project's checks then read::

   CHECK flat_timing PASS setup +1.093 ns (func slow), hold +0.097 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.115 ns, skew 0.281 ns, sink off its level's mean 0.155 ns, lane mean off the top's 0.030 ns

The lanes' later clock costs the flow's own reading of the lane scan
outputs to the top's ports 0.05 ns: it reads -0.026 ns at ``scan_out[10]``,
where flat timing reads +1.093 ns at worst. The flow's reading of these
port paths already lay 1.27 ns under sign-off's in run G (+0.289 against
+1.555 ns from ``u_lane2/scan_out[1]`` to ``scan_out[9]``); the cause of
that gap was not found. The other checks read as on layout H. In run J
the ECO keeps 0.05 ns of setup in hand, which took the flow's reading to
+0.129 ns with the project's checks unchanged.

Flat timing over both levels on layout J, worst paths across the lane
boundary (slack in ns)::

   func   slow  setup functional-lane-to-top     3.874  u_lane1/ld_ready$_DFF_PN0_/Q -> gen_port[1].u_load_skid.in_ready$_DFF_PP0_/D
   func   slow  setup functional-top-to-lane     1.855  u_reset_sync.u_release.q$_DFF_PN0_/Q -> u_lane1/u_result.u_cg_spare.u_cell/GATE
   func   slow  setup lane-to-top                2.007  u_lane2/u_result.out_payload[4]$_DFF_P_/Q -> scan_out[9]
   func   slow  setup top-to-lane                1.832  scan_in[13] -> u_lane3/beat_data[36]$_DFF_P_/SCD
   func   fast  hold  lane-to-top                0.360  u_lane3/u_result.out_payload[45]$_DFF_P_/Q -> gen_port[3].u_result_skid.spare_payload[45]$_DFF_P_/D
   func   fast  hold  top-to-lane                0.283  gen_port[3].u_load_skid.out_payload[59]$_DFF_P_/Q -> u_lane3/beat_data[59]$_DFF_P_/D

On layout H the sign-off run's power and IR drop passed with the lanes'
power from their own run (153.15 mW in all, 33.68 mW a lane)::

   Percentage drop  : 0.16 %     (VDD)
   Percentage drop  : 0.20 %     (VSS)
