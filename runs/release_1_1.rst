Release 1.1
===========

The release run of the compact outline: one ``make release VARIANT=compact``
in a fresh clone of commit ``a7488f2`` with an empty build folder, and no
step by hand. It rebuilt both compact levels from synthesis to GDS, ECOs
included, ran the full sign-off of the lane and then of the top with
sign-off's release bars (``signoff run --release``), then the project's
checks and simulations on the same layouts, and then ``make handoff``. It
took 24 minutes 16 seconds on 4 layout threads and 6 sign-off jobs::

   lane-signoff               PASS   406 s
   top-signoff                PASS   583 s
   project-checks             PASS    18 s
   check-scan_shift           PASS   378 s
   check-xreset               PASS    10 s
   handoff                    PASS    61 s
   release_compact: 6 passed, 0 failed

Verdicts and checks
-------------------

::

   SIGNOFF PASS sad_lane_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_compact: 31 passed; not applicable: frozen, rebuilt, faults

   CHECK flat_timing PASS setup +1.069 ns (func slow), hold +0.054 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.035 ns, skew 0.243 ns (0.520 ns with derates), sink off its level's mean 0.123 ns, lane mean off the top's 0.047 ns
   CHECK hold_buffers PASS sad_lane 1.88%, sad_top 3.86%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 60.6% of the core in the layout, 53.7% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3015.84 x 1890.00 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK scan_shift PASS chains=20 lengths=682,683,...,971,972,972,212 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed

The lock check passed at both levels. The goals passed: the lane's die area
of 1,079,909 um\ :sup:`2` against 1,073,400 to 1,084,200, the top's of
5,699,938 um\ :sup:`2` against at most 5,750,000, and 29 cycles a result
against 32. The record check passed at both levels against the figures of
the compact runs in ``runs/compact_floorplan_1.rst``. ``signoff/pending``
was empty. The layouts came out byte for byte the same as those of run 8 of
that record (lane DEF sha256 ``0d6f2a7e...``, lane GDS ``18407cbf...``, top
DEF ``948456bd...``, top GDS ``ee32fa84...``).

Figures
-------

==========================  ============  ============  ============  ============
Figure                      sad_lane 1.0  sad_lane 1.1  sad_top 1.0   sad_top 1.1
==========================  ============  ============  ============  ============
die (um)                    1,542.72 x    1,442.88 x    3,215.52 x    3,015.84 x
                            699.30        748.44        2,014.74      1,890.00
die area (um2)              1,078,824     1,079,909     6,478,437     5,699,938
setup, func slow (ns)       +0.721        +0.820        +1.399        +1.137
setup, shift slow (ns)      +17.394       +17.437       +2.548        +2.463
hold, fast (ns)             +0.099        +0.103        +0.054        +0.040
clock latency, slow (ns)    1.599         1.595         2.720         2.764
clock skew (ns)             0.127         0.144         0.286         0.238
clock-pin slew, typ (ps)    53.8          53.8          65.9          66.4
IR drop (%)                 0.029         0.028         0.163         0.188
power (mW)                  33.5          33.2          150.9         150.1
placed cells                22,011        22,103        13,385        13,690
cell area (um2)             354,037       353,997       289,807       293,062
utilization (%)             60.8          60.6          75.7          86.4
DRC, router, antenna        0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
mutants all / control       29 / 19       29 / 19       30 / 19       30 / 19
lines / branches (%)        99.2 / 98.2   99.2 / 98.2   99.7 / 98.8   99.7 / 98.8
==========================  ============  ============  ============  ============

The columns 1.0 are run release_1_0. The top's utilization is sign-off's
figure over the core outside the lanes, which shrank with the spine. At a
release sign-off leaves the lane's own load-bank testbench out, so lane
mutant 92 survives as in release 1.0 and is caught in every run that counts
that testbench (``runs/mutants.rst``).

The die is 778,499 um\ :sup:`2` smaller, 12.0% of release 1.0's, and 50,062
um\ :sup:`2` under the 5.75 mm\ :sup:`2` bound. All of it comes from the
spine, 317.52 um tall instead of 540.5 um. The lanes keep their area within
0.1%.

The clock report per sink group and the flat timing results, with the worst
paths across the lane boundary, are kept as excerpts in
``runs/release_1_1_clock.txt`` and ``runs/release_1_1_flat_timing.txt``, and
the manifest of the hand-off in ``runs/release_1_1_manifest.txt``.

Lane latency in each placement
------------------------------

The lane's latency from its clock pin to the mean of its sinks (SRAMs
included), in each of the four placements, against the lane's own
sign-off. The pin arrival is the midpoint of the early and late rising
arrival at the input of the lane's first clock buffer (``clock_trunk6158``,
a few um inside the pin), read after the run in a timer session on this
run's sign-off netlists and corner parasitics of both levels. The mean is
over the 2,734 sinks of each lane in the flat check's arrivals of this run.

===========  ==========  ===========  ============  ==========  ===========  ============
Lane         Pin, slow   Mean, slow   Latency slow  Pin, fast   Mean, fast   Latency fast
===========  ==========  ===========  ============  ==========  ===========  ============
own run                                1.595                                  0.676
u_lane0      1.170       2.785        1.615         0.496       1.180        0.684
u_lane1      1.213       2.811        1.598         0.522       1.201        0.680
u_lane2      1.170       2.785        1.615         0.496       1.180        0.684
u_lane3      1.213       2.811        1.599         0.522       1.202        0.680
===========  ==========  ===========  ============  ==========  ===========  ============

One latency holds in all four placements within 20 ps of the lane's own
1.595 ns, against 7 ps in release 1.0. The west lanes' pins are reached
43 ps before the east ones', and their means only 26 ps before, so the west
placements read 17 ps more. The clock reaches the west lanes' pins with a
slew of 52 ps against 42 ps at the east ones, which accounts for 6 ps of it
in the lane's first clock buffer (150 against 144 ps, slow). The rest was
not traced. The lane means lie within 0.047 ns of the top's, against
0.1 ns.

Hand-off
--------

``make handoff VARIANT=compact`` wrote 22 views (210 MB) into
``build/compact/handoff/`` and its check read every one back (17 checks
passed). The manifest names ``a7488f2`` clean, because the run's log was
written outside the clone. The SPEF files carry an empty date field, so a
rebuild gives the same files (shown on release 1.0 in
``runs/release_1_0_rebuild.rst``).

The top's Liberty model against flat timing at its ports, with the 5%
derates, reads up to 0.243 ns optimistic at the inputs (scan inputs, setup
at slow) and up to 0.185 ns pessimistic at the outputs, against 0.22 and
0.16 ns in release 1.0, for the same causes: derates do not reach the
model's check arcs, and flat timing credits the clock path shared with the
reference register. Without derates the two agree within 3 ps. The IQ
outputs read +2.515 ns of setup in flat timing at slow, which settles
review item C1 on the layout.

Run after the release
---------------------

Three of the kit's decks ran on this run's top GDS (sha256 beginning
``ee32fa84``) afterwards:

* The stricter antenna deck for the nets across the lane edges found no
  marker (run D of ``antenna_1``).
* The kit's density deck (15 minutes) fails, as on release 1.0, because
  the block carries no metal or active fill: Activ 30.8% against a minimum
  of 35%, Metal1 to Metal5 13.1 to 25.1% against 35%, TopMetal1 16.7%
  against 25%. GatPoly (21.4%) and TopMetal2 (38.6%) pass. Fill is left to
  the SoC, as for release 1.0.
* The kit's full deck without density, extra rules included
  (``run_drc.py --no_density --mp=4``, 71 minutes): the maximal rule set
  found 0 errors, and the only rule broken is ``metal1_pin_Offgrid``, with
  12,800 markers, as on release 1.0. All lie on the Metal1 pin shapes of
  the kit's SRAM layouts: 768 inside each of the 16 lane SRAMs (found by
  their placement in the compact lanes) and 512 inside the merger SRAM's
  own cell.

Not checked
-----------

* Sign-off's DRC runs without the kit's density rules and, as sign-off does
  over 10,000 cells, without its extra rules (both run afterwards, above).
  The SRAMs are black boxes to sign-off's DRC and LVS, and their figures
  rest on the kit's Liberty.
* Capture cycles in scan mode. The scan shift covered zero delay, the fast
  corner and the slow corner, the last on sign-off's slow parasitics.
* The compact top's abstract was not tried in an SoC floorplan.
