Release 1.6
===========

The release run of release 1.6 with the RF admission: one ``make release
VARIANT=mbist`` in a fresh clone of commit ``4de4a97`` with an empty build
folder, an empty home folder and no step by hand. It applied
``eco/admission.patch``, both ECO patches, ``eco/low_power.patch`` and
``eco/mbist.patch`` to a copy of the sources, synthesized and laid out both
levels afresh, rebuilt release 1.3's routed top for the frozen check, ran
the full sign-off of the lane and then of the top with sign-off's release
bars, the project's checks and simulations on the same layouts, and then
``make handoff``. It took 80 minutes 13 seconds on 4 layout threads and 8
sign-off jobs, most of it in the top's clock rounds, which route each
change on its own::

   lane-signoff               PASS   932 s
   top-signoff                PASS  2630 s
   project-checks             PASS   546 s
   check-scan_shift           PASS   531 s
   check-xreset               PASS    23 s
   handoff                    PASS   150 s
   release_mbist: 6 passed, 0 failed

This run is release 1.6. It supersedes the build of ``b57f652`` (section
The build at b57f652), which took up to four beats of a line while the
line's lane held two lines, so that the line could take a center limit
written after it had started (record ``admission_1``).

What changed
------------

* ``eco/admission.patch`` (``sad_top`` alone): the lane turn is counted
  again at the west port, and between lines the ingress's enable takes a
  registered copy of that lane's ``ld_ready``. The top's ports, the
  search-center loop (9 cycles), the depth period (29 cycles) and the
  throughput are unchanged. The lane's RTL is not touched, and its layout
  is byte for byte the one of ``b57f652`` (DEF ``3d940505...``, GDS
  ``1e2a5c44...``).
* The first top from the new netlist failed to legalize six cells of the
  reset synchronizer, which the full-height AHB region covered. Its region
  now goes round the reset region (setting ``ahb_clear_of_reset``).
* The next top failed sign-off's crossings check alone::

     FAIL  crossings    8 of 9 items passed, 120 s
             fail reset/rst_core_n: rst_core_n reaches gen_port[0].u_load_skid.u_cg_out.u_cell.GATE, which is no flip-flop, ... and 463 more

  Synthesis had built the synchronizer's bypass ``test_mode ? rst_core_n :
  q`` as three NAND terms, one of them ``rst_core_n`` and ``q`` together,
  which case analysis on ``test_mode`` cannot close. Release 1.6's
  floorplan now rebuilds those gates as one ``sg13g2_mux2_1`` (setting
  ``reset_bypass_mux``). The netlist of ``b57f652`` had the mux. After the
  release run, CI's top, synthesized from the placed lane's views, put
  inverters and buffers of the reset tree between the joined terms and the
  reset pins, and its floorplan refused the cone. At ``97ce501`` only the
  terms and the gate that joins them are replaced there, by the mux and an
  inverter where the cells' logic gives the inverse; that top's proof
  against the RTL passes, and the release's top rebuilds to the same DEF.
* With the mux, the core reset's release to the east output skid's clock
  gate, about 25 repeaters from the synchronizer, met by 0.054 ns on the
  ECO's estimated wires and read -0.192 ns extracted after the clock
  rounds. The ECO of release 1.6 repairs setup with a margin of 0.30 ns,
  after which the top met timing in the flow and at sign-off.

Verdicts and checks
-------------------

::

   SIGNOFF PASS sad_lane_mbist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_mbist: 32 passed; not applicable: rebuilt, faults

   PASS  goals        3 of 3 and 4 of 4              (lane 28.717 mW of 33; top 29 cycles a result, 136.71 mW of 151, bench_mbist_cycles 6175 of 8192)
   PASS  frozen       4 of 4 items passed            (top: ports, pins, pin_order, outline against release 1.3's routed top)
   PASS  crossings    9 of 9 items passed            (top)
   PASS  record       17 of 17 and 17 of 17          (lane and top, against runs/signoff.csv)

   CHECK flat_timing PASS setup +0.387 ns (func slow), hold +0.006 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.161 ns, skew 0.301 ns (0.587 ns with derates), sink off its level's mean 0.158 ns, lane mean off the top's 0.062 ns
   CHECK hold_buffers PASS sad_lane 2.02%, sad_top 4.75%
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK lockstep PASS 12 of 12 runs, every output of sad_top equal at every edge of both clocks but the masked reads of ID and INT_ENABLE[3], lane values equal where read, every gated group held and its clock shut where release 1.5 does not read it
   CHECK mbist_ir PASS lane 0.096% VDD (share 2%), top 0.406% VSS (share 1%), block 234.8 mW during the test (192.3 mW with the logic idle)
   CHECK mbist_faults PASS 147 of 147 runs: 8 fault classes on 18 macros, no fault on the fault model and on the kit's model
   CHECK scan_shift PASS chains=20 lengths=706,707,...,706,707,1027,1027,1027,275 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed
   192 rows; ... at one port at most +0.0018 ns (ahb_hwdata[5] hold, shift slow derates on); optimism over 0.010 ns fails; 0 rows failed

The lockstep ran release 1.5's sources with the same admission
(``build/low_power/src``) beside release 1.6's. The layouts are byte for
byte those of the working build before the run (lane DEF ``3d940505...``,
GDS ``1e2a5c44...``, as at ``b57f652``; top DEF ``67f1b236...``, GDS
``193ea0fa...``), so ``doc/sad_top_mbist.png``, ``doc/spare_groups_mbist.rst``
and ``runs/signoff.csv`` show this layout. The clock report, flat timing
and manifest are in ``runs/release_1_6_clock.txt``,
``runs/release_1_6_flat_timing.txt`` and ``runs/release_1_6_manifest.txt``.

==========================================  =================  =================
Figure                                      Build of b57f652   This run
==========================================  =================  =================
top setup / hold (ns)                       +0.196 / +0.053    +0.387 / +0.017
top shift setup (ns)                        +0.450             +0.746
flat setup / hold (ns)                      +0.197 / +0.053    +0.387 / +0.006
insertion (ns)                              3.053              3.161
skew over both levels, with derates (ns)    0.285, 0.561       0.301, 0.587
worst sink off its level's mean (ns)        0.136              0.158
lanes' means off the top's (ns)             0.068              0.062
hold cells, top                             4.07%              4.75%
static IR drop, top (workload / test)       0.215% / 0.300%    0.315% / 0.406%
block power, workload (mW)                  136.37             136.71
placed cells, top                           15,668             15,902
global route overflow, top (tracks)         78                 125
timing models against flat, at most (ps)    0.2                1.8
top mutants caught, all / control           29 / 16            29 / 15
top coverage, lines / branches              99.3% / 98.6%      98.8% / 98.0%
==========================================  =================  =================

The worst flat hold is at the fast corner on ``rf_data`` into the ingress,
which the ECO's hold repair leaves with its margin of -0.001 ns, and the
skew with derates sits 13 ps under its bound. Neither was widened, since
both pass and a further top would need its own clock rounds and sign-off.
The top's survivors are 27, 90, 91, 95, 99 and 103. Mutant 99 is new to the
draw: it stops the ingress from loading its empty head when the lane's load
skid is not ready, which the admission no longer lets happen, since a line
enters only while its lane can take every beat. It is judged equivalent by
that reasoning alone, with no proof.

The build at b57f652
--------------------

The release run of release 1.5 with its memory test: one ``make release
VARIANT=mbist`` in a fresh clone of commit ``b57f652`` with an empty build
folder, an empty home folder and no step by hand. It applied both ECO
patches, ``eco/low_power.patch`` and ``eco/mbist.patch`` to a copy of the
sources, synthesized and laid out both levels afresh (the top with its AHB
port buffers at their pins and its clock rounds in keep mode), rebuilt
release 1.3's routed top for the frozen check, ran the full sign-off of the
lane and then of the top with sign-off's release bars, the project's checks
and simulations on the same layouts, and then ``make handoff``. It took 46
minutes 5 seconds on 4 layout threads and 8 sign-off jobs::

   lane-signoff               PASS   715 s
   top-signoff                PASS  1065 s
   project-checks             PASS   417 s
   check-scan_shift           PASS   456 s
   check-xreset               PASS    11 s
   handoff                    PASS   101 s
   release_mbist: 6 passed, 0 failed

Both levels signed off, every project check passed, and the hand-off
passed 17 of 17 with its model check at most 0.2 ps optimistic. This run
is release 1.6. The first release run, at ``827e88b``, signed off both
levels and stopped in its hand-off (section First release run). An
attempt at ``b57f652`` before this one stopped when the disk filled during
the top's sign-off (``No space left on device``), and was started again in
a new clone with empty folders after old build folders were removed.

Verdicts and checks
~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS sad_lane_mbist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_mbist: 32 passed; not applicable: rebuilt, faults

   PASS  goals        3 of 3 items passed        (lane: die area 1.0799e+06 um2, power 28.717 mW of 33)
   PASS  goals        4 of 4 items passed        (top: 29 cycles a result, die 5.6999e+06 um2, 136.37 mW of 151, bench_mbist_cycles 6175 of 8192)
   PASS  frozen       4 of 4 items passed        (top: ports, pins, pin_order, outline, 0 changes each)
   PASS  levels       1 of 1 items passed        (top)
   PASS  record       17 of 17 and 17 of 17      (lane and top, against runs/signoff.csv)

   CHECK flat_timing PASS setup +0.197 ns (func slow), hold +0.053 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.053 ns, skew 0.285 ns (0.561 ns with derates), sink off its level's mean 0.136 ns, lane mean off the top's 0.068 ns
   CHECK hold_buffers PASS sad_lane 2.02%, sad_top 4.07%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 62.8% of the core in the layout, 54.7% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3015.84 x 1890.00 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK lockstep PASS 12 of 12 runs, every output of sad_top equal at every edge of both clocks but the masked reads of ID and INT_ENABLE[3], lane values equal where read, every gated group held and its clock shut where release 1.5 does not read it
   CHECK mbist_ir PASS lane 0.096% VDD (share 2%), top 0.300% VDD (share 1%), block 234.5 mW during the test (191.5 mW with the logic idle)
   CHECK mbist_faults PASS 147 of 147 runs: 8 fault classes on 18 macros, no fault on the fault model and on the kit's model
   CHECK scan_shift PASS chains=20 lengths=706,707,...,706,707,1023,1023,1024,275 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed

Every group of sign-off passed at both levels, the testbench included on
the RTL and both netlists (all 12 runs at 6.666 ns), with the memory test
in its ``regs`` and ``resets`` runs and ``FIGURE mbist_cycles 6175``. The
layouts are byte for byte those that the flow gave in the working build
before the run (lane DEF ``3d940505...``, GDS ``1e2a5c44...``, as in the
first run; top DEF ``8f893bda...``, GDS ``750e6f76...``), so
``doc/sad_top_mbist.png`` and ``doc/spare_groups_mbist.rst`` show this
layout, and sign-off's figures equal those that ``signoff run --record``
wrote to ``runs/signoff.csv`` at ``7333778``. The reset simulation ran at
6.666 ns on the RTL and the netlist and read ID 5AD0_0102 and MBIST_STATUS
0.

Power and the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ===========  ===========  ======
Figure                              Release 1.5  Release 1.6  Goal
==================================  ===========  ===========  ======
lane, workload (mW)                 28.36        28.72        33.0
block, workload (mW)                133.94       136.37       151.0
the top's own cells, workload (mW)  20.50        21.50
memory test, AHB write to ``irq``                6,175        8,192
  (core cycles)
==================================  ===========  ===========  ======

The test idles on the workload, so the lane gains only its controller's
gated clock leaves and the BIST clock pins (0.36 mW). During the test the
project's check ``mbist_ir`` bounds the block at 234.5 mW (191.5 mW with
the rest of the logic idle), with static drops of 0.096% in the lane and
0.300% in the top, estimates on the SRAMs' typical Liberty (record
``mbist_ir_1``).

Timing, clocks and layout
~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  =================  =================
Figure                                            Release 1.5        Release 1.6
================================================  =================  =================
lane setup / hold (ns)                            +0.297 / +0.106    +0.342 / +0.102
top setup / hold (ns)                             +0.077 / +0.028    +0.196 / +0.053
top shift setup (ns)                              +1.258             +0.450
flat setup / hold (ns)                            +0.076 / +0.039    +0.197 / +0.053
insertion (ns)                                    3.097              3.053
skew over both levels, with derates (ns)          0.250, 0.532       0.285, 0.561
worst sink off its level's mean (ns)              0.158              0.136
lanes' means off the top's (ns)                   0.057              0.068
hold cells, lane / top                            1.75% / 3.34%      2.02% / 4.07%
static IR drop, lane / top (workload)             0.091% / 0.272%    0.096% / 0.215%
placed cells, lane / top                          22,774 / 14,547    23,298 / 15,668
================================================  =================  =================

The lane's latency is 1.599 ns at the slow corner, and in the flat
sessions the lanes' means (2.809 to 2.826 ns) lie 0.051 to 0.068 ns behind
the top's mean of 2.758 ns. The clock report counts each SRAM's ``A_CLK``
and ``A_BIST_CLK`` pins, both on one net. The top's clock rounds ran in
keep mode and converged in three rounds. The ECO had left the worst sink
0.534 ns off the top's mean in the stage's own measure::

   clock round 1: 18 changes kept, 18 undone, worst sink 0.213 ns after routing, was 0.534
   clock round 2: 3 changes kept, 6 undone, worst sink 0.152 ns after routing, was 0.213
   clock round 3: 1 changes kept, 0 undone, worst sink 0.145 ns after routing, was 0.152
   clock round 4: worst sink 0.145 ns off the top's mean, 0 leaves over 0.150 ns
   level offset: lanes 0.019 ns off the top's mean, was 0.049; worst top sink 0.146 ns, was 0.145; kept

The worst flat setup path is ``u_status_mirror.count[32]`` to
``count[59]`` (+0.197 ns), the IQ bus next (+0.206 ns), and the worst
flat hold is +0.053 ns at the fast corner inside the merger's FIFO scan
path. The shift setup margin is the reset bypass from ``rst_core_n``
through the ``test_mode`` mux, 25 buffers against its 6.666 ns bound
(record ``port_buffers_1``). The 81 AHB port buffers sit within 178 um of
their pins, and no AHB input carries more than 0.039 pF. Global routing
ended 78 tracks over at the top and 1 at the lane, with no marker after
detailed routing. The clock report and flat timing are in
``runs/release_1_6_clock.txt`` and ``runs/release_1_6_flat_timing.txt``,
and the hand-off's manifest in ``runs/release_1_6_manifest.txt``.

Function
~~~~~~~~

======  =============  ===============  ===============  ================
Level   Lines          Branches         Mutants, all     Mutants, control
======  =============  ===============  ===============  ================
lane    99.0%          98.2%            27 of 30         17 of 20
top     99.3%          98.6%            29 of 30         16 of 20
======  =============  ===============  ===============  ================

Both runs drew the same mutants with the same verdicts. The lane's
survivors are 12, 20, 24, 92 (the lane bank testbench's, left out at a
release as always), 96 and 112, and the top's 27, 90, 91, 95 and 103.
Every one but 90 and 92 is settled, by the fault runs, the top's AHB unit
bench or a proof (records ``mutants`` and ``mutants_1_6``). The lockstep
ran release 1.5's RTL beside release 1.6's on all 12 runs of release 1.5's
testbench.

Hand-off
~~~~~~~~

``make handoff VARIANT=mbist`` wrote the 22 views with their manifest and
read them back. The model check compares the top's timing models with flat
timing at every port, in both modes, at the slow and fast corners, with
and without the derates::

   192 rows; model minus flat slack from -2.3923 ns (reset and interrupt in setup, func slow derates off) to -0.0001 ns (displacement stream out hold, shift slow derates off); at one port at most +0.0002 ns (scan_in[10] hold, shift slow derates on); optimism over 0.010 ns fails; 0 rows failed

First release run
-----------------

The first ``make release VARIANT=mbist`` ran at ``827e88b`` in a fresh
clone in 46 minutes 33 seconds. Both levels signed off (lane as in this
run; top setup +0.270 ns, hold +0.036 ns, 135.96 mW) and every project
check passed (flat +0.271 / +0.019 ns, skew 0.221 ns and 0.515 ns with
derates, insertion 3.202 ns, top DEF ``12bc120e...``)::

   lane-signoff               PASS   749 s
   top-signoff                PASS  1030 s
   project-checks             PASS   455 s
   check-scan_shift           PASS   469 s
   check-xreset               PASS    11 s
   handoff                    FAIL    79 s
   release_mbist: 5 passed, 1 failed

The hand-off wrote all 22 views and then stopped in its model check: the
port check's wrapper of the top's timing model refused the top's written
SDC, which now holds a maximum delay to the merger macros' ``A_BIST_EN``
pins, inside the block. Commit ``9b9404f`` leaves such a bound out of the
wrapper, since it times no path between ports. ``make handoff
VARIANT=mbist`` run again in the release's clone at that commit then
failed on one port::

   AHB                   in     func   slow    on       hold      +0.411   +0.414   +0.002    +0.017  FAIL optimistic at ahb_hwdata[0]
   192 rows; ... at one port at most +0.0168 ns (ahb_hwdata[0] hold, shift slow derates on); optimism over 0.010 ns fails; 4 rows failed

This record first put the gap down to the derates on the capturing CTRL
register's late gated clock. A trace of the path in both sessions showed
otherwise: the model's check agrees with flat timing within 2 ps, and the
difference is the SoC's driver, which the model loads with the pin's 0.1 pF
of channel wire as a lump. Setup repair had left the port buffer 457 um
down the channel. Record ``port_buffers_1`` gives the trace and the five
placements that led to this run's top.

Other releases at the same commits
----------------------------------

Releases 1.0 to 1.5 were rebuilt at ``827e88b`` and again at ``7333778``
through their hand-off (``make lane-views`` and ``make handoff`` with each
``VARIANT``) in the build folders of their rebuild at ``1ea808f``, so that
every stage whose scripts changed ran again. At ``7333778`` their top
placement ran again and wrote the same database as before. Releases 1.2's
to 1.5's manifests equal the recorded ones in every hash both times.
Release 1.1's differs only in the top's three timing models and release
1.0's in those models and its SPEF files, as at every rebuild since
``9d47e0d``: every GDS, abstract and netlist is byte for byte as released.
The reset simulation of every release ran at its own period (record
``xreset_period_1``).

In this tree the admission, the floorplan's reset bypass and AHB region
settings and the ECO margin apply to release 1.6 alone, and releases 1.0 to
1.4 build from unchanged inputs. Release 1.3's routed top, which every run
of this release rebuilds for its frozen check, came out byte for byte as
released (``52bd4798...``). The other releases were not rebuilt at
``4de4a97``.

The kit's decks
---------------

On the top GDS of this run (``193ea0fa...``), which holds the lanes:

* The stricter antenna deck: no marker (19 minutes 20 seconds).
* The kit's full deck without density, extra rules included
  (``run_drc.py --no_density --mp=3``, 120 minutes beside other runs): no
  error in the maximal rule set, and the only rule broken is
  ``metal1_pin_Offgrid``, with 12,800 markers on the Metal1 pin shapes of
  the kit's SRAM layouts, as on every release.

On the top GDS of the build at ``b57f652`` (``750e6f76...``) the stricter
antenna deck gave no marker, and the full deck with extra rules (78
minutes) no error in the maximal rule set and 12,800 markers of
``metal1_pin_Offgrid`` alone, on the Metal1 pin shapes of the kit's SRAM
layouts, as on every release.

CI
--

``.ci/run`` in a fresh clone of ``7a41b21`` with an empty HOME failed
``mbist-ci`` alone, in the floorplan of CI's top (section What changed).
In a fresh clone of ``97ce501`` it passed 14 of 14 steps in 26 minutes 14
seconds, over CI's aim of 20 minutes, while the kit's full deck ran on
three cores beside it::

   test-model                 PASS     3 s
   test-lane-bench            PASS    28 s
   test-top-units             PASS    72 s
   test-bench                 PASS    71 s
   test-admission             PASS    41 s
   lane-ci                    PASS    55 s
   top-ci                     PASS    49 s
   mbist-ci                   PASS   150 s
   mbist-test-units           PASS    78 s
   mbist-test-bench           PASS   214 s
   signoff-top-function       PASS   323 s
   signoff-lane-function      PASS   166 s
   signoff-lane-mbist-function PASS   158 s
   signoff-top-mbist-function PASS   162 s
   ci: 14 passed, 0 failed

For the build at ``b57f652``, ``.ci/run`` passed 14 of 14 steps in 17
minutes 52 seconds, and again at ``dd85377`` in 12 minutes 11 seconds.

Not checked
-----------

* The kit's density deck, since the block carries no fill.
* Scan capture, as in every release.
* The top's global route overflow of 125 tracks, with no marker after
  detailed routing, was not traced.
* Mutant 99 is equivalent by reasoning alone, with no proof.
* Releases 1.0 to 1.5 other than release 1.3's top were not rebuilt at this
  commit.
* The memory test on the netlists, other than sign-off's gate-level runs
  of the testbench, and the test at the slow and fast corners' delays.
