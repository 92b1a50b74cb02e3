Release 1.0
===========

The release run: one ``make release`` in a fresh clone of commit
``1f5ef03`` with an empty build folder, and no step by hand. It rebuilt both
levels from synthesis to GDS, ECOs included, ran the full sign-off of the
lane and then of the top with sign-off's release bars (``signoff run
--release``), then the project's checks and simulations, and then ``make
handoff``. It is also the single clean sign-off run of both levels that run
signoff_2 was not. It took 22 minutes 46 seconds on 4 layout threads and 6
sign-off jobs.

::

   lane-signoff               PASS   406 s
   top-signoff                PASS   569 s
   project-checks             PASS    18 s
   check-scan_shift           PASS   321 s
   check-xreset               PASS     6 s
   handoff                    PASS    46 s
   release: 6 passed, 0 failed

Verdicts and checks
-------------------

::

   SIGNOFF PASS sad_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top: 31 passed; not applicable: frozen, rebuilt, faults

   CHECK flat_timing PASS setup +0.877 ns (func slow), hold +0.053 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.005 ns, skew 0.285 ns, sink off its level's mean 0.144 ns, lane mean off the top's 0.027 ns
   CHECK hold_buffers PASS sad_lane 1.70%, sad_top 2.30%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 60.8% of the core in the layout, 53.8% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3215.52 x 2014.74 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK scan_shift PASS chains=20 lengths=682,683,...,971,972,972,212 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed

The lock check passed at both levels, and the lane's outline goal (die area
1,078,824 um\ :sup:`2` against 1,078,800 to 1,078,850) passed. The record
check passed at both levels against the figures recorded in run signoff_2.
``signoff/pending`` was empty.

The layouts came out byte for byte the same as those of run signoff_2
(lane DEF sha256 ``3b05055b...``, lane GDS ``ce226698...``, top DEF
``00501998...``, top GDS ``a24bbd53...``), so two clean builds of the same
flow give the same files.

Figures
-------

==========================  ============  ============  ============  ============
Figure                      sad_lane 1    sad_lane      sad_top 1     sad_top
==========================  ============  ============  ============  ============
setup, func slow (ns)       +0.573        +0.721        +0.985        +1.399
setup, shift slow (ns)      +17.607       +17.394       +2.443        +2.548
hold, fast (ns)             +0.125        +0.099        +0.106        +0.054
clock latency, slow (ns)    1.592         1.599         2.915         2.720
clock skew (ns)             0.116         0.127         0.288         0.286
clock-pin slew, typ (ps)    52.9          53.8          64.1          65.9
IR drop (%)                 0.038         0.029         0.196         0.163
power (mW)                  33.7          33.5          153.1         150.9
placed cells                22,738        22,011        15,412        13,385
cell area (um2)             363,539       354,037       322,707       289,807
utilization (%)             61.7          60.8          76.2          75.7
DRC, router, antenna        0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
mutants all / control       29 / 19       29 / 19       30 / 19       30 / 19
lines / branches (%)        99.2 / 98.2   99.2 / 98.2   99.7 / 98.8   99.7 / 98.8
==========================  ============  ============  ============  ============

Columns 1 are run signoff_1. The mutant counts are of 30 and 20 drawn. At a
release sign-off leaves the lane's own load-bank testbench out, so lane
mutant 92 survives here as it did in run signoff_1, and is caught in every
run that counts that testbench (``runs/mutants.rst``). The survivors are
lane 3 and top 90, both explained there.

The clock report per sink group and the flat timing results of this run,
with the worst paths across the lane boundary, are kept as excerpts in
``runs/release_1_0_clock.txt`` and ``runs/release_1_0_flat_timing.txt``.

Lane latency in each placement
------------------------------

The lane's latency from its clock pin to the mean of its sinks (SRAMs
included), as flat timing reads it in each of the four placements, against
the lane's own sign-off. The pin arrival is the midpoint of the early and
late rising arrival at ``u_laneN/clk_core`` in a timer session on
sign-off's netlists and corner parasitics of both levels (the layouts of
this run, read in the pre-release build of run signoff_2, which is the same
byte for byte), and the mean is over the 2,734 sinks of each lane in the
flat check's arrivals.

===========  ==========  ===========  ============  ==========  ===========  ============
Lane         Pin, slow   Mean, slow   Latency slow  Pin, fast   Mean, fast   Latency fast
===========  ==========  ===========  ============  ==========  ===========  ============
own run                                1.599                                  0.672
u_lane0      1.153       2.747        1.594         0.505       1.175        0.670
u_lane1      1.145       2.737        1.593         0.500       1.170        0.669
u_lane2      1.153       2.748        1.594         0.506       1.176        0.670
u_lane3      1.145       2.738        1.593         0.500       1.170        0.669
===========  ==========  ===========  ============  ==========  ===========  ============

One latency, 1.6 ns at the slow corner, holds in all four placements within
7 ps, as the plan's section Clocking asks.

Hand-off
--------

``make handoff`` wrote 22 views (214 MB) and its check read every one back
(17 checks passed). The manifest's first run marked the commit ``-dirty``,
because the run's own log lay untracked in the clone. The log was moved out
of the clone, the manifest was removed and ``make handoff`` ran again. It
rebuilt only the manifest and the check, and the manifest now names
``1f5ef03`` clean. The manifest is kept in ``runs/release_1_0_manifest.txt``.

The top's Liberty model against flat timing at its ports, worst slack of
each group (ns, setup at slow and hold at fast, 5% derates on):

=====================  =====  ======  ========  ========  ========
Group                  Ports  Check   Flat      Model     Gap
=====================  =====  ======  ========  ========  ========
RF stream              in     setup   +1.852    +2.061    +0.209
RF stream              out    setup   +2.871    +2.709    -0.162
IQ bus                 in     setup   +1.697    +1.860    +0.163
IQ bus                 out    setup   +2.303    +2.141    -0.162
displacement stream    in     setup   +1.615    +1.778    +0.163
displacement stream    out    setup   +1.843    +1.681    -0.162
AHB                    in     setup   +2.474    +2.653    +0.179
AHB                    out    setup   +3.140    +3.074    -0.066
scan                   in     setup   +1.867    +2.082    +0.216
scan                   out    setup   +1.677    +1.609    -0.069
reset and interrupt    in     setup   +2.182    +2.325    +0.143
reset and interrupt    out    setup   +3.847    +3.781    -0.066
RF stream              in     hold    +0.057    +0.117    +0.061
IQ bus                 out    hold    +0.098    +0.030    -0.067
scan                   in     hold    +0.054    +0.119    +0.065
=====================  =====  ======  ========  ========  ========

With derates off in both sessions every group agrees within 0.009 ns, so the
model is exact. With them on, the model reads inputs up to 0.216 ns better
than flat timing, because a timing model's setup and hold checks carry no
derate, and outputs up to 0.162 ns worse, because flat timing credits the
clock path that the output shares with its reference register. The SoC must
add the input margin itself (``doc/integration.rst``).

Not checked
-----------

* Sign-off's DRC without the kit's density rules and, as sign-off does over
  10,000 cells, without its extra rules. The SRAMs are black boxes to DRC
  and LVS, and their figures rest on the kit's Liberty.
* The kit's density deck, run on this run's top GDS afterwards (18
  minutes), fails, because the block carries no metal or active fill:
  Activ 30.5% against a minimum of 35%, Metal1 to Metal5 11.7 to 23.4%
  against 35%, TopMetal1 15.9% against 25%. GatPoly (23.0%) and TopMetal2
  (38.7%) pass. Fill is left to the SoC, which must check density on the
  merged GDS (integration notes, section Placement, fill and antennas).
* The kit's full deck without density, extra rules included, run on this
  run's top GDS afterwards (86 minutes, ``run_drc.py --no_density
  --mp=4``): the maximal rule set found 0 errors, and the only rule broken
  is ``metal1_pin_Offgrid``, with 12,800 markers. All of them lie on the
  Metal1 pin shapes of the kit's SRAM layouts: 768 on each of the 16 lane
  SRAMs and 512 inside the merger SRAM's own cell. Those layouts are the
  kit's and were not changed.
* Capture cycles in scan mode. The scan shift covered zero delay, the fast
  corner and the slow corner, the last on sign-off's slow parasitics, which
  are the nominal extraction with capacitance scaled by 1.12.
* The stricter antenna deck for the lane edges is not part of the run. It
  ran on this run's top GDS afterwards and found no marker (run C of
  ``antenna_1``).
* The top's abstract was not tried in an SoC floorplan, and no DRC or LVS
  ran on the copied hand-off GDS files (they are the signed-off files, with
  the same sha256).
