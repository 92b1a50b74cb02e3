# Rosinweed-SAD

Rosinweed-SAD is the displacement tracker of an ultrasound elastography SoC in
IHP SG13G2. It takes pre- and post-compression RF line pairs from the
beamformer on a 96-bit stream, finds the axial displacement of every 16-sample
depth step by sum-of-absolute-differences block matching, and sends one word
per depth (displacement in 8.8 samples and the minimum SAD) to the strain
stage. Four lane partitions (`sad_lane`, 17 lag units each) do the matching.
The top (`sad_top`) steers lines to the lanes, fits each minimum to a
parabola, restores line order, carries the beamformer's 129-bit IQ bus across
the die and holds an AHB-Lite register slave. The core clock is 133 MHz
(7.5 ns) and the AHB clock 100 MHz. Release 1.3 is a 150 MHz grade of the
same function, release 1.4 changes one interrupt event of 1.3 in metal
alone, release 1.5 is release 1.4 with more of the lane's clocks gated,
at 28.4 mW a lane and 133.9 mW for the block on the sustained workload
(release 1.4: 38.2 mW and 173.2 mW), and release 1.6 is release 1.5 with a
built-in self-test of all 18 SRAMs, run from the AHB registers in 6,175
core cycles, with one fail flag a macro. Release 1.6 also accepts a line's
first beat only while the lane whose turn it is has a free bank, so that
every line takes the center limit of the cycle in which it starts, which
earlier releases did not (`eco/admission.patch`).

![Routed top of release 1.6 with the four lanes](doc/sad_top_mbist.png)

The routed top of release 1.6, 3,015.84 um by 1,890.00 um, from `make
doc/sad_top_mbist.png VARIANT=mbist` on the layout of run `release_1_6`
(top DEF 67f1b236). The lanes sit in two rows with the spine of top logic,
the merger SRAMs and the IQ bus between them. Releases 1.3 to 1.5 look the
same at this scale (`doc/sad_top_low_power.png`).

## Releases

| Release | Commit | What it is | Built by | Record |
|---|---|---|---|---|
| 1.6 | 4de4a97 | release 1.5 with a built-in self-test of its 18 SRAMs (March C- with two backgrounds and a mask pass, registers MBIST_CTRL and MBIST_STATUS, event INT_STATUS.mbist_done, ID 5AD0_0102) and the RF admission (a line's first beat only while its lane has a free bank), laid out afresh at both levels, a drop-in for 1.5 (same die, ports and pins, and the function at every port of release 1.5 with the same admission while the test is never started); first released at b57f652 without the admission | `make release VARIANT=mbist` | `runs/release_1_6.rst` |
| 1.5 | 1ea808f | release 1.4 at lower power: more of the lane's registers behind clock gates, laid out afresh at both levels, a drop-in for 1.4 (same die, ports, pins and function at every port) | `make release VARIANT=low_power` | `runs/release_1_5.rst` |
| 1.4 | 6d8ef32 | release 1.3 with INT_STATUS.sad_high set by a run of two words above the limit in one line, and ID 5AD0_0101, made in metal alone on 1.3's spare cells (base layers and lanes as 1.3) | `make release VARIANT=eco2` | `runs/release_1_4.rst` |
| 1.3 | 1667d64 | 150 MHz grade of release 1.2: the same function with `clk_core` at 6.666 ns, laid out afresh with decap and spare cells, a drop-in for 1.2 (same die, ports and pins) | `make release VARIANT=150mhz` | `runs/release_1_3.rst` |
| 1.2 | 57801b6 | release 1.1 with the SAD limit interrupt (register SAD_LIMIT, event INT_STATUS.sad_high), made as an ECO on 1.1's routed top | `make release VARIANT=eco1` | `runs/release_1_2.rst` |
| 1.1 | a7488f2 | compact outline: die 3,015.84 x 1,890.00 um (5.70 mm2), lane 1,442.88 x 748.44 um | `make release VARIANT=compact` | `runs/release_1_1.rst` |
| 1.0 | 1f5ef03 | first outline: die 3,215.52 x 2,014.74 um (6.48 mm2), lane 1,542.72 x 699.30 um | `make release` | `runs/release_1_0.rst` |

Each release is built by one `make release` with its `VARIANT`, in a fresh
clone of its commit with an empty build folder. The run rebuilds both levels
from synthesis to GDS, with the release that an ECO changes built on the way,
runs the full sign-off of both levels under sign-off's release bars and every
project check and simulation, and then builds and reads back the hand-off
views. Every release got SIGNOFF PASS at both levels and a clean hand-off.
Release 1.6 was run at 827e88b, which stopped in its hand-off model
check, at b57f652 after the AHB port buffers were moved to their pins
(record `port_buffers_1`), and at 4de4a97 with the RF admission,
which supersedes the build of b57f652 (record `release_1_6`). In this tree
the variants of releases 1.0 to 1.4 rebuild those releases as shipped
(release 1.3's routed top is the frozen start of 1.5 and 1.6, checked byte
for byte in every run), while `VARIANT=low_power` builds release 1.5 with
the admission, the reference of release 1.6's lockstep; release 1.5 as
shipped is built at 1ea808f. A release's record gives its run, its verdicts, its
figures against the release before and what it left unchecked. The
integration notes give the pins, clocks, budgets, power, scan and hand-off
views that the SoC needs, with a section for each release after 1.0 (Compact
outline, SAD limit, 150 MHz grade, SAD runs, Low power and Memory test).

## Targets and results

Setup is read at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C), with extracted parasitics, 5% OCV and the uncertainties of
the constraints, in the functional mode unless named. Release 1.2 is the
latest release at the specification's 7.5 ns, and its lane is release 1.1's
in every figure. Releases 1.0, 1.1 and 1.3 are in their records. Power is
sign-off's, on the testbench's sustained workload at the typical corner
(runs `power_1_4` and `low_power_1` split it by class and unit).

| Target | Limit | Release 1.6, run `release_1_6` at 4de4a97 | Release 1.5, run `release_1_5` at 1ea808f | Release 1.2, run `release_1_2` at 57801b6 |
| --- | --- | --- | --- | --- |
| Core clock, lane | 6.666 ns from 1.3 on, 7.5 ns before | setup +0.342 ns, hold +0.102 ns; shift setup +18.3 ns | setup +0.297 ns, hold +0.106 ns; shift setup +16.8 ns | setup +0.820 ns, hold +0.103 ns |
| Core and AHB clocks, top (lanes by their views) | that core period and 10 ns | setup +0.387 ns, hold +0.017 ns, shift setup +0.746 ns | setup +0.077 ns, hold +0.028 ns, shift setup +1.258 ns | setup +0.643 ns (the new AHB read path), hold +0.040 ns, shift setup +2.433 ns |
| Flat timing over both levels, both modes | slack 0 or more | setup +0.387 ns, hold +0.006 ns | setup +0.076 ns, hold +0.039 ns | setup +0.643 ns, hold +0.053 ns |
| Core insertion delay, clock pin to any flop or SRAM | 5.1 ns or less | 3.161 ns | 3.097 ns | 3.052 ns |
| Core skew over both levels, SRAMs included | 0.6 ns or less | 0.301 ns (0.587 ns with derates), the SRAMs' BIST clock pins included | 0.250 ns (0.532 ns with derates) | 0.254 ns (0.532 ns with derates) |
| Sink off its level's mean / lane mean off the top's | 0.175 ns / 0.1 ns | 0.158 ns / 0.062 ns | 0.158 ns / 0.057 ns | 0.136 ns / 0.042 ns |
| Hold buffers | under 10% of cell area a level | lane 2.02%, top 4.75% | lane 1.75%, top 3.34% | lane 1.88%, top 3.79% |
| Static IR drop | 3% per rail (lane 2.0%, top 1.0%) | lane 0.096%, top 0.315%; during the memory test 0.096% and 0.406% (estimate, check `mbist_ir`) | lane 0.091%, top 0.272% | lane 0.028%, top 0.187% |
| Search-center loop | 10 cycles or less | 9 cycles at 17 lags | 9 cycles at 17 lags | 9 cycles at 17 lags |
| Throughput | 32 cycles a result a lane or less | 29 | 29 | 29 |
| Top outline | about 1.6:1, channels 40 um or less, at most 5.75 mm2 | 3,015.84 x 1,890.00 um (1.60:1), 5,699,938 um2, channels 39.84 um, frozen as 1.3 | 3,015.84 x 1,890.00 um (1.60:1), 5,699,938 um2, channels 39.84 um, frozen as 1.3 | the same die and channels, frozen as 1.1 |
| Lane outline | 54% utilization | 1,442.88 x 748.44 um, 54.7% at synthesis, 62.8% placed | 1,442.88 x 748.44 um, 53.9% at synthesis, 61.9% placed | 1,442.88 x 748.44 um, 53.7% at synthesis, 60.6% placed |
| IQ bus | two cycles, east pins at west heights | 2 stages on all 129 bits, 0 pins off height | 2 stages on all 129 bits, 0 pins off height | the same |
| Cells | about 19,000 a lane, 9,000 top | 109,094 placed (lane 23,298, top 15,902) | 105,643 placed (lane 22,774, top 14,547) | 102,348 placed (lane 22,103, top 13,936) |
| DRC, LVS, antennas, router | no violation | 0 at both levels | 0 at both levels | 0 at both levels |
| Scan shift | every chain | 20 chains at zero delay and both corners, lane chains 706 or 707, top 1,027, 1,027, 1,027, 275 | 20 chains at zero delay and both corners, lane chains 688 or 689, top 978, 978, 979, 247 | 20 chains at zero delay and both corners, top chains 971, 990, 973, 247 |
| Four-state reset simulation | no control output unknown | RTL and netlist pass at 6.666 ns | RTL and netlist pass at 6.666 ns (run `xreset_period_1`, section The change applied, at a7758d5, on the release build) | RTL and netlist pass at 7.5 ns (the same run; the release run itself simulated 8 ns) |
| Testbench on RTL and netlists | every run passes | 12 of 12 at 6.666 ns, on the RTL and both netlists | 12 of 12 at 6.666 ns, on the RTL and both netlists | 12 of 12 at 7.5 ns, with the gate-level runs |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | lane 27 / 17, top 29 / 15 at the release bars; every survivor killed by the fault runs or the AHB unit test, or proved, but top 90 and 99 (records `mutants`, `mutants_1_6` and `release_1_6`) | lane 30 / 19, top 30 / 18 | lane 29 / 19, top 30 / 19 |
| Coverage, lines / branches | 90% / 90% | lane 99.0% / 98.2%, top 98.8% / 98.0% | lane 99.2% / 98.2%, top 99.7% / 98.9% | lane 99.2% / 98.2%, top 99.7% / 98.9% |
| Timing models against flat timing | no port over 10 ps optimistic | 1.8 ps at most (the first run of 1.6 missed with 16.8 ps at the hold of `ahb_hwdata[0]`) | 6.2 ps at most | 0.2 ps at most |
| Power on the sustained workload, typical corner | releases 1.5 and 1.6: lane 33.0 mW, block 151.0 mW or less | lane 28.72 mW, block 136.71 mW | lane 28.36 mW, block 133.94 mW | lane 33.17 mW, block 150.23 mW (at 7.5 ns) |
| Memory test, AHB write to `irq` | 8,192 core cycles or less | 6,175 | (no memory test) | (no memory test) |
| Memory test, faults on each macro | every listed fault on its own macro alone | 147 of 147 runs, 8 fault kinds on 18 macros (check `mbist_faults`) | | |
| Release 1.5 at every port with the test never started | every output, every edge | 12 of 12 lockstep runs against release 1.5 with the same RF admission, only ID and INT_ENABLE[3] reads masked (check `lockstep`) | (against 1.4: 12 of 12) | |

## Building and testing

Required: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for the kit's platform views), OpenROAD, KLayout, Verilator,
Python 3 with pytest, the tools listed in `tools/README.rst`, and the
`signoff` command, which is the project's sign-off. `PYTHON_EXE` must name a
Python 3 that can `import klayout`. The GDS merges, the TopMetal2 spacing and
base layer checks and the hand-off's GDS read-back run under it, and every
target that reaches them stops at its start when it is unset or lacks the
module.

- `make test`: the reference model's tests, the lane and top unit tests, every run of the top-level testbench, and the RF admission bench on release 1.6's sources (`tb/admission`, record `admission_1`). `make admission-before` shows that bench failing on release 1.6's sources without `eco/admission.patch`.
- `make eco1-test`, `make eco2-test`: the same with the reset simulation, on the copy of the sources with the first ECO's patch or both (`eco/README.rst`). The second runs at 6.666 ns, and its bench builds take about 20 minutes each.
- `make bench-periods`, `make mirror-latency`: the testbench and the first ECO's at core periods of 6.0 to 7.5 ns with three seeded faults in the INT_STATUS update, and the status mirror against its derived latency bounds, outside CI.
- `make lane`, `make top`: the layout flows through placement. `make checks`: the project's checks on the final layouts.
- `make signoff`: both levels to GDS, ECOs included, the full sign-off of each level and the project's checks and simulations, outside CI (about 45 minutes for release 1.4 on 4 layout threads).
- `make release`: `make signoff` under sign-off's release bars, then `make handoff`, the hand-off views of both levels with a manifest of hashes, read back by their own check.
- `make power-breakdown`: sign-off's power of the lane and of the block by class, unit and register group from the variant's sign-off runs (`VARIANT=eco2` for release 1.4), failing unless it adds up to sign-off's power within 0.5% (`runs/power_1_4.rst`).
- `make lockstep VARIANT=low_power`, `make lockstep-mutants VARIANT=low_power`, `make xreset-periods`, `make mutant-94-proof`: release 1.5's RTL in lockstep with 1.4's (records `lockstep_1`, `lockstep_2`), its listed mutants through the lockstep, the reset simulation of every release at its own period, and the proof of mutant 94, outside CI.
- `make lockstep VARIANT=mbist`: release 1.6's RTL in lockstep with 1.5's under release 1.5's testbench, with the read data of ID and INT_ENABLE[3] masked, the lane compares and the hold and gate checks (record `lockstep_3`), outside CI and among release 1.6's project checks.
- `make mbist-test-units`, `make mbist-test-bench`: release 1.6's top unit tests and every run of its top-level testbench, on the memory test copy. These and the unit tests and testbench of `make test` are built without C++ optimization, since release 1.6's testbench takes more than half an hour to build at Verilator's default and about 2 minutes without (record `ci_1_6`).
- `make ci`: the test command of CI (`.ci/run`), described below.

| `VARIANT` | Release | Builds in | Its own stages |
|---|---|---|---|
| (none) | 1.0 | `build/` | |
| `compact` | 1.1 | `build/compact/` | |
| `eco1` | 1.2 | `build/compact/`, results in `build/compact/eco1/` | release 1.1, then `eco1-insert`, `eco1-route`, `eco1-final` (`eco1-gds`) |
| `150mhz` | 1.3 | `build/150mhz/` | `grade-frozen-start` (release 1.2's routed top, for the frozen check) |
| `eco2` | 1.4 | `build/150mhz/`, results in `build/150mhz/eco2/` | release 1.3, `eco2-frozen-start` (its routed top byte for byte), `eco2-wire`, `eco2-route`, `eco2-final` (`eco2-gds`), and the check `base_layers` |
| `low_power` | 1.5 with the RF admission | `build/low_power/` | `low-power-frozen-start` (release 1.3's routed top byte for byte, for the frozen check), the top's clock rounds `top-clock`, and the check `lockstep`; `low-power-scratch` and `low-power-patch` edit `eco/low_power.patch` |
| `mbist` | 1.6 | `build/mbist/` | `low-power-frozen-start` as 1.5, `top-clock` with its keep mode, and the checks `lockstep` (against 1.5), `mbist_ir` and `mbist_faults`; `mbist-scratch` and `mbist-patch` edit `eco/mbist.patch`; `make mbist-faults`, `mbist-fault-mutants`, `mbist-unit-mutants` and the `mutant-*-proof` targets settle release 1.6's survivors |

CI runs `make test`, then both levels of releases 1.0 and 1.6 through
placement with their floorplan, scan and constraint checks, sign-off's
early runs and the equivalence proofs of the placed netlists, release 1.6's
from its memory test copy and followed by the memory test's fault runs. On
that copy it runs release 1.6's top unit tests and top-level testbench. It
adds sign-off's groups that need only the sources, which are lock, design,
bench, coverage and mutants at both levels of release 1.0 and lock, design
and bench at both levels of release 1.6. CI leaves out the steps of
releases 1.1 to 1.5, which `make compact-ci`, `eco1-ci`, `grade-ci`,
`eco2-ci` and `low-power-ci` run by hand, the coverage and mutants groups
of release 1.6, the lockstep, the reset simulation's period runs, the
mutant proofs and the power breakdown, and every step after placement,
which the release runs and their own make targets cover. CI misses its
aim of 20 minutes (see the open items).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `top/` |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench (`sad_tb`), lane and top unit tests, reset simulation bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages (OpenROAD Tcl and Python) of both levels, the project's checks, the hand-off, the power breakdown, CI steps |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, layout pictures |
| `runs/` | run table, run records, recorded sign-off figures |
| `eco/` | functional ECOs as patches on the released sources: see `eco/README.rst` |

The tools that run each step, with their versions, are listed in
`tools/README.rst`.

## Open items and weaknesses

- Parts of the released testbench run at the nominal clock only (`tb/run.sh` at 7.5 ns, the crossing unit test from 6.25 ns up). The reset simulation ran at 8 ns in the release runs of 1.0 to 1.3. From commit 0f72250 on, its bench takes each release's own period, and every release passes at it on its RTL and netlists (record `xreset_period_1`); the records of 1.3 and of the W1C change carry a correction line.
- No bench run sets the two clocks at a period ratio of 3.5 or more, where the reset length's term in the other clock (the plan, section Resets) and the `clk_core` terms of the status and configuration bounds (the interface specification, section Registers) decide. Those figures are derived from the crossings' handshake, not measured. The bench's shortest resets last 4 cycles of their own clock, which at release 1.6's 6.666 ns core period holds `rst_core_n` for 26.7 ns, shorter than the 30 ns that the plan asks, and release 1.6's bench passes with it.
- Release 1.4's testbench tells the run rule from the single-word rule only in its directed runs, and its check around a limit write is slightly permissive (record `release_1_4`, section Weaknesses found on the way).
- Mutant 94 of release 1.4's draw (buffer 0 of the merger read while buffer 1 drains) is proved equivalent at the merger's ports only with `test_enable`, the top's `scan_en`, held low. With it free the two copies differ, so the top's control mutants stay 18 of 20 in releases 1.4 and 1.5, whose top draws the same survivors 90 and 94 (`make mutant-94-proof`, record `mutant_94`).
- The status mirror's derived upper bound is loose, so the W1C trials allow 10 to 11 `clk_ahb` edges of spread where at most one was seen (record `w1c_phase_1`, section The status mirror's spread).
- Release 1.3's margins are thin at places: hold +0.031 ns at the top and +0.025 ns flat, shift setup +0.188 ns, and the lane's latency of 1.567 ns against the 1.6 ns that the top's tree is built for (record `release_1_3`).
- Release 1.5's top keeps thinner margins than release 1.4's: setup +0.077 ns (IQ bus) and hold +0.028 ns (`rf_data` into the ingress), flat +0.076 ns and +0.039 ns, core skew 0.532 ns with derates, and its worst sink 0.158 ns off the top's mean, reached by clock rounds fixed at three. Release 1.6's rounds keep only changes that bring a branch nearer the mean and converge (records `release_1_5`, `clock_rounds_1` and `release_1_6`).
- Release 1.6's top keeps thin margins: hold +0.017 ns at the top and +0.006 ns in flat timing at the fast corner, and core skew 0.587 ns with derates against 0.6 ns. Its core reset reaches the clock gates' enables through about 25 repeaters, which the ECO meets only with a setup margin of 0.30 ns on estimated wires, and its shift setup is +0.746 ns at the top and +0.410 ns flat on the reset bypass from `rst_core_n` (records `release_1_6` and `port_buffers_1`).
- Releases 1.0 to 1.5, and release 1.6 as built at b57f652, accept up to four beats of a line while the line's lane holds two lines, so a CTRL write made after the line has started can set its center limit, and a short line's `lane_error` waits for that lane (record `admission_1`). Their variants in this tree build them as shipped.
- Release 1.6's memory test covers the fault classes that the plan lists (section Memory test), and not data retention, read disturb, linked or neighbourhood pattern faults, or the macros' functional port. Its power and IR drop during the test (block 190.8 to 234.1 mW, top 0.343%) rest on the SRAMs' Liberty at the typical corner and are estimates (record `mbist_ir_1`).
- In release 1.6, mutant proofs 20 and 24 assume that the wrapper's two ports are never used at once, which rests on the top's start rule and is not proved; 90 is equivalent by reading; 95 is proved only with `scan_en` low and the BIST port off; top mutant 99 (the ingress loads its head while empty only when the lane's load skid is ready) survives release 1.6's draw and is equivalent by reasoning alone, since with the RF admission a load skid is never full while the ingress's head is empty; the top's testbench does not catch 103 (only the AHB unit test does, and two top-level cases tried could not tell its lost key from a merge that the interface specification allows), nor a start taken with `CTRL.enable` 1, which `rf_ready` refuses anyway (records `mutants_1_6` and `release_1_6`).
- Release 1.6's test ends when every controller has been seen busy and then idle, with no time-out, and the lane's load capture register is not in the start's idle list, which a short line's last write clears by two cycles (the plan, section Memory test).
- CI misses its 20-minute aim. `.ci/run` took 24 minutes 7 seconds in a fresh clone at d7a4b57 (run `ci_1_6`) and 26 minutes 14 seconds at 97ce501 (14 of 14 steps, record `release_1_6`), on a machine shared with other runs, where CI as it stood at d861cea took 22 minutes against the 12 recorded at dd85377. To make room, the steps of releases 1.1 to 1.5 left CI, and release 1.6's coverage and mutants groups run only in its sign-off and release runs (`make signoff VARIANT=mbist`), since CI keeps those groups on release 1.0 (record `ci_1_6`).
- Release 1.5's power is measured on one workload at the typical corner. The SRAMs' `A_REN` is still tied to the inverse of the write, which costs about 0.15 mW a lane while idle, and the spare flops stay clocked (the plan, section Low power).
- The decap cells' benefit is not measured, and nothing reads the unused spare cells (317 of the top's 322 and all of the lanes'), so no check judges their function and their faults are untestable (record `release_1_4`, section Not checked).
- The grade's top ECO moves a late clock gate's clock pin one level up its tree on estimated parasitics, and only the clock report judges the routed result (record `grade_1`, section Clock closure).
- Mutant survivors: top 90 and lane 3 (equivalent), lane 92 at a release, where sign-off leaves the lane's own testbench out, and six of the patched top's seed 2 draw without a new test (records `mutants` and `eco1_rtl`).
- In release 1.5's lane draw, sign-off set aside five mutants without a proof. The lockstep's gate check kills three (`make lockstep-mutants`), and 0 and 2 are proved equivalent only with `scan_en` low; with it free they change the lane's outputs (`make mutant-0-proof`, `mutant-2-proof`, record `mutant_0_2`).
- No bench run tells a SAD limit comparator on the AHB register from one on the core copy, and the crossing's bound behind a transfer in flight and the window for an event of the old limit are derived, not measured (records `eco1_rtl`, section Misses and weaknesses, and `release_1_2`, section Not checked).
- Release 1.2's clocking costs margin without breaking a bound, with the held data bank's gate copy 0.224 ns off the AHB clock's mean (0.5 ns allowed) and a clock-pin slew of 118 ps (150 ps allowed), and its worst setup path is the new read of `ahb_hwdata[2]` (records `release_1_2`, section Figures, and `eco1_1`). Its top's hold margin is 40 ps at the fast corner, as in release 1.1, against 54 ps in 1.0 (run table).
- Sign-off's DRC runs without the kit's density and extra rules. The block carries no fill, so the density deck fails and fill is left to the SoC, the full deck breaks only `metal1_pin_Offgrid` on the kit's SRAM pins, and the SRAMs are black boxes to DRC and LVS (records `release_1_6`, `release_1_5` and `release_1_4`, section The kit's decks, and `release_1_1`, section Not checked).
- Global routing ended tracks over at every level (lane 3 in 1.0, 7 in the compact outline and 3 in the grade, top 2, 2 and 5, 79 and 78 at release 1.6's first two tops, and 125 at its top with the RF admission), with no marker after detailed routing (run table).
- The scan shift simulation covers shifting only, not capture cycles, and its slow corner takes sign-off's scaled nominal extraction (record `release_1_0`, section Not checked).
- Outputs timed against a reference register read about 0.2 ns more optimistic at sign-off than in the flow, which keeps its own reading, and nothing fails under either (record `correlation_1`, section Where they part).
- The timing models assume an SoC clock driver at least as strong as `sg13g2_buf_4`, and the typical model is not compared against flat timing (record `handoff_2`).
- Some flow steps are written twice: the route-and-fill steps of the first ECO's routing stages repeat those of the top's timing ECO (record `eco1_1`, section Repeated steps), the procs that trace the top's scan chains for the second ECO repeat those of the first ECO's insertion stage (record `release_1_4`), and the route of changed nets in release 1.5's clock rounds repeats the top ECO's, which builds releases 1.0 to 1.4 and was left as it is.
- The patched testbench builds in about 8 minutes in `tb/run.sh`, against 2 minutes for the released one, for a cause not traced (record `eco1_rtl`, section Misses and weaknesses).
- `PYTHON_EXE` must be set by hand, and its guard checks only that klayout imports, with KLayout 0.30.12 and 0.30.8 alone seen to give the released GDS (record `checks`, section KLayout's Python).

The runs and their records are listed in `runs/README.rst`.
