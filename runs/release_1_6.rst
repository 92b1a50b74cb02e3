Release 1.6
===========

The release run of release 1.5 with its memory test: one ``make release
VARIANT=mbist`` in a fresh clone of commit ``827e88b`` with an empty build
folder, an empty home folder and no step by hand. It applied both ECO
patches, ``eco/low_power.patch`` and ``eco/mbist.patch`` to a copy of the
sources, synthesized and laid out both levels afresh (the top with its
clock rounds in keep mode), rebuilt release 1.3's routed top for the frozen
check, ran the full sign-off of the lane and then of the top with
sign-off's release bars, the project's checks and simulations on the same
layouts, and then ``make handoff``. It took 46 minutes 33 seconds on 4
layout threads and 8 sign-off jobs::

   lane-signoff               PASS   749 s
   top-signoff                PASS  1030 s
   project-checks             PASS   455 s
   check-scan_shift           PASS   469 s
   check-xreset               PASS    11 s
   handoff                    FAIL    79 s
   release_mbist: 5 passed, 1 failed

Both levels signed off, and every project check passed. The hand-off
failed twice over: first on its own script, then on one port of its model
check (section Hand-off below). Release 1.6 is therefore signed off at both
levels, and its hand-off is not yet clean.

Verdicts and checks
-------------------

::

   SIGNOFF PASS sad_lane_mbist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_mbist: 32 passed; not applicable: rebuilt, faults

   PASS  goals        3 of 3 items passed        (lane: die area 1.0799e+06 um2, power 28.717 mW of 33)
   PASS  goals        4 of 4 items passed        (top: 29 cycles a result, die 5.6999e+06 um2, 135.96 mW of 151, bench_mbist_cycles 6175 of 8192)
   PASS  frozen       4 of 4 items passed        (top: ports, pins, pin_order, outline, 0 changes each)
   PASS  levels       1 of 1 items passed        (top)
   PASS  record       15 of 15 and 16 of 16      (lane and top, against runs/signoff.csv)

   CHECK flat_timing PASS setup +0.271 ns (func slow), hold +0.019 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.202 ns, skew 0.221 ns (0.515 ns with derates), sink off its level's mean 0.123 ns, lane mean off the top's 0.030 ns
   CHECK hold_buffers PASS sad_lane 2.02%, sad_top 4.14%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 62.8% of the core in the layout, 54.7% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3015.84 x 1890.00 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK lockstep PASS 12 of 12 runs, every output of sad_top equal at every edge of both clocks but the masked reads of ID and INT_ENABLE[3], lane values equal where read, every gated group held and its clock shut where release 1.5 does not read it
   CHECK mbist_ir PASS lane 0.096% VDD (share 2%), top 0.343% VDD (share 1%), block 234.1 mW during the test (190.8 mW with the logic idle)
   CHECK mbist_faults PASS 147 of 147 runs: 8 fault classes on 18 macros, no fault on the fault model and on the kit's model
   CHECK scan_shift PASS chains=20 lengths=706,707,...,706,707,1023,1023,1024,275 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS

Every group of sign-off passed at both levels, the testbench included on
the RTL and both netlists (all 12 runs at 6.666 ns), with the memory test
in its ``regs`` and ``resets`` runs and ``FIGURE mbist_cycles 6175``. The
layouts are byte for byte those that the flow gave before the run (lane
DEF ``3d940505...``, GDS ``1e2a5c44...``; top DEF ``12bc120e...``, GDS
``5246560a...``), so ``doc/sad_top_mbist.png`` and
``doc/spare_groups_mbist.rst`` show this layout. The reset simulation ran
at 6.666 ns on the RTL and the netlist and read ID 5AD0_0102 and
MBIST_STATUS 0.

Power and the memory test
-------------------------

==================================  ===========  ===========  ======
Figure                              Release 1.5  Release 1.6  Goal
==================================  ===========  ===========  ======
lane, workload (mW)                 28.36        28.72        33.0
block, workload (mW)                133.94       135.96       151.0
the top's own cells, workload (mW)  20.50        21.09
memory test, AHB write to ``irq``                6,175        8,192
  (core cycles)
==================================  ===========  ===========  ======

The test idles on the workload, so the lane gains only its controller's
gated clock leaves and the BIST clock pins (0.36 mW). During the test the
project's check ``mbist_ir`` bounds the block at 234.1 mW (190.8 mW with
the rest of the logic idle), with static drops of 0.096% in the lane and
0.343% in the top, estimates on the SRAMs' typical Liberty (record
``mbist_ir_1``).

Timing, clocks and layout
-------------------------

================================================  =================  =================
Figure                                            Release 1.5        Release 1.6
================================================  =================  =================
lane setup / hold (ns)                            +0.297 / +0.106    +0.342 / +0.102
top setup / hold (ns)                             +0.077 / +0.028    +0.270 / +0.036
top shift setup (ns)                              +1.258             +1.167
flat setup / hold (ns)                            +0.076 / +0.039    +0.271 / +0.019
insertion (ns)                                    3.097              3.202
skew over both levels, with derates (ns)          0.250, 0.532       0.221, 0.515
worst sink off its level's mean (ns)              0.158              0.123
lanes' means off the top's (ns)                   0.057              0.030
hold cells, lane / top                            1.75% / 3.34%      2.02% / 4.14%
static IR drop, lane / top (workload)             0.091% / 0.272%    0.096% / 0.249%
placed cells, lane / top                          22,774 / 14,547    23,298 / 15,152
================================================  =================  =================

The lane's latency is 1.599 ns at the slow corner, and in the flat
sessions the lanes' means (2.949 to 2.956 ns) lie 0.023 to 0.030 ns behind
the top's mean of 2.926 ns. The clock report counts each SRAM's
``A_CLK`` and ``A_BIST_CLK`` pins, both on one net. The top's clock rounds
ran in keep mode: one round kept 3 changes and undid 5, the worst sink
came from 0.178 to 0.142 ns off the top's mean in the stage's own measure,
the second round found no leaf over 0.150 ns, and the level offset step
brought the lanes from 0.070 to 0.012 ns off. The first top of the
variant had started its rounds at 0.607 ns, with each SRAM's BIST clock
pin on a leaf of its own. The worst flat setup path ends in
``u_mbist_control.result``, and the worst flat hold is 0.019 ns at the fast
corner into a merger SRAM's ``A_DIN``, the thinnest of any release. The
clock report and flat timing are in ``runs/release_1_6_clock.txt`` and
``runs/release_1_6_flat_timing.txt``, and the hand-off's manifest in
``runs/release_1_6_manifest.txt``.

Function
--------

======  =============  ===============  ===============  ================
Level   Lines          Branches         Mutants, all     Mutants, control
======  =============  ===============  ===============  ================
lane    99.0%          98.2%            27 of 30         17 of 20
top     99.3%          98.6%            29 of 30         16 of 20
======  =============  ===============  ===============  ================

The lane's survivors are 12, 20, 24, 92 (the lane bank testbench's, left
out at a release as always), 96 and 112, and the top's 27, 90, 91, 95 and
103. Every one but 90 and 92 is settled, by the fault runs, the top's AHB
unit bench or a proof (records ``mutants`` and ``mutants_1_6``). The
lockstep ran release 1.5's RTL beside release 1.6's on all 12 runs of
release 1.5's testbench.

Hand-off
--------

The release's hand-off wrote all 22 views (the manifest) and then stopped
in its model check: the port check's wrapper of the top's timing model
refused the top's written SDC, which now holds a maximum delay to the
merger macros' ``A_BIST_EN`` pins, inside the block. Commit ``9b9404f``
leaves such a bound out of the wrapper, since it times no path between
ports. ``make handoff VARIANT=mbist`` run again by hand in the release's
clone at that commit then failed on one port::

   AHB                   in     func   slow    on       hold      +0.411   +0.414   +0.002    +0.017  FAIL optimistic at ahb_hwdata[0]
   192 rows; ... at one port at most +0.0168 ns (ahb_hwdata[0] hold, shift slow derates on); optimism over 0.010 ns fails; 4 rows failed

The top's timing model reads the hold of ``ahb_hwdata[0]`` into
``u_ahb_regs.ctrl_value[0]`` 16.8 ps more optimistic than flat timing with
the 5% derates, against 10 ps allowed (release 1.5: 6.2 ps at most). In
flat timing at the fast corner that register's clock, behind the CTRL gate,
arrives at 0.515 ns, 0.05 ns after the port's reference register, and the
path inside the block is only 0.19 ns (the port buffer and one gate). Flat
timing derates the capture clock late and the data early. The model's hold
check holds both inside the block without derates, and the SoC's derates
reach only its arcs, so it reads about 5% of (0.515 - 0.19) ns, some
16 ps, more optimistic. A longer internal path or an earlier capture clock
would close the gap. The views are written, and the model check is the one
item of the release left open.

Other releases at the same commit
---------------------------------

Releases 1.0 to 1.5 were rebuilt at ``827e88b`` through their hand-off
(``make lane-views`` and ``make handoff`` with each ``VARIANT``) in the
build folders of their rebuild at ``1ea808f``, so that every stage whose
scripts changed in this session ran again. Releases 1.2's to 1.5's
manifests equal the recorded ones in every hash. Release 1.1's differs only
in the top's three timing models and release 1.0's in those models and its
SPEF files, as at every rebuild since ``9d47e0d``: every GDS, abstract and
netlist is byte for byte as released. The reset simulation of every
release ran at its own period (record ``xreset_period_1``).

CI
--

``.ci/run`` in fresh clones with an empty HOME passed 14 of 14 steps at
``0836da0`` (18 minutes 51 seconds) and at ``91c25ec`` (16 minutes 30
seconds), the new step ``mbist-ci`` (release 1.6's lane through placement
with its checks and early sign-off, and the fault runs) in 79 s and 68 s.
The commits after ``91c25ec`` change records, documents and one loop name
in the lockstep's pairing script, which CI does not run.

Not checked
-----------

* The kit's DRC deck with its extra rules, the density deck and the
  strict antenna deck were not run on release 1.6's GDS.
* The hand-off's model check fails at one port (above).
* Scan capture, as in every release.
* Global routing ended 79 tracks over at the top (release 1.5: 1) and 1
  at the lane, with no marker after detailed routing. The top's overflow
  sits where the merger macros' BIST pins and their wrappers' cells meet
  the spine's wires, and was not traced further.
* The memory test on the netlists, other than sign-off's gate-level runs
  of the testbench, and the test at the slow and fast corners' delays.
