Release 1.4
===========

The release run that signed off the second ECO: one ``make release
VARIANT=eco2`` in a fresh clone of commit ``6d8ef32`` with an empty build
folder, an empty home folder, and no step by hand. It applied both patches
to a copy of the sources, rebuilt release 1.3 at both levels from
synthesis and checked that its routed top is release 1.3's byte for byte
(DEF and GDS), synthesized the twice-patched top for equivalence, ran the
ECO's stages on release 1.3's routed top, ran the full sign-off of the lane
and then of the top with sign-off's release bars (``signoff run
--release``), then the project's checks and simulations on the same
layouts, and then ``make handoff``. It took 47 minutes 29 seconds on 4
layout threads and 4 sign-off jobs, beside the four releases below::

   lane-signoff               PASS   971 s
   top-signoff                PASS  1226 s
   project-checks             PASS   135 s
   check-scan_shift           PASS   401 s
   check-xreset               PASS    11 s
   handoff                    PASS   105 s
   release_eco2: 6 passed, 0 failed

Verdicts and checks
-------------------

::

   SIGNOFF PASS sad_lane_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_eco2: 32 passed; not applicable: rebuilt, faults

   PASS  frozen       6 of 6 items passed        (top)
   PASS  equiv        6 of 6 items passed        (top)
   PASS  bench        16 of 16 items passed      (top)
   PASS  gatesim      24 of 24 items passed      (each level)
   PASS  coverage     3 of 3 items passed        (each level)
   PASS  mutants      2 of 2 items passed        (each level)
   PASS  levels       1 of 1 items passed        (top)

   CHECK flat_timing PASS setup +0.177 ns (func slow), hold +0.025 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.070 ns, skew 0.237 ns (0.517 ns with derates), sink off its level's mean 0.135 ns, lane mean off the top's 0.037 ns
   CHECK hold_buffers PASS sad_lane 1.89%, sad_top 3.95%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 61.7% of the core in the layout, 53.7% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3015.84 x 1890.00 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK base_layers PASS 9 layers below the metal equal to the start's, metal and vias changed: Metal1 0.0 um2, Metal2 60.1 um2, Metal3 106.1 um2, Metal4 84.3 um2, Metal5 73.8 um2, Via1 0.6 um2, Via2 3.3 um2, Via3 0.9 um2, Via4 0.4 um2
   CHECK scan_shift PASS chains=20 lengths=682,683,...,682,683,978,978,979,247 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed

Every group of sign-off passed at both levels: lock, design, size,
structure, crossings, the power grid, the frozen check, equivalence,
antennas, the RTL check, routing, placement, parasitics, electrical rules,
slack in both modes, corners, LVS, macros, DRC, the testbench on the RTL
(all 12 runs at 6.666 ns), exceptions, clocks, constrained paths, SDC,
coverage, power, the testbench on the synthesized and final netlists,
static IR drop, mutants, the lane's verdict, goals and record. The scan
shift ran through all 20 chains with chain 18 at 979 flops, the reused
spare flop checked as a scan flop and the other 277 spare flops of the top
and lanes with their scan enable on its tie. The reset simulation ran at
6.666 ns on the twice-patched RTL and on the ECO's netlist, and read ID
5AD0_0101 after reset. Nothing stands open in sign-off, so the project
keeps no pending list.

The frozen check
----------------

Sign-off compared the ECO's routed top with release 1.3's, which this run
built and checked byte for byte against the released DEF
(``52bd4798...``) and GDS (``b118fa98...``) before the ECO started. It
kept the base layers, the clock tree, ports, pins, pin order and outline:

=================  =====  =====
Figure             Goal   Run
=================  =====  =====
cells_added        0      0
cells_removed      0      0
cells_moved        0      0
cells_resized      0      0
nets_rerouted             21
=================  =====  =====

The 21 rerouted nets are the 18 that gained or lost a pin and three
neighbours that the router moved (``_00025_``, ``net1103``, ``net2101``).
The project check ``base_layers`` found all nine GDS layers that the
router does not write equal to release 1.3's, so the change needs new
masks for Metal1 to Metal5 and Via1 to Via4 alone. TopMetal1 and TopMetal2
did not change.

Spare cells used
----------------

=================================  ========  ====================================================
Cell                               Kind      Now
=================================  ========  ====================================================
``spare_spine_16_sdfrbpq_1_0``     flop      ``previous_high``, core reset ``net3357``, chain 18
                                             ahead of ``u_config.dst_data[12]``
``spare_spine_16_mux2_1_0``        mux2      its D: hold, or ``above && !disp_last`` on accept
``spare_spine_16_nor2_1_0``        nor2      ``above && !disp_last`` from ``!above`` and ``disp_last``
``spare_spine_16_and2_1_0``        and2      new D of ``sad_high``
``spare_spine_12_or2_1_0``         or2       D of ``ahb_hrdata[0]`` with the select of ID
=================================  ========  ====================================================

Sign-off's gate-level runs of the testbench on the final netlist
(``gatesim``, 24 of 24 at the top) exercise all five: the flop, mux2,
nor2 and and2 in every run that raises or holds back the event
(``lengths,sad_runs``, ``regs,sad_high``, ``resets,limit_resets,run_resets``
and the traffic runs, whose words are judged under the run rule), and the
or2 in every read of ID (``regs,sad_high`` and the first-cycle reads after
each reset in ``resets,limit_resets,run_resets``). Those runs failed on
copies of the RTL with the rule or the ID wrong (``runs/checks.rst``,
section Second ECO), so a cell that computed either wrongly would fail
them on the netlist too; no fault was planted in the netlist itself. The
reset simulation reads ID on the netlist as well.

The picture ``doc/sad_top_eco2_cells.png`` shows the spine between the
two spare groups that the change took (``spare_spine_12`` and
``spare_spine_16``), with these five cells and the five nets that it made
highlighted. It was made by ``make doc/sad_top_eco2_cells.png
VARIANT=eco2`` from the ECO's final DEF (``9724d91a...``), the same file
as this run's. At the scale of the whole top, release 1.4 looks as
release 1.3 does.

Coverage and mutants
--------------------

Sign-off's figures under the release bars, which leave the lane's own
testbench out:

=====  ==========  =============  =============  ================
Level  Lines       Branches       Mutants, all   Mutants, control
=====  ==========  =============  =============  ================
lane   99.2%       98.2%          29 of 30       19 of 20
top    99.7%       98.9%          30 of 30       18 of 20
=====  ==========  =============  =============  ================

The limits are 90% and 90%, and 26 of 30 and 14 of 20. The top's draw
changed with its RTL. One mutant landed in the change (``previous_high``'s
next value inverted) and was killed. The survivors are 90 (``result_out``
never reset, equivalent under the reset minimum, as in every release) and
94, new in this draw: ``drain_buffer == 1`` stuck at 1 in buffer 0's read
enable of the merger (``merger.sv:132``). It only adds a read of buffer 0's SRAM while buffer
1 drains, whose data is never taken, so it was judged equivalent by
reading the RTL; sign-off did not prove it, and no short test reaches it.
Run ``mutant_94`` has since proved it equivalent at the merger's ports in
functional mode, with ``test_enable`` low (Mutant 94 of release 1.4).

Release 1.4 against release 1.3
-------------------------------

===============================  ===============  ===============  ==========================
Figure                           1.3              1.4              note
===============================  ===============  ===============  ==========================
INT_STATUS.sad_high              one word         run of two       interface spec, SAD runs
ID                               5AD0_0100        5AD0_0101
lane                             171cbd12 DEF     the same         every view byte for byte
top DEF                          52bd4798...      9724d91a...
top GDS                          b118fa98...      e25179df...      9 base layers equal
top setup, func slow (ns)        +0.177           +0.177           east IQ stage
top setup, shift slow (ns)       +0.188           +0.188           reset bound
top hold, fast (ns)              +0.031           +0.031           ``rf_data`` in
flat setup / hold (ns)           +0.177/0.025     +0.177/0.025     line for line
change's paths, setup / hold     (none)           +0.899/0.136     ECO stage, ns
clock report                     3.070, 0.237     the same         line for line
hold buffers lane / top (%)      1.89, 3.95       1.89, 3.95
IR drop lane / top (%)           0.067, 0.290     0.067, 0.290
power top (mW)                   173.245          173.246
placed cells lane / top          22,808/14,287    22,808/14,287    5 spares now logic
top scan chains                  978/978/978/247  978/978/979/247
top synthesis cells              7,936            7,943            the changed RTL
models against flat (ps)         6.5              6.4              at most, optimistic
coverage top (%)                 99.7, 98.9       99.7, 98.9       lines, branches
mutants top                      30/19            30/18            of 30 / 20, a new draw
===============================  ===============  ===============  ==========================

The flat timing and the clock report of this run equal release 1.3's line
for line, except the names of the top's sign-off files, so no worst path
of either level moved. They are in ``runs/release_1_4_flat_timing.txt``
and ``runs/release_1_4_clock.txt``, and the hand-off's manifest in
``runs/release_1_4_manifest.txt``.

Hand-off
--------

``make handoff VARIANT=eco2`` wrote 22 views into
``build/150mhz/eco2/handoff/`` and its check read every one back (17
checks passed). Against release 1.3's manifest, every view of the lane, the
top's abstract and the top's functional and shift constraints are the same
files; the top's GDS, netlist, SPEF (slow and fast) and timing models
(slow, typical and fast) differ. The read-back of the SPEF found 1,967
drivers without parasitics in the top, all spare outputs that drive
nothing (1,972 in release 1.3, five fewer now that five spares drive
logic). Against flat timing, in both modes at both corners, with the
derates and without, no row of the 192 reads more than 6.4 ps optimistic
(``ahb_hwdata[1]``, hold in the shift mode, slow, with derates). The
manifest and every view equal those of the ECO built in the working copy
before the release.

Releases 1.0 to 1.3 at the same commit
--------------------------------------

Beside the release run, ``make release VARIANT=150mhz``, ``make release
VARIANT=eco1``, ``make release VARIANT=compact`` and ``make release`` ran
in four more fresh clones of ``6d8ef32`` with empty build and home folders
(4 layout threads and 4 sign-off jobs each, 3 for release 1.0, which
started 25 minutes later), in 46 minutes 38 seconds, 41 minutes 23
seconds, 39 minutes 43 seconds and 42 minutes 19 seconds. All four gave every
step PASS, with SIGNOFF PASS under the release bars::

   SIGNOFF PASS sad_lane_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_150mhz: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS sad_lane_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS sad_lane_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sad_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top: 31 passed; not applicable: frozen, rebuilt, faults

Every layout came out byte for byte as released:

=======  ============  ============  ============  ============
Release  Lane DEF      Lane GDS      Top DEF       Top GDS
=======  ============  ============  ============  ============
1.0      3b05055b...   ce226698...   00501998...   a24bbd53...
1.1      0d6f2a7e...   18407cbf...   948456bd...   ee32fa84...
1.2      0d6f2a7e...   18407cbf...   6fcd7cde...   ed6ce6f7...
1.3      171cbd12...   2580e8db...   52bd4798...   b118fa98...
=======  ============  ============  ============  ============

Their sign-off figures are those of their records, coverage and mutants
included (lanes 99.2% and 98.2%, 29 of 30 and 19 of 20; tops 99.7% and
98.8% to 98.9%, 30 of 30 and 19 of 20). Releases 1.2's and 1.3's hand-off
manifests equal ``runs/release_1_2_manifest.txt`` and
``runs/release_1_3_manifest.txt`` in every hash. Release 1.1's differs from
its recorded manifest only in the top's three timing models, which are
those of the rebuilds since ``9d47e0d`` (``372eac2b...``, ``3b116a9d...``,
``6f3bdf96...``, fast, slow and typical). Release 1.0's differs in the
same three models (``329310ca...``, ``a628e5ed...``, ``c3606ae6...``) and
in the six SPEF files, whose date field is empty since ``128c6c2``, as at
every rebuild since then.

The commits since ``1667d64`` touch files that these releases read: the
scan and floorplan checks (a spare flop on a chain), the project checks'
list (the second ECO's check is added only for ``VARIANT=eco2``), the
layout tool's procs (one new proc), the grade's make file (the top's
description and frozen start by name) and the CI steps. None moved a
layout or a figure of an earlier release.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``448ef1d`` (``6d8ef32`` with the checks
record of the second ECO) with an empty home folder passed all 12 steps in
14 minutes 37 seconds. The new step ``eco2-ci`` built release 1.3's top
through its power grid from the grade's placed lane, made the
twice-patched copy and ran sign-off's lock, design and bench groups of
``sad_top_eco2`` on it, in 70 seconds. CI does not run release 1.4's
coverage, mutants or ECO stages, which the release run covers.

The kit's decks
---------------

On the top GDS of this run (``e25179df...``), which holds the lanes:

* The stricter antenna deck for the nets across the lane edges: no
  marker (13 minutes 35 seconds).
* The kit's full deck without density, extra rules included
  (``run_drc.py --no_density --mp=4``, 73 minutes): no error in the
  maximal rule set, and the only rule broken is ``metal1_pin_Offgrid``,
  with 12,800 markers on the Metal1 pin shapes of the kit's SRAM layouts,
  as on every release. The density deck was not run again; the block
  carries no fill, as release 1.3.

Weaknesses found on the way
---------------------------

* The released reset simulation declares its core period of 7.5 ns as a
  ``time``, which the simulator rounds to 8 ns at the bench's 1 ns unit.
  Releases 1.0 to 1.3 therefore ran it at 8 ns, not at 7.5 ns as their
  records say. Its comment that the two clocks never share an edge is
  wrong as well: at 8 ns, and at 6.666 ns, rising edges meet within the
  run. The check passes either way. Release 1.4's patched copy declares
  both periods as ``realtime`` and runs at 6.666 ns.
* The released testbench runs at the nominal clock only in ``tb/run.sh``
  (7.5 ns). Sign-off and ``make bench-periods`` run it at other periods,
  and the crossing unit test covers ``clk_core`` periods from 6.25 ns up
  against 10 ns (run record W1C trials at any clock ratio). In release
  1.4's patched copy ``tb/run.sh`` runs at 6.666 ns.
* The twice-patched testbench tells the run rule from the single-word
  rule only in its directed runs (``sad_runs``, ``regs,sad_high`` and
  ``run_resets``). The random traffic run passes under either rule,
  because lines of constant SAD look the same under both. Its check of the
  event around a limit write judges the two words' possible limits
  independently, so it is slightly permissive there. No word can reach the
  east port in the first cycle after a core reset, so that case is checked
  as ``disp_ready`` held high from the reset on, with the first two words
  judged.
* The procs that trace the top's scan chains for the second ECO
  (``flow/top/chains.tcl``) repeat those of the first ECO's insertion stage
  (``flow/eco1/insert.tcl``). The first ECO keeps its own copy, because it
  builds release 1.2's layout.

Not checked
-----------

* The lane latency in each placement was not read again in a timer
  session. The lane is release 1.3's, the clock tree is frozen, and the
  clock report's mean of every lane's sinks in each placement equals
  release 1.3's to the picosecond, so the latencies are release 1.3's
  (1.557 to 1.558 ns slow).
* The change's own timing figures (+0.899 ns setup, +0.136 ns hold at
  worst) come from the ECO stage's timing sessions, on the flow's
  extraction with sign-off's corner scaling. Sign-off's slack check and
  the flat timing cover the same paths and report only each level's worst,
  which did not move.
* Any dynamic drop, capture cycles in scan mode, and the faults of the
  317 of the top's 322 spare gates and flops and all of the lanes' that
  stay unused.
* The typical timing model is not compared against flat timing.
* Sign-off's DRC runs without the kit's density rules and, over 10,000
  cells, without its extra rules (the full deck ran, above). The block
  carries no fill, so the density deck fails as on every release.
