Release 1.3
===========

The release run that signed off the 150 MHz grade: one ``make release
VARIANT=150mhz`` in a fresh clone of commit ``1667d64`` with an empty build
folder, an empty home folder, and no step by hand. It applied the SAD
limit patch to a copy of the sources, synthesized both levels from it,
built the lane and then the top to their routed databases at 6.666 ns with
decap and spare cells, built release 1.2's routed top for the frozen check,
ran the full sign-off of the lane and then of the top with sign-off's
release bars (``signoff run --release``), then the project's checks and
simulations on the same layouts, and then ``make handoff``. It took
42 minutes 42 seconds on 4 layout threads and 4 sign-off jobs, beside the
three releases below::

   lane-signoff               PASS   849 s
   top-signoff                PASS  1165 s
   project-checks             PASS    23 s
   check-scan_shift           PASS   424 s
   check-xreset               PASS    10 s
   handoff                    PASS    91 s
   release_150mhz: 6 passed, 0 failed

Commit ``1667d64`` differs from ``9d47e0d``, where the first release run
failed (below), in the testbench, whose W1C race trials now hold at any
ratio of the two clock periods, and in files that the release does not
read (documents, records, and the scripts that judged the testbench change
on copies). No RTL, constraint, setting or layout script changed, and both
levels came out byte for byte as in the first run:

=====  ===========  ===========
Level  DEF          GDS
=====  ===========  ===========
lane   171cbd12...  2580e8db...
top    52bd4798...  b118fa98...
=====  ===========  ===========

Verdicts and checks
-------------------

::

   SIGNOFF PASS sad_lane_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_150mhz: 32 passed; not applicable: rebuilt, faults

   PASS  bench        15 of 15 items passed        (lane)
   PASS  bench        16 of 16 items passed        (top)
   PASS  gatesim      24 of 24 items passed        (each level)
   PASS  coverage     3 of 3 items passed          (each level)
   PASS  mutants      2 of 2 items passed          (each level)
   PASS  frozen       4 of 4 items passed          (top)
   PASS  levels       1 of 1 items passed          (top)

   CHECK flat_timing PASS setup +0.177 ns (func slow), hold +0.025 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.070 ns, skew 0.237 ns (0.517 ns with derates), sink off its level's mean 0.135 ns, lane mean off the top's 0.037 ns
   CHECK hold_buffers PASS sad_lane 1.89%, sad_top 3.95%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 61.7% of the core in the layout, 53.7% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3015.84 x 1890.00 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK scan_shift PASS chains=20 lengths=682,683,...,682,683,978,978,978,247 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed

Every group of sign-off passed at both levels: lock, design, size,
structure, equivalence, crossings, placement, routing, antennas, the power
grid, static IR drop, DRC, LVS, parasitics, corners, slack in both modes,
clocks, port budgets (the lane's own at 4.333 ns), SDC, electrical rules,
power, the testbench on the RTL and on the synthesized and final netlists
(all 12 runs, ``test=regs`` at 6.666 ns included), coverage, mutants,
goals, record and, at the top, the lane's verdict and the frozen check
against release 1.2's routed top, built in the same run byte for byte as
released (DEF sha256 ``6fcd7cde...``), which kept ports, pins (layers and
shapes), pin order and outline. The reset simulation ran on the patched RTL
and the grade's netlist, and the scan shift ran through all 20 chains, with
the 278 spare flops off the chains and their scan enable on its tie.

The clock report and the flat timing of this run are the first run's line
for line, and the hand-off's manifest equals the first run's in every
hash.

Coverage and mutants
--------------------

These are sign-off's figures under the release bars, which leave the lane's
own testbench out, so the lane is judged through the top's bench alone.

=====  ==========  =============  =============  ================
Level  Lines       Branches       Mutants, all   Mutants, control
=====  ==========  =============  =============  ================
lane   99.2%       98.2%          29 of 30       19 of 20
top    99.7%       98.9%          30 of 30       19 of 20
=====  ==========  =============  =============  ================

The limits are 90% and 90%, and 26 of 30 and 14 of 20. The survivors are
the known ones (``runs/mutants.rst``): at the lane, 3, a stuck write
enable in the SRAM wrapper that the bench cannot tell apart, and 92, which
the lane's own testbench kills when it runs; at the top, 90, equivalent
under the reset minimum.

Release 1.3 against release 1.2
-------------------------------

===============================  ===============  ===============  ======================
Figure                           1.2              1.3              note
===============================  ===============  ===============  ======================
core period (ns)                 7.5              6.666
lane setup, func slow (ns)       +0.820           +0.353
lane hold, fast (ns)             +0.103           +0.095
lane latency, slow (ns)          1.595            1.567
top setup, func slow (ns)        +0.643           +0.177           east IQ stage
top setup, shift slow (ns)       +2.433           +0.188           reset bound
top hold, fast (ns)              +0.040           +0.031           ``rf_data`` in
flat setup / hold (ns)           +0.643/0.053     +0.177/0.025
insertion delay (ns)             3.052            3.070
skew, with derates (ns)          0.254, 0.532     0.237, 0.517
sink off mean / lane off (ns)    0.136, 0.042     0.135, 0.037
hold buffers lane / top (%)      1.88, 3.79       1.89, 3.95
IR drop lane / top (%)           0.028, 0.187     0.067, 0.290
power lane / top (mW)            33.2, 150.2      38.2, 173.2
placed cells lane / top          22,103/13,936    22,808/14,287    decap not counted
cell area lane / top (um2)       353,997          364,765          with spares
                                 298,222          305,953
decap cells lane / top           0 / 0            4,294 / 2,505    50,096 / 31,222 um2
spare groups lane / top          0 / 0            29 / 23          551 / 437 cells
global route overflow lane/top   7 / 2            3 / 5            tracks, 1.2 as 1.1
DRC, router, antenna             0, 0, 0          0, 0, 0
models against flat (ps)         0.2              6.5              at most, optimistic
search-center loop (cycles)      9                9                by the pipeline; every run asserts 10 or less
cycles a result                  29               29               bench workload
coverage lane (%)                99.2, 98.2       99.2, 98.2       lines, branches
coverage top (%)                 99.7, 98.9       99.7, 98.9       lines, branches
mutants lane / top               29/19, 30/19     29/19, 30/19     of 30 / 20
===============================  ===============  ===============  ======================

The worst setup path of the top is now the IQ bus's second stage, about
2.9 mm of wire and repeaters from ``u_iq_west`` to ``u_iq_east`` with no
logic between them (bit 111, +0.177 ns). The shift-mode figure at the top is the core
reset's bound into the lanes, now one core period of 6.666 ns. Hold is the
``rf_data`` inputs into the ingress registers, as in every release.

The logic is 78,210 cells over all levels. About 105,500 cells are placed
against the 85,000 that the specification planned, because the clock
trees, port buffers, hold cells and spare cells come on top of the logic.

The clock report of both levels, per sink group, and the flat timing of
this run are in ``runs/release_1_3_clock.txt`` and
``runs/release_1_3_flat_timing.txt``, and the hand-off's manifest in
``runs/release_1_3_manifest.txt``.

Lane port budgets and latency
-----------------------------

The lane's constraints put 4.333 ns outside its signal ports, half of what
the 6.666 ns cycle leaves after 2.0 ns for uncertainty, OCV and skew. The
lane's sign-off held every port to that budget, and flat timing held the
whole paths across the boundary at both corners:

======================================  =============  =============
Worst boundary path in flat timing      Setup (ns)     Hold (ns)
======================================  =============  =============
lane to top, functional, slow           +2.775         +0.847
top to lane, functional, slow           +0.798         +0.682
lane to top, functional, fast           +5.016         +0.280
top to lane, functional, fast           +4.201         +0.232
======================================  =============  =============

The top-to-lane setup path is the core reset's release from the
synchronizer into a lane's clock gate. The lane's latency from its clock
pin to the mean of its 2,792 sinks (SRAMs and spare flops included) in each
placement, against the lane's own run (1.567 ns in sign-off, 1.574 ns slow
and 0.669 ns fast in the flow's report). The pin arrival is the midpoint of
the early and late rising arrival at the input of the lane's first clock
buffer (``clock_trunk6190``), read after the first run (below) in a timer
session with its sign-off netlists and corner parasitics of both levels and
the functional constraints. The means are the flat check's.

===========  ==========  ===========  ============  ==========  ===========  ============
Lane         Pin, slow   Mean, slow   Latency slow  Pin, fast   Mean, fast   Latency fast
===========  ==========  ===========  ============  ==========  ===========  ============
u_lane0      1.216       2.774        1.558         0.527       1.190        0.663
u_lane1      1.195       2.753        1.557         0.509       1.171        0.662
u_lane2      1.216       2.774        1.558         0.527       1.190        0.663
u_lane3      1.195       2.753        1.557         0.508       1.171        0.662
===========  ==========  ===========  ============  ==========  ===========  ============

One latency holds in all four placements within 1 ps, 10 to 16 ps below the
lane's own figures and 42 ps below the 1.6 ns that the top's tree is built
for. The levels' means then lie 37 ps apart at slow, against 100 ps allowed.

Decap, spare cells and the kit's decks
--------------------------------------

The layouts hold 4,294 decap cells in each lane (50,096 um\ :sup:`2`,
138 pF) and 2,505 in the top (31,222 um\ :sup:`2`, 87 pF), placed before
detailed routing and kept by every later stage, and 29 spare groups in each
lane (551 cells) and 23 in the top (437 cells), listed in the integration
notes. Sign-off's DRC passed at both levels with them, rule M1.b included.
Three of the kit's decks ran on the top GDS of the first run, which holds
the lanes (sha256 beginning ``b118fa98``, the same file as this run's):

* The stricter antenna deck for the nets across the lane edges found no
  marker (16 minutes 48 seconds).
* The kit's full deck without density, extra rules included
  (``run_drc.py --no_density --mp=2``, 74 minutes): no error in the
  maximal rule set, and the only rule broken is ``metal1_pin_Offgrid``,
  with 12,800 markers, as on every release, on the Metal1 pin shapes of the
  kit's SRAM layouts. Rule M1.b and every other Metal1 rule pass with the
  decap and spare cells in place.
* The kit's density deck (11 minutes) fails as on every release, because
  the block carries no fill: Activ 31.53% against a minimum of 35% (30.83%
  in release 1.2, the decap cells add active area), Metal1 to Metal5 13.25
  to 26.74% against 35%, TopMetal1 16.82% against 25%. GatPoly (21.35%) and
  TopMetal2 (38.62%) pass.

Hand-off
--------

``make handoff VARIANT=150mhz`` wrote 22 views (216 MB) into
``build/150mhz/handoff/`` and its check read every one back (17 checks
passed). The read-back of the SPEF found 407 drivers without parasitics
in the lane and 1,972 in the top, all of them spare outputs that drive
nothing. The manifest names ``1667d64`` and equals the first run's in every
hash. Against flat timing, in both modes at both corners, with the derates
and without, no row of the 192 reads more than 6.5 ps optimistic
(``ahb_hwdata[1]``, hold in the shift mode, slow, with derates).

First release run at 9d47e0d
----------------------------

The first ``make release VARIANT=150mhz``, in a fresh clone of ``9d47e0d``
(36 minutes 56 seconds), built these same layouts and passed every project
check and the hand-off, but failed sign-off at both levels on the
testbench's run ``test=regs`` alone and the groups that need it::

   SIGNOFF FAIL sad_lane_150mhz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL sad_top_150mhz (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: rebuilt, faults

   fail run/test=regs,sad_high: BENCH FAIL at 47745.2 ns: W1C race: trial not repeatable, event at edge 76 against 75, ...

The W1C trials assumed that both clocks come back to one phase, so that a
trial repeated the first cycle for cycle. At 6.666 ns against 10 ns they
never do, the status mirror took an event one ``clk_ahb`` edge later in
some trials, and every clear gave the outcome that its own trial's event
edge called for (``runs/grade_1.rst``). The testbench now judges each
trial against its own event edge, within the mirror's spread of the
first trial's (interface specification, section Status mirror latency),
and fixes three places where its resets depended on the clock ratio and
one where the AHB reset was one edge short of its minimum. The change was
judged on copies before it went into the testbench
(``runs/w1c_phase_1.rst``), and ``make bench-periods`` runs the bench at
6.0 to 7.5 ns on the committed sources.

Releases 1.0, 1.1 and 1.2 at the same commit
--------------------------------------------

Beside the release run, ``make release``, ``make release VARIANT=compact``
and ``make release VARIANT=eco1`` ran in three more fresh clones of
``1667d64`` with empty build and home folders (4 layout threads and 4
sign-off jobs each), in 37 minutes 17 seconds, 36 minutes 8 seconds and
38 minutes 15 seconds. All three gave every step PASS, with SIGNOFF PASS
under the release bars::

   SIGNOFF PASS sad_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sad_lane_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sad_lane_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_eco1: 32 passed; not applicable: rebuilt, faults

Every layout came out byte for byte as released:

=======  ============  ============  ============  ============
Release  Lane DEF      Lane GDS      Top DEF       Top GDS
=======  ============  ============  ============  ============
1.0      3b05055b...   ce226698...   00501998...   a24bbd53...
1.1      0d6f2a7e...   18407cbf...   948456bd...   ee32fa84...
1.2      0d6f2a7e...   18407cbf...   6fcd7cde...   ed6ce6f7...
=======  ============  ============  ============  ============

Their sign-off figures are those of their records, coverage and mutants
included (lane 99.2% and 98.2%, 29 of 30 and 19 of 20; top 99.7% and
98.8% to 98.9%, 30 of 30 and 19 of 20), so the testbench change moved no
score at 7.5 ns. Release 1.2's hand-off manifest equals
``runs/release_1_2_manifest.txt`` in every hash. Releases 1.0's and 1.1's
differ from their recorded manifests only where they did at the rebuilds
of releases 1.2 and 1.3: the top's three timing models, which the
corrected method of run Hand-off 2 writes, and for release 1.0 the six
SPEF files, whose date field is empty since ``128c6c2``. The models are
those of the rebuild at ``9d47e0d`` (1.0: ``329310ca...``,
``a628e5ed...``, ``c3606ae6...``; 1.1: ``372eac2b...``, ``3b116a9d...``,
``6f3bdf96...``, fast, slow and typical), and every comparison with flat
timing passed all 192 rows, at most 0.2 ps optimistic.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``6a48d5b`` (the records of this run on
top of ``1667d64`` and the standing tests of other clock ratios) with an
empty home folder passed all 11 steps in 13 minutes 1 second. Its sign-off
groups ran with the changed testbench, and ``grade-ci`` took the grade's
lane through placement as before.

Not checked
-----------

* Any dynamic drop, so the decap cells' benefit is not measured.
* The function of the spare cells, which nothing reads, and their faults.
* Capture cycles in scan mode.
* The reset simulation runs at 7.5 ns only, on the grade's netlist too, and
  ``tb/run.sh`` runs the bench at 7.5 ns only. ``make bench-periods`` and
  sign-off run it at 6.666 ns.
  Correction: the reset simulation ran at 8 ns, as run
  ``runs/xreset_period_1.rst`` (at ``8825972``) read.
* The lane latency in each placement (above) was read in a timer session
  after the first run. This run's layouts, hand-off netlists and
  parasitics are the same files, and its flat timing and clock report the
  same lines, so it was not read again.
* Sign-off's DRC runs without the kit's density rules and, over 10,000
  cells, without its extra rules (both ran on this GDS, above). The block
  carries no fill, so the density deck fails.
* The typical timing model is not compared against flat timing.
