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
``clock_report``            clk_core arrival at every flop and SRAM clock pin     insertion 5.1 ns, skew 0.6 ns,
                            of both levels, by sink group, slow and fast          0.175 ns off the level's mean,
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
  (``hold<N>``, a name that it keeps when it resizes the cell) or if it is a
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

Each check was run once on a doctored copy in ``build/checks/bad``:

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
  the first alone, 3.00 um).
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

Clock report
~~~~~~~~~~~~

Written by ``flow/checks/clock_report.py`` in run R1. Latency is the
midpoint of the early and late arrival of the rising clk_core edge, and
insertion delay the late arrival.

======  ==========================  =====  ========  =========  ========
Corner  Group                       Sinks  Min (ns)  Mean (ns)  Max (ns)
======  ==========================  =====  ========  =========  ========
slow    u_lane0 flops                2730     2.706      2.752     2.809
slow    u_lane0 SRAMs                   4     2.688      2.714     2.732
slow    u_lane1 flops                2730     2.710      2.756     2.813
slow    u_lane1 SRAMs                   4     2.692      2.719     2.737
slow    u_lane2 flops                2730     2.706      2.752     2.809
slow    u_lane2 SRAMs                   4     2.688      2.714     2.732
slow    u_lane3 flops                2730     2.711      2.757     2.814
slow    u_lane3 SRAMs                   4     2.693      2.719     2.737
slow    top flops, west edge          129     2.687      2.696     2.707
slow    top flops, east edge (IQ)     129     2.739      2.754     2.765
slow    merger SRAMs                    2     2.578      2.651     2.724
slow    other top flops              2657     2.588      2.741     2.884
fast    u_lane0 flops                2730     1.210      1.240     1.273
fast    u_lane0 SRAMs                   4     1.215      1.230     1.241
fast    u_lane1 flops                2730     1.213      1.244     1.276
fast    u_lane1 SRAMs                   4     1.218      1.233     1.244
fast    u_lane2 flops                2730     1.210      1.240     1.273
fast    u_lane2 SRAMs                   4     1.215      1.230     1.241
fast    u_lane3 flops                2730     1.213      1.244     1.277
fast    u_lane3 SRAMs                   4     1.219      1.233     1.244
fast    top flops, west edge          129     1.190      1.194     1.199
fast    top flops, east edge (IQ)     129     1.249      1.256     1.262
fast    merger SRAMs                    2     1.185      1.213     1.241
fast    other top flops              2657     1.165      1.228     1.279
======  ==========================  =====  ========  =========  ========

======  ==============  =========  ==================  =================  =============
Corner  Insertion (ns)  Skew (ns)  Sink off mean (ns)  Lane off top (ns)  Top mean (ns)
======  ==============  =========  ==================  =================  =============
slow             3.028      0.306               0.161              0.017          2.739
fast             1.343      0.114               0.062              0.017          1.227
======  ==============  =========  ==================  =================  =============

Not measured
~~~~~~~~~~~~

* The top's GDS, which did not exist yet.
* Corner parasitics. Both corners were timed on a nominal extraction by the
  open timer, which read 7% less capacitance than the layout tool's own
  extraction of the same lane. Sign-off's corner extractions can be read with
  ``CHECK_LANE_SIGNOFF`` and ``CHECK_TOP_SIGNOFF``, and were not available.

Scan shift and reset simulations
--------------------------------

Two short simulations of our own run beside the checks above, in the
simulator, four-state. ``make check-scan_shift`` and ``make check-xreset``
each print one ``CHECK`` line and fail make on a miss, a simulator error, a
time-out or a missing input. Neither names a flow output as a prerequisite,
so neither starts the flow.

* **Scan shift.** The top's netlist is written from its final DEF, and the
  lane's hand-off netlist is linked under it for ``u_lane0`` to ``u_lane3``,
  on the kit's cell models without specify blocks. A trace walks each of the
  20 chains back from ``scan_out`` through buffers, inverters and scan data
  pins, into the lanes, to its ``scan_in``, and compares its length with the
  stitching's report of each level. The bench holds ``test_mode`` and
  ``scan_en`` at 1, releases both resets, and shifts a random bit into every
  chain at each falling edge of the chain's own clock for the longest chain
  plus 64 cycles. Every ``scan_out`` must repeat its input exactly, delayed
  by the traced length. The AHB clock runs 10 ns behind the core clock, and
  each clock stops for a few cycles while the other runs, so a chain that
  holds a flop of the other domain loses or repeats bits. A probe on every
  ``sg13g2_slgcp_1`` checks that the gated clock follows its clock at each
  edge while shifting. The bench runs twice, first with the cells' delays at
  zero and then with the delays of the fast corner, where shift hold is
  tightest. That SDF comes from the open timer, which links both netlists
  and reads the lane's hand-off parasitics for each lane and the top's
  extraction with the kit's nominal rules. Every cell is annotated, and a
  failed setup or hold check drives its flop to X. The timed run must see
  ``scan_out[0]`` change at least 0.5 ns after its clock edge, or the
  annotation is taken to have failed.
* **Reset from X.** The top, lanes included, starts with every register
  unknown, in the RTL and then in the final netlists. Both resets are
  asserted from X and held for 4 cycles of their clock with the clocks
  running (7.5 ns and 10 ns). Data inputs are X whenever they are not
  qualified. After 400 idle cycles we read ID, send one line pair of 32
  beats and one short line of 8, and let the results drain for 1,500 cycles.
  From the first rising edge inside reset, every control output is sampled
  at each falling edge of its clock. These are ``rf_ready``, ``disp_valid``,
  ``disp_last``, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` at the ports,
  and ``ld_ready``, ``res_valid``, ``res_last``, ``sts_busy`` and
  ``sts_error`` at each lane's pins. ``disp_data`` must be known with every
  word that leaves, and at least one word must leave.

Run S1
~~~~~~

At commit f09ff53, with the checks of commit 0291b35, on the top's
``9_eco.def`` of 15:17 UTC (sha256 169955c2077c) and the lane's hand-off
netlist of 15:21 UTC (sha256 b1e9f2e528b5). The shift ran with zero delays
only.

::

   CHECK scan_shift PASS chains=20 lengths=682,683,682,683,682,683,682,683,682,683,682,683,682,683,682,683,971,972,972,212
   rtl: disp_last unknown in 520 samples, from 16.0 ns to 4168.0 ns, last 000x
   rtl: res_last unknown in 1988 samples, from 16.0 ns to 15912.0 ns, last xxx1
   CHECK xreset FAIL rtl=FAIL(disp_last,res_last) netlist=FAIL(disp_last,res_last)

The reset run failed on the two last flags. ``disp_last`` was unknown until
the first result word left (4.17 us into the run), and each lane's
``res_last`` until that lane's first result, so lanes 1 to 3, which got no
full line, held it unknown to the end. Both flags travelled in the data
register of a skid buffer (``u_result`` in the lane, ``u_disp_skid`` in the
top), and that register had no reset. Every other control output was known
from the first clock edge inside reset on. The skid buffer has since reset
its last flag (commit 9c418f9).

Run S2
~~~~~~

At commit ddbb2cc, on layouts rebuilt from the RTL with that fix. The inputs
were the top's ``9_eco.def`` (sha256 eaa19b15ea4a) and the lane's hand-off
netlist and parasitics (212ba51b5da1 and 7c88abebf166).

=====================================  ============================  ====================
Run                                    S1                            S2
=====================================  ============================  ====================
``scan_shift``, zero delay             PASS                          PASS
``scan_shift``, fast corner            not run                       PASS
``xreset``, RTL                        FAIL (both last flags)        PASS
``xreset``, netlists                   FAIL (both last flags)        PASS
wall time, ``scan_shift``              8 s                           91 s
wall time, ``xreset``                  5 s                           10 s
=====================================  ============================  ====================

::

   zero_delay: clock gates 189, gated edges checked 392160, blocked 0
   fast: scan_out[0] changes up to 1.860 ns after clk_core rises
   fast: simulation exit 0 after 38 s, log build/sims/scan_shift_fast.log
   CHECK scan_shift PASS chains=20 lengths=682,683,682,683,682,683,682,683,682,683,682,683,682,683,682,683,971,972,972,212 zero_delay=PASS fast=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS

Every lane chain is 682 or 683 flops long, the top's core chains 971 to 972
and the AHB chain 212, as the stitching reported, and all 14,047 scan flops
are on a chain. The simulator annotated all 102,621 cells of the timed run
and reported no failed timing check. Of the 91 s, the timed shift took 38 s
and the SDF about 30 s. In the reset run every control output was known at
every sample, from the first clock edge inside reset on, in the RTL and in
the netlists. Both delivered five result words, as a 32-beat line has five
depths, and their values were not compared.

Seen to fail
~~~~~~~~~~~~

Each doctored input is a copy in ``build/sims/bad``, and none was
committed. The netlist and SDF faults were run with the checks of commit
1ec8089, the RTL fault with those of ddbb2cc.

=======================================  ===============================================
Input                                    Result
=======================================  ===============================================
top netlist, SCD of the last flops of    FAIL in the trace (lengths 24 and 1160 against
chains 18 and 19 swapped                 972 and 212) and in both runs (no delay fits)
top netlist, the input buffer of         FAIL in both runs, chain 16 fits at 971
``scan_in[16]`` made an inverter         inverted
top netlist, one clock gate's SCE tied   FAIL in both runs, 1038 gated edges blocked
low
SDF, 3 ns of wire to the clock pin of    FAIL in the timed run, chain 19 fits at 211
the last flop of chain 19                against 212 traced
``rf_ingress`` with the reset of         FAIL, ``rf_ready`` unknown in 6 samples, from
``rf_ready`` removed                     16 ns to 56 ns
=======================================  ===============================================

The swapped chains mix the two domains, and it is the stalled clocks that
make both fail in the simulation. The late clock pin is a hold race of the
kind a lockup latch would cure, and the zero-delay run passes it.

Not covered
~~~~~~~~~~~

* Capture cycles (``scan_en`` low with ``test_mode`` high) were not run.
* The timed shift runs the fast corner alone, on nominal parasitics, where
  sign-off scales the extraction to minimum RC for that corner.
* The reset run samples once a cycle, so a glitch to X between samples is not
  seen, and it runs one seed with one line pair and one short line.
