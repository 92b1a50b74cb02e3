Release 1.5
===========

The release run that signed off the low-power derivative of release 1.4:
one ``make release VARIANT=low_power`` in a fresh clone of commit
``1ea808f`` with an empty build folder, an empty home folder, and no step
by hand. It applied both ECO patches and ``eco/low_power.patch`` to a copy
of the sources, synthesized and laid out both levels afresh, the top with
its clock rounds after the ECO, rebuilt release 1.3 for the frozen check
(its routed top byte for byte, DEF ``52bd4798...``), ran the full sign-off
of the lane and then of the top with sign-off's release bars, then the
project's checks and simulations on the same layouts, and then ``make
handoff``. It took 62 minutes 21 seconds on 4 layout threads and 4 sign-off jobs::

   lane-signoff               PASS  1244 s
   top-signoff                PASS  1607 s
   project-checks             PASS   247 s
   check-scan_shift           PASS   514 s
   check-xreset               PASS    14 s
   handoff                    PASS   114 s
   release_low_power: 6 passed, 0 failed

The two old-release rebuilds below and CI ran beside it.

Verdicts and checks
-------------------

::

   SIGNOFF PASS sad_lane_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_low_power: 32 passed; not applicable: rebuilt, faults

   PASS  power        3 of 3 items passed        (lane: 28.36 mW on test=workload, typ_1p20V_25C)
   PASS  power        4 of 4 items passed        (top: 133.9 mW for the block)
   PASS  goals        3 of 3 items passed        (each level: die area, power)
   PASS  frozen       4 of 4 items passed        (top: ports, pins, pin_order, outline, 0 changes each)
   PASS  levels       1 of 1 items passed        (top)
   PASS  record       15 of 15 and 16 of 16      (lane and top, against runs/signoff.csv)

   CHECK flat_timing PASS setup +0.076 ns (func slow), hold +0.039 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.097 ns, skew 0.250 ns (0.532 ns with derates), sink off its level's mean 0.158 ns, lane mean off the top's 0.057 ns
   CHECK hold_buffers PASS sad_lane 1.75%, sad_top 3.34%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 61.9% of the core in the layout, 53.9% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3015.84 x 1890.00 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK lockstep PASS 12 of 12 runs, every output of sad_top equal at every edge of both clocks
   CHECK scan_shift PASS chains=20 lengths=688,688,688,689,...,688,689,978,978,979,247 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed

Every group of sign-off passed at both levels: lock, design, size,
structure, crossings, the power grid, the frozen check (top), equivalence,
antennas, the RTL check, routing, placement, parasitics, electrical rules,
slack in both modes, corners, LVS, macros, DRC, the testbench on the RTL
(all 12 runs at 6.666 ns), exceptions, clocks, constrained paths, SDC,
coverage, power, the testbench on the synthesized and final netlists,
static IR drop, mutants, the lane's verdict (top), goals and record. The
layouts are byte for byte those of run ``low_power_1`` (lane DEF
``8e1173bb...``, GDS ``3a26eb6c...``; top DEF ``1e43dc9a...``, GDS
``45ea81ed...``), so ``doc/sad_top_low_power.png`` shows this layout.

Power
-----

Sign-off's power on the testbench's sustained workload
(``test=workload``, 29 cycles a result) at the typical corner, with every
pin's activity from the final netlist (100% annotated):

===============================  ===========  ===========  ======
Figure (mW)                      Release 1.4  Release 1.5  Goal
===============================  ===========  ===========  ======
lane                             38.20        28.36        33.0
block, lanes included            173.25       133.94       151.0
the top's own cells              20.44        20.50
===============================  ===========  ===========  ======

The lane is 25.8% below release 1.4 and the block 22.7%. By class and by
unit, from ``make power-breakdown`` on these layouts (run ``low_power_1``
gives the same figures, since the layouts are the same files):

====================  ========  ========  ==========================  ========  ========
Lane class (mW)       1.4       1.5       Lane unit (mW)              1.4       1.5
====================  ========  ========  ==========================  ========  ========
flop clock pins       10.786    4.930     lag difference registers    10.243    6.983
flop data             6.669     5.925     window and word history     4.955     3.794
clock tree            6.374     4.089     lag accumulators, adders    3.261     2.871
clock gates           0.123     0.230     compare tree                2.079     0.629
SRAMs                 7.485     7.486     SRAM output registers       1.376     0.701
other logic           6.383     5.305     load capture                0.740     0.230
spare cells           0.374     0.388     kernel register             0.429     0.328
leakage               0.008     0.008     SRAM macros and their pins  7.696     7.701
====================  ========  ========  ==========================  ========  ========

Of the lane's flop clock-pin edges, 65.2% are gated off (23.8% in release
1.4); over the block 67.9% (35.7%). The lane's tree by buffer size:

=============  ================  ================
Buffer         1.4: count, mW    1.5: count, mW
=============  ================  ================
``buf_16``     29, 1.220         22, 0.763
``buf_8``      193, 1.924        243, 2.167
``buf_4``      273, 3.087        233, 0.927
``buf_2``      47, 0.142         98, 0.229
``buf_1``      0                 1, 0.004
behind a gate  210 of 542        517 of 597
=============  ================  ================

Each gate saved near the plan's estimate (run ``low_power_1``, section Power
against the plan): 9.84 mW a lane against 7.06 mW firm and 1.9 mW
uncertain, the clock tree's leaves 2.29 mW against 1.5 mW.

Timing, clocks and layout
-------------------------

================================================  =================  =================
Figure                                            Release 1.4        Release 1.5
================================================  =================  =================
lane setup / hold (ns)                            +0.353 / +0.095    +0.297 / +0.106
top setup / hold (ns)                             +0.177 / +0.031    +0.077 / +0.028
top shift setup (ns)                              +0.188             +1.258
flat setup / hold (ns)                            +0.177 / +0.025    +0.076 / +0.039
insertion (ns)                                    3.070              3.097
skew over both levels, with derates (ns)          0.237, 0.517       0.250, 0.532
worst sink off its level's mean (ns)              0.135              0.158
lanes' means off the top's (ns)                   0.037              0.057
hold cells, lane / top                            1.89% / 3.95%      1.75% / 3.34%
static IR drop, lane / top                        0.067% / 0.290%    0.091% / 0.272%
placed cells, lane / top                          22,808 / 14,287    22,774 / 14,547
lane registers, clock gates                       2,730, 33          2,753, 60
================================================  =================  =================

The lane's latency is 1.593 ns at the slow corner in its own flow, and in
the flat sessions the lanes' means (2.795 ns for ``u_lane0`` and
``u_lane2``, 2.848 ns for ``u_lane1`` and ``u_lane3``) lie 0.003 and
0.057 ns behind the top's mean of 2.792 ns: one lane latency holds in all
four placements. The top's worst setup path is the IQ bus (``u_iq_west`` to
``u_iq_east``) and its worst hold ``rf_data[93]`` into the ingress, both
thinner than in release 1.4. The clock report and flat timing are in
``runs/release_1_5_clock.txt`` and ``runs/release_1_5_flat_timing.txt``,
and the hand-off's manifest in ``runs/release_1_5_manifest.txt``.

Function
--------

The locked testbench and model ran unchanged on the new RTL at 6.666 ns,
on the RTL and both netlists, in sign-off's bench and gate-level groups.
The project check ``lockstep`` ran release 1.4's RTL and release 1.5's side
by side on all 12 runs, every output of ``sad_top`` equal at every edge of
both clocks. The lockstep's compares inside the lanes, and its hold and
gate checks of the gated groups, landed after this commit (run
``lockstep_2``); ``make lockstep VARIANT=low_power`` with them, at
``aeb5ca1`` on the same RTL, passed all 12 runs as well.

======  =============  ===============  ===============  ================
Level   Lines          Branches         Mutants, all     Mutants, control
======  =============  ===============  ===============  ================
lane    99.2%          98.2%            30 of 30         19 of 20
top     99.7%          98.9%            30 of 30         18 of 20
======  =============  ===============  ===============  ================

The survivors are lane 92, as at every release since the release bars
leave the lane bank testbench out, and top 90 and 94, as in release 1.4
(94 proved equivalent with ``scan_en`` low, run ``mutant_94``). The lane
check set aside mutants 0, 2, 5, 98 and 101 without proof, of which the
lockstep's gate check kills 5, 98 and 101 (runs ``lockstep_2`` and
``mutants``). Run ``mutant_0_2`` has since proved 0 and 2 equivalent with
``scan_en`` low (Mutants 0 and 2 of release 1.5).

Other releases at the same commit
---------------------------------

Releases 1.0 to 1.4 were rebuilt at ``1ea808f`` from fresh clones through
their hand-off (``make lane-views`` and ``make handoff`` with each
``VARIANT``), without their sign-off runs. Releases 1.2's, 1.3's and 1.4's
manifests equal the recorded ones in every hash. Release 1.1's differs only
in the top's three timing models and release 1.0's in those models and the
dates of its six SPEF files, as at every rebuild since ``9d47e0d`` and
``128c6c2`` (run ``release_1_4``, section Releases 1.0 to 1.3 at the same commit): every GDS,
abstract and netlist is byte for byte as released.

The kit's decks
---------------

On the top GDS of this run (``45ea81ed...``), which holds the lanes:

* The stricter antenna deck for the nets across the lane edges: no marker
  (19 minutes 19 seconds).
* The kit's full deck without density, extra rules included
  (``run_drc.py --no_density --mp=4``, 87 minutes): no error in the maximal
  rule set, and the only rule broken is ``metal1_pin_Offgrid``, with 12,800
  markers on the Metal1 pin shapes of the kit's SRAM layouts, as on every
  release. The density deck was not run; the block carries no fill.

CI
--

``.ci/run`` in a fresh clone of ``aeb5ca1`` with an empty home folder
passed 13 of 13 steps in 21 minutes 47 seconds, the new step
``low-power-ci`` (release 1.5's lane through placement with its floorplan
and scan check and sign-off's early run) in 37 s, and again at
``962997d`` in 19 minutes 12 seconds. The commits after ``1ea808f`` add
the lockstep's inner checks and records, which no layout reads.

Not checked
-----------

* The power is one workload's at the typical corner. An idle block, other
  line lengths and the slow and fast corners were not read, and glitches
  are not counted.
* Sign-off's DRC ran without the kit's extra rules, as for every release of
  over 10,000 cells, and without its density rules. The block carries no
  fill, as release 1.3.
* Capture cycles through the new gates are not simulated. The scan shift
  runs through every chain with the gates open by their test enable.
* The typical timing model is not compared against flat timing, as before.
