Project checks
==============

Sign-off judges each level on its own. These checks cover the targets of the
specification that it leaves out: flat timing over both levels, the clock
tree over both levels, the hold-buffer share, TopMetal2 spacing, the lane's
utilization, the top's aspect and channels, and the IQ bus. ``make checks``
runs them all, and ``make check-NAME`` one of them. Each prints one line,
``CHECK NAME PASS`` or ``FAIL`` with its figure, and fails make on a miss or
on anything it could not read. ``CHECK_STAGE=5_place`` runs them on the
placed layouts, where flat timing and the clock report are estimates and
fail by design.

Checks
------

==========================  ====================================================  ===================================
Check                       Measures                                              Limit
==========================  ====================================================  ===================================
``flat_timing``             setup and hold WNS and TNS over both levels, func     every slack 0 or more
                            and shift, slow and fast, worst lane boundary paths
``clock_report``            clk_core arrival at every flop and SRAM clock pin     insertion 5.1 ns, skew 0.6 ns
                            of both levels, by sink group, slow and fast          with and without derates,
                                                                                  0.175 ns off the level's mean,
                                                                                  lane mean 0.1 ns off the top's
``hold_buffers``            hold cells over standard-cell area at each level      under 10%
``tm2_spacing``             space beside TopMetal2 lines wider than 5 um, where   5 um
                            they run side by side over 50 um, top and lane GDS
``lane_utilization``        cells, taps and SRAMs over the lane's core            outline set from 54% (2 points)
``top_aspect_channels``     the top's floorplan check on the final DEF            1.6:1 within 5%, channels 40 um
``iq_bus``                  register stages from ``iq_in[k]`` to ``iq_out[k]``    exactly 2, same pin heights
                            and the pin heights
==========================  ====================================================  ===================================

How they measure
----------------

* **Flat timing.** Each level's netlist and parasitics come from its DEF.
  The open timer extracts a routed layout with the kit's rules at their
  nominal corner, and estimates a placed one from the placement. With
  ``CHECK_LANE_SIGNOFF`` and ``CHECK_TOP_SIGNOFF`` the netlists and
  parasitics of sign-off runs on the same layouts are read instead. Their
  raw extraction equals ours, and they scale it to maximum RC at the slow
  corner and minimum RC at the fast one, so the recorded runs use them. The
  kit's separate minimum and maximum rule files gave 2.3 to 2.8 times the
  nominal capacitance and are not used. The layout tool then links the top's
  netlist with the lane's netlist in all four places, reads the lane's
  parasitics once for each lane instance (``read_spef -path``) and the top's
  for the rest, and times the top's constraints of each mode with clocks
  propagated, one corner a session. The constraints carry the 5% derates and
  the uncertainties. A driver with loads but no parasitics fails the check,
  and so do sign-off files older than the layout. The lane boundary paths
  are those through the lane pins, over all pins and over the functional
  pins alone.
* **Clock report.** The functional sessions write the early and late arrival
  of the rising clk_core edge at every flop and SRAM clock pin. Latency is
  the midpoint, as the port budgets count it, and insertion delay is the late
  arrival. Top flops within 200 um of the west or east die edge form their
  own groups. The IQ stages lie within 70 um of their edge and every other
  top flop 300 um in or more. The limits are judged at the slow corner, and
  the fast corner is reported.
* **Hold buffers.** A cell counts as a hold buffer if hold repair named it
  (``hold<N>``, a name that it keeps when it resizes the cell, or
  ``hold_<stage>_<N>`` as the top's flow renames them) or if it is a
  delay cell (``sg13g2_dlygate*``) that drives no clock net. Delay cells serve
  nothing but hold here, and the rule also catches port buffers that hold
  repair sized into delay cells. The lane's latency trunk may use a delay
  cell, and that is on a clock net. Fill and decap are not standard-cell area.
* **TopMetal2.** Wide lines are what an opening by just over 2.5 um leaves,
  so a line of exactly 5 um is not wide. Every space of TopMetal2 under
  50 um with a common run over 50 um is measured, and it counts where one of
  its two edges lies on a wide line. A check of the metal against the wide
  lines alone found nothing between two wide straps, so it was not used. The
  lane's GDS is checked where it exists. A placed layout has no GDS, and its
  DEF is read through the platform's layer map instead.
* **Lane utilization.** The layout's figure is reported. The check holds the
  synthesized netlist within 2 points of the 54% that the outline was set
  from, the layout's die to the floorplan and to the abstract that the top
  places, and the top to four placements of that one abstract.
* **Top aspect and channels.** This is the top's own floorplan check, run on
  the final DEF. It also holds the pins, scan chains and TopMetal2 on the
  DEF, and any of its faults fails the target.
* **IQ bus.** Each ``iq_out`` pin is traced back through the DEF's nets past
  buffers, delay cells and pairs of inverters. Exactly two flops must be
  met, each with its ``D`` and ``Q`` on the bus and its clock from the
  ``clk_core`` pin without inversion, before ``iq_in`` of the same bit. The
  pin heights are compared as in the top's floorplan check.

There is no ``clock_slew`` check, because no constraint file sets
``set_max_transition -clock_path``.

Seen to fail
------------

Each check was run on doctored copies in ``build/checks/bad`` and on stale
inputs, and failed each time:

* ``flat_timing``: the placed reports with the clocks marked propagated and a
  hold slack of -0.012 ns in shift at fast (FAIL on that slack), a copy
  without its summary lines (FAIL, not read), the routed lane's netlist with
  the parasitics of an earlier placement (FAIL, 17,182 drivers without
  parasitics), and a sign-off run older than the lane's DEF (FAIL).
* ``clock_report``: sink arrivals with one ``u_lane2`` flop 0.3 ns late
  (FAIL, 0.288 ns off its level's mean), and arrivals older than the DEFs
  (FAIL). The placed layouts fail as well, because their arrivals are on
  ideal clocks.
* ``hold_buffers``: the routed lane with every buffer and inverter made a
  delay cell (FAIL, 21.34%).
* ``tm2_spacing``: the placed top's TopMetal2 with a 4 um line 100 um long
  added 3 um from a 10 um strap, and a 40 um stub 3 um from another (FAIL on
  the first alone, 3.00 um), and a top GDS older than the top's DEF (FAIL).
* ``lane_utilization``: a lane DEF from an earlier floorplan than the
  geometry and abstract beside it (FAIL, 680.40 against 699.30 um).
* ``top_aspect_channels``: the placed top with ``u_lane1`` moved 10 um east
  (FAIL, channel 49.84 um).
* ``iq_bus``: the placed top with ``iq_out[7]`` joined to the west stage's
  output and ``iq_out[3]`` moved up one track (FAIL on both).

Placed run
----------

Run P ran ``make checks CHECK_STAGE=5_place`` at ``0f2933b`` on the placed
DEFs then in the build (lane ``5_place.def`` sha256 6c168b23e31a, top
``5_place.def`` cf7908a3cbd6). The lane's DEF was older than its floorplan,
which had already moved to the 17-lag netlist, so ``lane_utilization``
failed on the mismatch. Flat timing and the clock report fail by design on
ideal clocks, and hold is before any hold repair.

=======================  ======  ==========================================================
Check                    Result  Figure
=======================  ======  ==========================================================
``flat_timing``          FAIL    setup +0.955 ns (func, slow), hold -0.639 ns (func, slow)
``clock_report``         FAIL    ideal clocks, nothing to measure
``hold_buffers``         PASS    lane 0.00%, top 0.02%
``tm2_spacing``          PASS    no space under 5 um, closest 15.00 um (top DEF)
``lane_utilization``     FAIL    58.0% in the layout, 53.9% at synthesis, stale DEF
``top_aspect_channels``  PASS    3215.52 x 2014.74 um (1.60:1), channels 39.84 um
``iq_bus``               PASS    129 bits, 2 stages each, all east pins at their heights
=======================  ======  ==========================================================

The worst hold paths were the lanes' SRAM data inputs (``beat_data[71]`` to
``A_DIN[23]``, -0.639 ns at slow), which the lane's flow repairs after the
clock tree. The worst functional lane boundary paths, before any tree:

::

   func slow setup functional-lane-to-top  4.050  u_lane1/ld_ready -> gen_port[1].u_load_skid.in_ready
   func slow hold  functional-top-to-lane  0.738  gen_port[0].u_load_skid.out_data[24] -> u_lane0/beat_data[24]

Routed run R1
-------------

Run R1 ran ``make checks`` at ``d77cddf`` on the routed lane (``sad_lane.def``
of 14:30, sha256 b39f354b8da9) and the routed top (``8_final.def`` of 14:37,
sha256 ca71eb522645), with the top's tree built as its own trunk with lane
taps (``4282658``). The top had no GDS yet, so ``tm2_spacing`` failed, and
it was run again on the top's final DEF, which holds the same TopMetal2.

=======================  ======  ==========================================================
Check                    Result  Figure
=======================  ======  ==========================================================
``flat_timing``          PASS    setup +1.287 ns (func, slow), hold +0.068 ns (func, fast)
``clock_report``         PASS    insertion 3.028 ns, skew 0.306 ns, 0.161 ns off the
                                 level's mean, lane mean 0.017 ns off the top's (slow)
``hold_buffers``         PASS    lane 2.10%, top 3.31%
``tm2_spacing``          FAIL    no top GDS. The top's final DEF has no space under 5 um
                                 (closest 15.00 um), the lane GDS no TopMetal2
``lane_utilization``     PASS    61.5% in the layout, 53.9% at synthesis
``top_aspect_channels``  PASS    3215.52 x 2014.74 um (1.60:1), channels 39.84 um
``iq_bus``               PASS    129 bits, 2 stages each, all east pins at their heights
=======================  ======  ==========================================================

Flat timing, WNS and TNS in ns:

::

   mode   corner setup WNS  setup TNS hold WNS   hold TNS
   func   slow     1.287      0.000    0.235      0.000
   func   fast     2.547      0.000    0.068      0.000
   shift  slow     1.890      0.000    0.235      0.000
   shift  fast     5.159      0.000    0.068      0.000

The worst functional paths across the lane boundary, over the four lanes:

::

   func slow setup lane-to-top  3.535  u_lane3/ld_ready -> gen_port[3].u_load_skid.in_ready
   func slow setup top-to-lane  2.263  u_reset_sync.u_release.q -> u_lane0/derive[1] (RESET_B)
   func fast hold  lane-to-top  0.380  u_lane0/u_result.out_data[43] -> gen_port[0].u_result_skid.out_data[43]
   func fast hold  top-to-lane  0.245  gen_port[0].u_load_skid.out_data[46] -> u_lane0/beat_data[46]

Over all lane pins the scan ports come first (setup +1.870 ns from
``scan_in[1]`` into ``u_lane0`` at slow). The worst setup path is the merger
SRAM's read into its output register (+1.287 ns), and the worst hold path is
inside the fit unit (+0.068 ns at fast).

Routed run R2
-------------

Run R2 ran ``make checks`` at ``bec904c`` on copies of the layouts taken at
15:52, with sign-off's parasitics of those copies (``signoff run --only
parasitics``), so that the layout flows, which were still writing new
databases, could not change them during the run. The checks ran as ``make checks
CHECK_LANE_SIGNOFF=build/checks/signoff_lane
CHECK_TOP_SIGNOFF=build/checks/signoff_top`` with the layout variables
pointing at the copies:

==================  =====  ============
File                Time   sha256
==================  =====  ============
``sad_lane.def``    15:39  d1824a32b103
``sad_lane.gds``    15:39  03dfc9078517
``sad_lane.lef``    15:39  aa01581d445a
top ``9_eco.def``   15:51  0aba9c33ea64
top ``9_eco.gds``   15:51  120558aae241
==================  =====  ============

=======================  ======  ==========================================================
Check                    Result  Figure
=======================  ======  ==========================================================
``flat_timing``          PASS    setup +1.197 ns (func, slow), hold +0.085 ns (func, fast)
``clock_report``         FAIL    insertion 3.100 ns, skew 0.290 ns, lane mean 0.056 ns off
                                 the top's, but 0.184 ns off the level's mean (slow)
``hold_buffers``         PASS    lane 3.04%, top 5.33%
``tm2_spacing``          PASS    no space under 5 um, closest 15.00 um (78 wide lines in
                                 the top GDS), no TopMetal2 in the lane GDS
``lane_utilization``     PASS    61.8% in the layout, 53.8% at synthesis
``top_aspect_channels``  PASS    3215.52 x 2014.74 um (1.60:1), channels 39.84 um
``iq_bus``               PASS    129 bits, 2 stages each, all east pins at their heights
=======================  ======  ==========================================================

Flat timing, WNS and TNS in ns, at maximum RC (slow) and minimum RC (fast):

::

   mode   corner setup WNS  setup TNS hold WNS   hold TNS
   func   slow     1.197      0.000    0.321      0.000
   func   fast     2.563      0.000    0.085      0.000
   shift  slow     2.195      0.000    0.321      0.000
   shift  fast     5.459      0.000    0.085      0.000

The worst functional paths across the lane boundary, over the four lanes:

::

   func slow setup lane-to-top  3.787  u_lane2/u_result.out_valid -> gen_port[2].u_result_skid.u_cg_out (GATE)
   func slow setup top-to-lane  1.884  u_reset_sync.u_release.q -> u_lane2/u_result.u_cg_spare (GATE)
   func fast hold  lane-to-top  0.286  u_lane2/u_result.out_payload[41] -> gen_port[2].u_result_skid.spare_payload[41]
   func fast hold  top-to-lane  0.266  gen_port[2].u_load_skid.out_payload[46] -> u_lane2/beat_data[46]

The worst setup path is a lane SRAM's read into its output register
(+1.197 ns), and the worst hold path is inside the fit unit (+0.085 ns at
fast). The hold cells are 885 named by the lane's hold repair and 102 port
buffers sized into delay cells in the lane, and 1,204 and 299 in the top.

**Clock miss.** Seven flops of ``u_merger.slot_count`` hang on one clock gate
(``u_cg_count`` of slot buffer 1, lane 0) with its own buffer, and arrive
0.184 ns after the top's mean of 2.768 ns at slow, against the 0.175 ns that
a sink may lie off its level's mean. Every other sink is within it, and the
skew over both levels is 0.290 ns against 0.6 ns. It stood in the
pending list until run R3.

Routed run R3
-------------

Run R3 ran as R2, at ``848b5fc``, on copies taken at 16:13 of the lane of
16:04 and the top of 16:12 (layout G of the top's record):

==================  =====  ============
File                Time   sha256
==================  =====  ============
``sad_lane.def``    16:04  5db2b3db58cc
``sad_lane.gds``    16:04  ea510f9dfb8f
``sad_lane.lef``    16:04  86808a026281
top ``9_eco.def``   16:12  c7c2927fe398
top ``9_eco.gds``   16:12  9b03adc79167
==================  =====  ============

=======================  ======  ==========================================================
Check                    Result  Figure
=======================  ======  ==========================================================
``flat_timing``          PASS    setup +1.057 ns (func, slow), hold +0.102 ns (func, fast)
``clock_report``         FAIL    insertion 3.205 ns, skew 0.289 ns, 0.152 ns off the
                                 level's mean, but lane mean 0.101 ns off the top's (slow)
``hold_buffers``         PASS    lane 2.76%, top 4.19%
``tm2_spacing``          PASS    no space under 5 um, closest 15.00 um (78 wide lines in
                                 the top GDS), no TopMetal2 in the lane GDS
``lane_utilization``     PASS    61.7% in the layout, 53.8% at synthesis
``top_aspect_channels``  PASS    3215.52 x 2014.74 um (1.60:1), channels 39.84 um
``iq_bus``               PASS    129 bits, 2 stages each, all east pins at their heights
=======================  ======  ==========================================================

Flat timing, WNS and TNS in ns, at maximum RC (slow) and minimum RC (fast):

::

   mode   corner setup WNS  setup TNS hold WNS   hold TNS
   func   slow     1.057      0.000    0.352      0.000
   func   fast     2.574      0.000    0.102      0.000
   shift  slow     1.613      0.000    0.352      0.000
   shift  fast     5.172      0.000    0.102      0.000

The worst functional paths across the lane boundary, over the four lanes:

::

   func slow setup lane-to-top  3.812  u_lane1/ld_ready -> gen_port[1].u_load_skid.in_ready
   func slow setup top-to-lane  1.618  u_reset_sync.u_release.q -> u_lane1/u_result.u_cg_out (GATE)
   func fast hold  lane-to-top  0.344  u_lane3/u_result.out_payload[45] -> gen_port[3].u_result_skid.spare_payload[45]
   func fast hold  top-to-lane  0.291  gen_port[3].u_load_skid.out_payload[59] -> u_lane3/beat_data[59]

The worst setup path is ``disp_ready`` into the displacement skid buffer's
clock gate (+1.057 ns), and the worst hold path is an east IQ stage to its
pin (+0.102 ns at fast). The merger's late gated branch of run R2 is gone.

**Clock miss.** ``u_lane1`` and ``u_lane3`` have a mean arrival of 2.814 ns
at slow, 0.101 ns ahead of the top's 2.915 ns, against the 0.1 ns allowed.
``u_lane0`` and ``u_lane2`` are at 2.842 ns. Every sink lies within
0.152 ns of its level's mean, and the skew over both levels is 0.289 ns
against 0.6 ns, so this is a miss of the budget that the plan shares out,
not of the skew target itself. The default ``make checks`` on the same
layouts, with the nominal extraction at both corners, passes all seven
checks (lane mean 0.089 ns off the top's, setup +1.140 ns, hold
+0.104 ns). Sign-off's maximum RC raises the top's mean by 0.075 ns and
that of ``u_lane1`` by 0.062 ns, and the offset grows from 0.088 to
0.101 ns.

Routed run R4
-------------

Run R4 ran as R2, at ``bd3a79c``, on copies taken at 17:09 of the lane of
16:23 and the top of 17:02 (layout I of the top's record, whose ECO leaves
the lanes later to centre them on the top's mean):

==================  =====  ============
File                Time   sha256
==================  =====  ============
``sad_lane.def``    16:23  5db2b3db58cc
``sad_lane.gds``    16:23  1b3b9f1520be
``sad_lane.lef``    16:23  86808a026281
top ``9_eco.def``   17:02  11593540a1c0
top ``9_eco.gds``   17:02  50a917232a67
==================  =====  ============

Every check passes.

=======================  ======  ==========================================================
Check                    Result  Figure
=======================  ======  ==========================================================
``flat_timing``          PASS    setup +1.006 ns (func, slow), hold +0.089 ns (func, fast)
``clock_report``         PASS    insertion 3.205 ns, skew 0.289 ns, 0.152 ns off the
                                 level's mean, lane mean 0.037 ns off the top's (slow)
``hold_buffers``         PASS    lane 2.76%, top 4.19%
``tm2_spacing``          PASS    no space under 5 um, closest 15.00 um (78 wide lines in
                                 the top GDS), no TopMetal2 in the lane GDS
``lane_utilization``     PASS    61.7% in the layout, 53.8% at synthesis
``top_aspect_channels``  PASS    3215.52 x 2014.74 um (1.60:1), channels 39.84 um
``iq_bus``               PASS    129 bits, 2 stages each, all east pins at their heights
=======================  ======  ==========================================================

Flat timing, WNS and TNS in ns, at maximum RC (slow) and minimum RC (fast):

::

   mode   corner setup WNS  setup TNS hold WNS   hold TNS
   func   slow     1.006      0.000    0.352      0.000
   func   fast     2.560      0.000    0.089      0.000
   shift  slow     1.614      0.000    0.352      0.000
   shift  fast     5.173      0.000    0.089      0.000

The worst functional paths across the lane boundary, over the four lanes:

::

   func slow setup lane-to-top  3.744  u_lane1/ld_ready -> gen_port[1].u_load_skid.in_ready
   func slow setup top-to-lane  1.681  u_reset_sync.u_release.q -> u_lane1/u_result.u_cg_out (GATE)
   func fast hold  lane-to-top  0.358  u_lane3/u_result.out_payload[45] -> gen_port[3].u_result_skid.spare_payload[45]
   func fast hold  top-to-lane  0.276  gen_port[3].u_load_skid.out_payload[59] -> u_lane3/beat_data[59]

The worst setup path is ``disp_ready`` into the displacement skid buffer's
clock gate (+1.006 ns), and the worst hold path an east IQ stage to its pin
(+0.089 ns at fast). The lanes' mean offset fell from 0.101 to 0.037 ns,
and the clock report's row left the pending list.

=====================  ==========  ==========  ==========
Figure                 Run R3      Run R4      Limit
=====================  ==========  ==========  ==========
Lane mean off top      0.101 ns    0.037 ns    0.1 ns
Sink off level mean    0.152 ns    0.152 ns    0.175 ns
Skew, both levels      0.289 ns    0.289 ns    0.6 ns
Insertion delay        3.205 ns    3.205 ns    5.1 ns
Setup WNS (slow)       +1.057 ns   +1.006 ns   0
Hold WNS (fast)        +0.102 ns   +0.089 ns   0
=====================  ==========  ==========  ==========

Clock report
~~~~~~~~~~~~

Written by ``flow/checks/clock_report.py`` in run R4. Latency is the
midpoint of the early and late arrival of the rising clk_core edge, and
insertion delay the late arrival.

======  ==========================  =====  ========  =========  ========
Corner  Group                       Sinks  Min (ns)  Mean (ns)  Max (ns)
======  ==========================  =====  ========  =========  ========
slow    u_lane0 flops                2730     2.851      2.901     2.967
slow    u_lane0 SRAMs                   4     2.871      2.920     2.959
slow    u_lane1 flops                2730     2.828      2.878     2.944
slow    u_lane1 SRAMs                   4     2.849      2.897     2.937
slow    u_lane2 flops                2730     2.851      2.901     2.967
slow    u_lane2 SRAMs                   4     2.872      2.920     2.960
slow    u_lane3 flops                2730     2.828      2.879     2.944
slow    u_lane3 SRAMs                   4     2.849      2.898     2.937
slow    top flops, west edge          129     2.837      2.896     2.935
slow    top flops, east edge (IQ)     129     2.841      2.860     2.874
slow    merger SRAMs                    2     2.971      2.977     2.982
slow    other top flops              2657     2.763      2.919     3.052
fast    u_lane0 flops                2730     1.214      1.237     1.261
fast    u_lane0 SRAMs                   4     1.230      1.249     1.264
fast    u_lane1 flops                2730     1.206      1.229     1.253
fast    u_lane1 SRAMs                   4     1.222      1.241     1.256
fast    u_lane2 flops                2730     1.214      1.237     1.261
fast    u_lane2 SRAMs                   4     1.230      1.249     1.264
fast    u_lane3 flops                2730     1.207      1.229     1.253
fast    u_lane3 SRAMs                   4     1.222      1.241     1.256
fast    top flops, west edge          129     1.188      1.216     1.234
fast    top flops, east edge (IQ)     129     1.192      1.201     1.207
fast    merger SRAMs                    2     1.251      1.251     1.251
fast    other top flops              2657     1.161      1.231     1.281
======  ==========================  =====  ========  =========  ========

======  ==============  =========  ==================  =================  =============
Corner  Insertion (ns)  Skew (ns)  Sink off mean (ns)  Lane off top (ns)  Top mean (ns)
======  ==============  =========  ==================  =================  =============
slow             3.205      0.289               0.152              0.037          2.915
fast             1.345      0.120               0.068              0.008          1.229
======  ==============  =========  ==================  =================  =============

Routed run R5
~~~~~~~~~~~~~

Run R5 ran as R4, at ``22db6e1``, on the top of 17:42 (``9_eco.def``
sha256 0b36e7115443, GDS 756b38a61ef9), whose ECO keeps 0.05 ns of setup in
hand on the lane scan outputs, and the same lane. Every check passed with
the figures of run R4, apart from the shift mode's setup WNS, which fell by
1 ps to +1.613 ns at slow and +5.172 ns at fast.

Not measured
~~~~~~~~~~~~

* Flat timing without sign-off's parasitics reads the nominal extraction at
  both corners. In run R1 it did, and the open timer's extraction read 7%
  less capacitance than the layout tool's own extraction of the same lane.
* The typical corner, which the specification sets no flat target at.
* Clock slew on the tree, since no constraint file limits it.

Slow-corner scan shift
----------------------

``make check-scan_shift`` shifts a random pattern through all 20 chains in
three runs: without delays, at the fast corner and at the slow corner. At
25 MHz the fast run decides hold, and the slow run decides setup along the
chains and on the scan enable. The slow run reads both levels as the full
sign-off runs exported them (``layout/final.v`` of ``build/signoff_lane_full``
and ``build/signoff_top_full``) with sign-off's slow-corner parasitics
(``parasitics/slow_1p08V_125C.spef``). The router's timer writes its SDF
with the slow Liberty of the cells and both SRAMs, and the simulator applies
it together with the timing checks of the kit's cell models.

In the slow run the bench also drops ``scan_en`` 12 ns after every core edge
(2 ns after the AHB edge) and raises it again 16 ns after the core edge, the
latest input time of the shift constraints. Every scan flop and clock gate
must see each rise and must see the enable high at each of its own clock
edges. The slow run fails on a mismatch in any chain, on any timing check
violation in the simulator's count or in its report, on an SDF cell that
matched no instance, and on a pulse that a sink missed. Sign-off's files must
exist, its copy of each level's DEF must equal the layout's DEF, and its
netlist and SPEF must not be older than that copy. Every instance pin that a
SPEF names must be in its netlist, every net of two or more instance pins
must be in its SPEF, and no driver may lack parasitics in the router's timer.
The chains traced on sign-off's netlists must equal those traced on the
netlists of the other two runs.

Run S1
~~~~~~

Run S1 ran ``make check-scan_shift SIM_THREADS=3`` on the layouts of run R5
and the full sign-off runs of both levels, in 6 min 37 s:

============================  =====  ============
File                          Time   sha256
============================  =====  ============
top ``9_eco.def``             17:42  0b36e7115443
lane ``sad_lane.v``           16:23  8e9a394cccde
lane ``sad_lane.spef``        16:23  17d0ae33b30b
lane sign-off ``final.v``     16:04  f212f3c83761
lane sign-off slow SPEF       16:04  1fcb2372cf52
top sign-off ``final.v``      17:42  4b5010085caf
top sign-off slow SPEF        17:42  35dd47467fa5
============================  =====  ============

The lane's sign-off run is older than ``sad_lane.def``, which the lane's flow
wrote again at 16:23 with the content that sign-off had judged, so the check
notes the dates and goes on.

::

   CHECK scan_shift PASS chains=20 lengths=682,683,...,971,972,972,212 zero_delay=PASS fast=PASS slow=PASS

==============================  ==============  ==============  ==========================
Figure                          Zero delay      Fast            Slow
==============================  ==============  ==============  ==========================
Parasitics                      none            nominal RC      nominal R, C times 1.12
SDF written by                  none            open timer      router's timer
Chains without a mismatch       20 of 20        20 of 20        20 of 20
Timing checks applied           none            240,869         255,621
Timing check violations         none            0               0
``scan_out[0]`` after the edge  0 ns            2.040 ns        4.760 ns
``scan_en`` pulses              none            none            1,038 at 14,236 sinks,
                                                                every rise seen
Latest ``scan_en`` rise         none            none            15.590 ns after the port
Simulation                      3 s             36 s            315 s
==============================  ==============  ==============  ==========================

The latest enable rise lands 31.6 ns into the 40 ns cycle, 8.4 ns before the
next core edge at the port. Flat timing in run R5 gives the scan enable
+6.491 ns of setup slack into the lanes' clock gates in shift at slow, where
the constraints count from the clock's mean arrival and add the derates and
the uncertainty.

Seen to fail
~~~~~~~~~~~~

The bad inputs are kept in ``build/sims_slow/bad``.

* The slow SDF with the clock-to-output delay of ``cfg_center_limit[10]``
  (chain 18) raised from 0.35 to 42 ns, past the 40 ns period, failed with
  ``slow=FAIL(chains=1,unmatched_cells=0,violations=0,report_rows=0)`` and 20
  mismatches of 64 on chain 18. No timing check fired, because the late bit
  lands 2 ns after the next edge, so the mismatch alone failed the run.
* The slow SDF with the rise of the enable's first cell (``hold_cts_124``)
  raised from 0.53 to 12 ns failed with
  ``slow=FAIL(chains=5,unmatched_cells=0,violations=11396!,report_rows=11396!)``.
  The latest rise reached a sink 27.06 ns after the port, 20 sinks saw the
  enable low at their clock edge, and the clock gates blocked 6,216 edges.
* The same cell at 30 ns in both directions swallowed the 4 ns pulse. No sink
  saw a rise, and the run failed on the lost pulses alone.
* The verdict on the saved logs of run S1, with the simulations stubbed,
  failed on a slow log without the timing check summary
  (``violations=none!``), on one whose SDF line gave 3 unmatched cells
  (``unmatched_cells=3!``) and on a slow run that left no report
  (``report_rows=none!``). The unchanged logs passed.
* A sign-off folder without the slow SPEF failed (no file), and so did one
  whose ``final.def`` had one filler moved by 10 um and was dated after the
  layout (another layout), and one whose SPEF was dated before its
  ``final.def`` (older).
* A sign-off folder whose SPEF named one top flop ``..._ghost`` failed on 6
  pins that the netlist lacks, with ``slow=PASS (trace exit 1)``. The
  router's timer read that SPEF with warnings and still found no driver
  without parasitics, so the name check of the trace is the one that catches
  it.
* A top SPEF without the net ``_00001_``, which stays in the top, stopped the
  SDF step with one driver without parasitics (run through that step alone).
  The same SPEF without ``cfg_center_limit[11]``, which crosses into
  ``u_lane1``, passed the router's timer, which counts the lane's part as
  parasitics for the whole net. The trace's name check failed it (1 net).

Not checked
~~~~~~~~~~~

* Capture cycles are not simulated at any corner. ``scan_en`` is low only
  between clock edges, and the chains are only shifted.
* Sign-off's slow SPEF is not a maximum-RC extraction. Sign-off extracts once
  with the kit's nominal rules and scales the capacitance by 1.12 at slow,
  with the resistance left nominal. The kit's maximum rules gave 2.3 to 2.8
  times the nominal capacitance and are not used, as in flat timing.
* The slow run's netlist of the top is sign-off's export of the same
  ``9_eco.def``, not the netlist that the check writes from the DEF for the
  other two runs. The chains traced on both are equal.
* The enable's rise is timed from the clock ports, while the constraints
  count from the clocks' mean arrival (about 2.9 ns at slow). The bench runs
  ``clk_ahb`` 10 ns behind ``clk_core``, so the AHB domain gets 10 ns more
  than the constraints leave it.
* The fast run is unchanged. Its SDF, which the open timer writes, has no
  parasitics on the lane side of 738 nets that cross the lane boundary, and
  the simulator applies 240,869 of the 255,621 timing checks that it counts
  there. The fast run fails on mismatches, not on its violation count (0 in
  run S1).
* In both timed runs 14,047 set and reset arcs carry no delay, which a shift
  never uses, and 219 of 258,962 interconnect entries are not applied. The
  SRAMs' timing checks only report, and drive no X.

Skew with derates
-----------------

The clock report measured skew only between latencies, midway between each
sink's early and late arrival, while the specification's targets hold with
5% OCV. It now also takes the skew with the derates, from the earliest early
arrival of any sink to the latest late one, with no credit for the branches
that two sinks share, and fails when either figure is over 0.6 ns.

=========================================  =================  ==================
Layouts                                    Skew (ns)          With derates (ns)
=========================================  =================  ==================
release 1.0 (arrivals of run release_1_0)  0.285              0.557
compact, run 8 (flow's extraction)         0.218              0.488
=========================================  =================  ==================

It was seen to fail on a copy of run 8's slow arrivals in which the latest
sink (``u_lane3/beat_data[62]``) arrives 0.1 ns earlier early and 0.1 ns
later late, so that its latency and the skew between latencies stay as they
were (0.218 ns)::

   clock_report: skew with derates 0.688 ns over both levels at slow, over 0.6 ns
   CHECK clock_report FAIL slow: insertion 3.153 ns, skew 0.218 ns (0.688 ns with derates), ...


Spare flops in the scan checks
------------------------------

The 150 MHz grade adds spare flops that no chain may hold. The floorplan
and scan checks of both levels now take every flop named ``spare_*`` off
the list of flops that must be on a chain, but only if it is on no chain
with data, scan data and scan enable tied low and reset tied high, and they
fail if the settings ask for spares and the layout has none. On the grade's
placed lane and routed top both pass, with 58 spare flops in the lane and
46 in the top.

Each was seen to fail on a doctored DEF. In the lane's, the scan enable of
``spare_lag_00_sdfrbpq_1_0`` was moved onto the ``scan_en`` net; in the
top's, the reset of ``spare_spine_05_sdfrbpq_1_1`` onto its group's low
tie::

   FAIL spare flop spare_lag_00_sdfrbpq_1_0 has SCE from [('PIN', 'scan_in[0]', '')], not from sg13g2_tielo
   FAIL spare flop spare_spine_05_sdfrbpq_1_1 has RESET_B from ('spare_spine_05_tie_low_0', 'L_LO'), not from sg13g2_tiehi

The lane's message names the first driver that its trace of the scan nets
found, not the net's own port, but the check fails as it must.

Open outputs in flat timing
---------------------------

Flat timing fails when a driver with a load has no parasitics, since names
that did not match would leave it so. Spare cells' outputs are open, and on
the grade's layouts with the flow's own extraction 1,946 of them were
listed. A driver whose pin has no net is now left out, as an input that
nothing reads already was. A driver on a net without parasitics still
fails the check.

Other clock ratios
------------------

``make bench-periods`` and ``make mirror-latency`` (``flow/clock_ratio/``)
judge the committed sources at core periods other than 7.5 ns against the
10 ns AHB clock. Each fails make on a miss or on anything it could not
read.

=====================  =================================================  ====================================
Target                 Checks                                             Fails when
=====================  =================================================  ====================================
``bench-periods``      the testbench and the first ECO's patched          a bench does not build, a run
                       testbench, run ``test=regs`` at 6.0, 6.666, 7.0    fails, or a seeded fault survives or
                       and 7.5 ns and every other run at 6.666 and        is killed by anything but the W1C
                       7.5 ns, and copies of both with each of three      trials
                       seeded faults in the INT_STATUS update
``mirror-latency``     the status mirror's latency at four periods and    a latency outside the derived
                       three phases                                       bounds, or an event never seen
=====================  =================================================  ====================================

At ``dd70e44`` the bench gave all 64 runs as expected and the mirror stayed
inside its bounds at every period and phase (at 6.666 ns, S - E from
36.669 to 116.667 ns against above 36.666 and at most 139.996 ns). In a
fresh clone of ``b9d87b5`` with an empty home folder both passed again
with the same figures, in 12 minutes 17 seconds together on 8 jobs.

Each was seen to fail. ``bench-periods`` on the sources of ``46dac63``,
whose testbench still expects each trial to repeat the first, ended
``4 unexpected of 64 runs``::

   own   test=regs            6.666  FAIL  PASS  UNEXPECTED  7 failures, first: BENCH FAIL at 47745.2 ns: W1C race: trial not repeatable, event at edge 76 against 75
   own   test=regs            7.0    FAIL  PASS  UNEXPECTED  1 failures, first: BENCH FAIL at 59671.5 ns: W1C race: trial not repeatable, event at edge 78 against 79
   eco1  test=regs,sad_high   6.666  FAIL  PASS  UNEXPECTED  12 failures, first: ...
   eco1  test=regs,sad_high   7.0    FAIL  PASS  UNEXPECTED  3 failures, first: ...

``mirror-latency`` on a mirror that holds its events for eight more
``clk_ahb`` cycles gave S - E up to 209.35 ns against at most 145 ns at
7.5 ns, and ``MIRROR FAIL``. A first bad mirror, which drops events
between snapshots, was stopped after its first run had ended at the 300 s
time-out with no result, which the script counts as a failure, because the
bench waits for every event.

Before the change went into the testbench it was judged on scratch copies,
with and without it, by targets that are gone (``runs/w1c_phase_1.rst``,
at ``949f465``). They were seen to fail as that record says.

Second ECO
----------

Release 1.4 adds one project check and changes three for a spare flop that
a metal-only change has put on a chain. Each was run on the ECO's layout
in the working copy, where it passed, and on a bad input, where it failed.

================================  ===============================================  =================================================
Check                             Holds                                            Seen to fail on
================================  ===============================================  =================================================
``base_layers`` (new)             every GDS layer of the top that the router does  the ECO's GDS with a 0.5 um square added to
                                  not write equals release 1.3's                   Activ: ``1/0 (4610644 to 4610645 shapes,
                                                                                   0.178 um2 differ)``
floorplan and scan check          a spare flop on a chain has no pin left on a     the ECO's DEF with the reused flop's SCE moved
                                  tie, and unused ones keep all four ties          back to its tie net: ``spare flop
                                                                                   spare_spine_16_sdfrbpq_1_0 is on a chain with
                                                                                   SCE from ('spare_spine_16_tie_low_2', 'L_LO')``
chain trace of the scan shift     counts a spare flop on a chain as a scan flop    (see the next row: the trace names it to the
                                  and names it to the simulation                   simulation, which fails without the name)
scan shift enable probe           the named spare flop sees every ``scan_en``      the slow shift run without ``+used_spares``:
                                  rise like any scan flop, the others never see    ``spare flops 278, with their scan enable off its
                                  it high                                          tie 1`` and ``SCAN SHIFT FAIL``
================================  ===============================================  =================================================

With the ECO's layout the scan shift passed at zero delay and at both
corners with chain 18 at 979 flops, the slow run counting 14,292 enable
sinks (the reused flop among them) that each saw all 1,045 rises, and 277
spare flops with their scan enable on its tie.

The twice-patched testbench's new checks were each run on a broken copy of
the RTL at 6.666 ns, all twelve runs, in a scratch copy outside the patch:

============================================  =============  ==================================================================
Broken RTL                                    Runs failing   First message
============================================  =============  ==================================================================
single-word rule (release 1.3's)              3, 9, 10       ``single words above the limit, word 0: ... gave INT_STATUS
                                                             00000004, sad_high expected 0``
memory not cleared at ``disp_last``           3, 9, 10       ``run across a line's end ... gave 00000004, sad_high expected 0``
memory not cleared by ``rst_core_n``          10             ``after rst_core_n, word 0 ... gave INT_STATUS 00000004``
memory cleared by ``rst_ahb_n``               10             ``rst_ahb_n in a run, first word after it: ... sad_high
                                                             expected 1``
memory cleared on idle cycles                 3, 7, 9, 10    ``... words 1572 and 1573 ... are above limit 00ff``
previous word compared with the new limit     3              ``one of five with a new limit each word, word 1: ... expected 1``
previous word judged by the new limit only    3, 10          ``word before a new limit judged by its own, word 2 ...``
W1C clear wins over a ``sad_high`` event      3, 9           ``W1C race: sad_high of a run of 3 not seen with the clear
                                                             issued at 226``
ID left at 5AD0_0100                          9, 10          ``ID: read 000 gave 5ad00100, expected 5ad00101``
============================================  =============  ==================================================================

Runs are numbered as in the bench's run list: 3 is ``lengths,sad_runs``,
7 ``ctrl_midline,limit_traffic``, 9 ``regs,sad_high`` and 10
``resets,limit_resets,run_resets``. With ID left at 5AD0_0100 the AHB unit
test and the reset simulation failed too, and the model's tests failed on
the single-word rule (10 tests), on a memory kept across ``disp_last``
(3) and on the previous word compared with the current limit (1).

KLayout's Python
----------------

The GDS merges of both levels, ``tm2_spacing``, ``base_layers`` and the
hand-off's GDS read-back import KLayout's module under ``PYTHON_EXE``. The
release runs had it in their environment, and their records do not say so.
Without it the three checks failed with messages that do not name the
cause. We ran them at ``f88d065`` on a copy of release 1.4's build (from
the release run at ``6d8ef32``), with ``env -i`` and only ``PATH``, an empty
``HOME``, ``PDK_ROOT`` and ``FLOW_HOME`` set::

   $ make VARIANT=eco2 check-tm2_spacing
   make: *** [flow/checks/checks.mk:107: check-tm2_spacing] Error 127
   $ make VARIANT=eco2 check-base_layers
   /bin/bash: line 1: flow/checks/base_layers.py: Permission denied
   make: *** [flow/eco2/layout.mk:82: check-base_layers] Error 126
   $ make VARIANT=eco2 handoff-check
   HANDOFF-CHECK lane_gds FAIL no verdict; see build/150mhz/eco2/handoff_scratch/check/lane_gds.log
   HANDOFF-CHECK top_gds FAIL no verdict; see build/150mhz/eco2/handoff_scratch/check/top_gds.log
   handoff-check: 15 passed, 2 failed

The first one's log held ``tm2_spacing.py: command not found``, and the
read-back's logs ``check_gds.py: Permission denied``, because each recipe
runs the script as a command when the variable is empty.

Since ``585b654`` every target that needs the module takes the phony
target ``python-klayout`` first. It fails when ``PYTHON_EXE`` is unset or
cannot ``import klayout.db``. The GDS rules of both levels (lane, top and
the ECOs' tops) take it as an order-only prerequisite, so it never puts a
layout out of date, and the merges now run under ``PYTHON_EXE`` like the
checks, where they ran under ``PYTHON`` before. The targets are
``check-tm2_spacing``, ``check-base_layers``, ``checks``,
``project-checks``, ``handoff-check``, ``handoff``, ``lane-views``,
``lane-signoff``, ``top-gds``, ``top-signoff``, ``eco1-gds``,
``eco2-frozen-start``, ``eco2-wire``, ``eco2-route``, ``eco2-final``,
``eco2-gds``, ``signoff`` and ``release``.

At ``585b654``, on the same copy and in the same environment::

   $ make VARIANT=eco2 check-tm2_spacing
   PYTHON_EXE is not set: the GDS merges and checks need a Python 3 with the klayout module
   $ PYTHON_EXE=/root/.pyenv/versions/3.12.1/bin/python make VARIANT=eco2 check-tm2_spacing
   PYTHON_EXE=/root/.pyenv/versions/3.12.1/bin/python cannot import klayout
   $ PYTHON_EXE=/opt/eda/bin/python3 make VARIANT=eco2 check-tm2_spacing
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none

The second Python is Python 3.12 without the module. ``check-base_layers``
and ``handoff-check`` gave the same two lines, and so did ``make release``,
``make signoff``, ``make handoff`` and ``make checks`` in each of the five
``VARIANT`` values, each before its first step (40 runs). With
``PYTHON_EXE=/opt/eda/bin/python3`` (KLayout 0.30.12) ``check-base_layers``
passed with release 1.4's line (nine layers equal, in 2 minutes) and
``handoff-check`` with 17 of 17, ``lane_gds`` and ``top_gds`` among them.
Here ``/usr/bin/python3`` holds KLayout 0.30.8, so it passes the guard,
and ``check-tm2_spacing`` passed with it too.

The merges were run again under ``PYTHON_EXE`` on release 1.4's DEFs in
the copy (``make -o`` on the DEFs, ``-W`` on both ``gds.py``), and by hand
under ``/usr/bin/python3``. Every file came out as released:

===========================  ============  ============  ============
GDS                          Released      0.30.12       0.30.8
===========================  ============  ============  ============
lane ``sad_lane.gds``        2580e8db...   2580e8db...   2580e8db...
release 1.3's top            b118fa98...   b118fa98...   (not run)
release 1.4's top            e25179df...   e25179df...   e25179df...
===========================  ============  ============  ============

No CI step reaches the guard or the module. ``make -n`` of each of the 12
steps in a fresh clone with an empty build folder and ``HOME``, without
``PYTHON_EXE``, printed no GDS merge, no ``python-klayout`` and no
``PYTHON_EXE``, so ``.ci/run`` needs neither. The CI steps themselves were
not run, since none changed.

Not run: ``make release`` without ``PYTHON_EXE`` in a fresh clone, past
the guard's line. The guard reads no version, so a Python with another
KLayout passes it, and only 0.30.12 and 0.30.8 were seen to give the
released GDS.
