Release 1.2
===========

The release run of the SAD limit change: one ``make release VARIANT=eco1``
in a fresh clone of commit ``57801b6`` with an empty build folder, and no
step by hand. It rebuilt release 1.1 from synthesis (the compact lane and
top to their routed databases), applied the patch to a copy of the sources,
synthesized the patched top and the change alone, ran the ECO's stages on
release 1.1's routed top, ran the full sign-off of the lane and then of the
ECO's top with sign-off's release bars (``signoff run --release``), then the
project's checks and simulations on the same layouts, and then ``make
handoff``. It took 32 minutes 53 seconds on 4 layout threads and 6
sign-off jobs, beside the two rebuilds below::

   lane-signoff               PASS   532 s
   top-signoff                PASS   814 s
   project-checks             PASS    25 s
   check-scan_shift           PASS   492 s
   check-xreset               PASS    12 s
   handoff                    PASS    98 s
   release_eco1: 6 passed, 0 failed

A first release run at ``bcf1233``, before the patch's bench checked each
lane's busy bit (a second mutant draw had found that unchecked), passed
every step in the same way, with the same layouts and figures.

Verdicts and checks
-------------------

::

   SIGNOFF PASS sad_lane_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_eco1: 32 passed; not applicable: rebuilt, faults

   CHECK flat_timing PASS setup +0.643 ns (func slow), hold +0.053 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.052 ns, skew 0.254 ns (0.532 ns with derates), sink off its level's mean 0.136 ns, lane mean off the top's 0.042 ns
   CHECK hold_buffers PASS sad_lane 1.88%, sad_top 3.79%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 60.6% of the core in the layout, 53.7% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3015.84 x 1890.00 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK scan_shift PASS chains=20 lengths=682,683,...,682,683,971,990,973,247 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed

The reset simulation ran on the patched RTL and on the ECO's netlist, with
the patched testbench, which also reads SAD_LIMIT (0000_FFFF) after the
resets. The scan shift ran through all 20 chains at their new lengths.

The lock check passed at both levels, with the locked RTL, testbench and
cases unchanged and ``signoff/sad_top_eco1.limits.toml`` included. The
goals passed: 29 cycles a result against 32, the top's die area of
5,699,938 um\ :sup:`2` against at most 5,750,000, and the ECO's own goals
below. The record check passed against ``runs/signoff.csv``. The bench,
coverage, mutants and gate-level groups ran on the patched copy
(``build/compact/eco1/src``): 12 bench runs, lines 99.7% and branches
98.9%, mutants 30 of 30 and 19 of 20 with survivor 90 as in release 1.1.
``signoff/pending`` was empty.

The frozen check against release 1.1's routed top (``9_eco.def``, sha256
``948456bd...``, rebuilt byte for byte in this run) held ports, pin shapes,
pin order, die and core, and the place of every released cell:

==================  =====  ====
ECO figure          Goal   Run
==================  =====  ====
cells added         300    246
cells removed       0      0
cells resized       0      0
cells moved         0      0
nets routed again   850    740
==================  =====  ====

The 246 cells are the change's 206 (207 from synthesis, less its tie cell,
whose reset pins took the released tie nets), 7 port buffers on the newly
read ``ahb_hwdata`` bits, 2 copies of clock gates with 7 leaf buffers, and
24 buffers of the final repairs. The layouts: lane DEF ``0d6f2a7e...`` and
GDS ``18407cbf...`` (release 1.1's), release 1.1's top DEF ``948456bd...``,
and the ECO's top DEF ``6fcd7cde...`` and GDS ``ed6ce6f7...``, the same as
in the working runs of ``runs/eco1_1.rst``.

The pictures ``doc/sad_top_eco1.png`` (the routed top, with release 1.1's
outline and pins) and ``doc/sad_top_eco1_cells.png`` (the middle of the
spine with the 246 added cells highlighted) were made before this run by
``make doc/sad_top_eco1.png VARIANT=eco1`` and ``make
doc/sad_top_eco1_cells.png VARIANT=eco1``, from the ECO's final DEF,
which repeats byte for byte.

Figures
-------

=========================  ============  ============  ==============
Figure                     sad_top 1.1   sad_top 1.2   change
=========================  ============  ============  ==============
setup, func slow (ns)      +1.137        +0.643        new AHB read path
setup, shift slow (ns)     +2.463        +2.433
hold, fast (ns)            +0.040        +0.040
clock latency, slow (ns)   2.764         2.770
clock-pin slew, typ (ps)   66.4          118.4         core copy's leaves
AHB port skew, slow (ns)   0.066         0.224         held data's gate copy
IR drop (%)                0.188         0.187
power (mW)                 150.1         150.2
placed cells               13,690        13,936        +246
cell area (um2)            293,062       298,222       +5,160
DRC, router, antenna       0, 0, 0       0, 0, 0
mutants all / control      30 / 19       30 / 19
lines / branches (%)       99.7 / 98.8   99.7 / 98.9
=========================  ============  ============  ==============

The lane is release 1.1's in every figure: setup +0.820 ns, hold
+0.103 ns, latency 1.595 ns.

The worst setup path is new: ``ahb_hwdata[2]``, with its 4.5 ns budget,
through its new port buffer at the north pins and about 740 um of wire
down the north channel to the read data register of bit 2. Release 1.1's
worst path, in the fit arbiter, keeps its +0.94 ns in the flow's report.
Hold is release 1.1's worst path.

The clock report of both levels, per sink group, and the flat timing of
this run are in ``runs/release_1_2_clock.txt`` and
``runs/release_1_2_flat_timing.txt``, and the hand-off's manifest in
``runs/release_1_2_manifest.txt``.

Lane latency in each placement
------------------------------

The lane's latency from its clock pin to the mean of its 2,734 sinks
(SRAMs included) in each placement, against the lane's own sign-off
(1.595 ns slow, 0.676 ns fast). The pin arrival is the midpoint of the
early and late rising arrival at the input of the lane's first clock
buffer (``clock_trunk6158``), read after the run in a timer session with
this run's sign-off netlists and corner parasitics of both levels and the
functional constraints. The means are the flat check's.

===========  ==========  ===========  ============  ==========  ===========  ============
Lane         Pin, slow   Mean, slow   Latency slow  Pin, fast   Mean, fast   Latency fast
===========  ==========  ===========  ============  ==========  ===========  ============
own run                                1.595                                  0.676
u_lane0      1.191       2.788        1.597         0.506       1.181        0.675
u_lane1      1.226       2.812        1.586         0.529       1.201        0.672
u_lane2      1.191       2.788        1.597         0.506       1.181        0.675
u_lane3      1.227       2.813        1.586         0.529       1.202        0.673
===========  ==========  ===========  ============  ==========  ===========  ============

One latency holds in all four placements within 11 ps of the lane's own.
The same session on this commit's rebuild of release 1.1 read the pins at
1.188 and 1.225 ns (slow), so the ECO moved them by 2 to 3 ps and the means
by 1 to 3 ps. Those 1.1 pins lie 12 to 18 ps later than in release 1.1's
record, whose session we did not keep, so the two records' latency tables
are not compared with each other.

Hand-off
--------

``make handoff VARIANT=eco1`` wrote 22 views (212 MB) into
``build/compact/eco1/handoff/`` and its check read every one back (17
checks passed). The manifest names ``57801b6``. Against release 1.1's, the
lane's ten files and the two lane SPEF copies keep their sha256, and the
top's GDS, abstract, netlist, SPEF, SDC and three timing models change.

The top's timing models are built by the corrected method (run record
Hand-off 2). Against flat timing, in both modes at both corners, with the
derates and without, no row of the 192 reads more than 0.2 ps optimistic
(``scan_out[15]``, hold in the shift mode, slow, without derates). The
most pessimistic row reads 0.817 ns (the scan inputs' setup in the shift
mode, slow, without derates).

Releases 1.0 and 1.1 rebuilt
----------------------------

Beside the release run, ``make release`` and ``make release
VARIANT=compact`` ran in two more fresh clones of ``57801b6`` with empty
build folders (4 layout threads and 4 sign-off jobs each), in 37 minutes
51 seconds and 38 minutes 54 seconds. Both gave every step PASS, with
SIGNOFF PASS for ``sad_lane`` and ``sad_top`` (30 and 31 passed) and for
``sad_lane_compact`` and ``sad_top_compact`` (30 and 31 passed) under the
release bars. Every layout came out byte for byte as released:

=======  ============  ============  ============  ============
Release  Lane DEF      Lane GDS      Top DEF       Top GDS
=======  ============  ============  ============  ============
1.0      3b05055b...   ce226698...   00501998...   a24bbd53...
1.1      0d6f2a7e...   18407cbf...   948456bd...   ee32fa84...
=======  ============  ============  ============  ============

Their hand-off manifests differ from the recorded ones only in the top's
three timing models (``sad_top_{slow,typ,fast}.lib``), which the corrected
method writes anew. Release 1.0's recorded manifest also differs in its
four SPEF files, whose date field is empty since release 1.0's rebuild at
``128c6c2`` (``runs/release_1_0_rebuild.rst``); against that rebuild's
manifest only the three models differ. The new models are those of run
Hand-off 2 byte for byte, and both comparisons passed all 192 rows (at
most 0.2 and 0.1 ps optimistic). In the run table, rows C and D are
release 1.0's rebuild and E and F release 1.1's.

Run after the release
---------------------

Three of the kit's decks ran on this run's top GDS (sha256 beginning
``ed6ce6f7``) afterwards, as on releases 1.0 and 1.1:

* The stricter antenna deck for the nets across the lane edges found no
  marker (run E of ``antenna_1``, 13 minutes 35 seconds).
* The kit's density deck (15 minutes) fails as on release 1.1, because the
  block carries no fill: Activ 30.83% against a minimum of 35%, Metal1 to
  Metal5 13.18 to 25.09% against 35%, TopMetal1 16.79% against 25%.
  GatPoly (21.35%) and TopMetal2 (38.62%) pass. The ECO's 246 cells moved
  no figure by more than 0.06 of a point.
* The kit's full deck without density, extra rules included
  (``run_drc.py --no_density --mp=4``, 78 minutes): the only rule broken is
  ``metal1_pin_Offgrid``, with 12,800 markers, as on releases 1.0 and 1.1,
  on the Metal1 pin shapes of the kit's SRAM layouts.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``a2536ee`` (this record's commit) with an
empty home folder passed all 10 steps in 15 minutes 33 seconds. Its new
step ``eco1-ci`` builds the patched copy and runs sign-off's lock, design
and bench groups of ``sad_top_eco1`` on it, in 62 seconds.

Not checked
-----------

* Sign-off's DRC runs without the kit's density rules and, over 10,000
  cells, without its extra rules (both run afterwards, above). The block
  carries no fill, so the density deck fails.
* Capture cycles in scan mode.
* The crossing's bound behind a transfer in flight, and the window in which
  an event of the old limit can still arrive, are derived and not measured
  by the testbench.
* The typical timing model is not compared against flat timing.
