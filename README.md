# Rosinweed-SAD

Rosinweed-SAD is the displacement tracker of an ultrasound elastography SoC in
IHP SG13G2. It takes pre- and post-compression RF line pairs from the
beamformer on a 96-bit stream, finds the axial displacement of every 16-sample
depth step by sum-of-absolute-differences block matching, and sends one word
per depth (displacement in 8.8 samples and the minimum SAD) to the strain
stage. Four identical lane partitions (`sad_lane`, 17 lag units each) do the
matching. The top (`sad_top`) steers lines to the lanes, fits each minimum to
a parabola with one shared divider, restores line order, carries the
beamformer's 129-bit IQ bus across the die and holds an AHB-Lite register
slave. The core clock is 133 MHz (7.5 ns), the AHB clock 100 MHz. Release 1.3
is a 150 MHz (6.666 ns) grade of the same function, and release 1.4 changes
one interrupt event of 1.3 in metal alone.

![Routed top of release 1.3 with the four lanes](doc/sad_top_150mhz.png)

The routed top of release 1.3, 3,015.84 um by 1,890.00 um, from `make
doc/sad_top_150mhz.png VARIANT=150mhz` on the layout of run `release_1_3`.
The lanes sit in two rows, the north pair R0 and the south pair mirrored,
with the spine of top logic, the merger SRAMs and the IQ bus between them.
Release 1.4's top looks the same at this scale: `doc/sad_top_eco2_cells.png`
shows the spine between the two spare groups that its ECO took, with the
five spare cells that it wired and the five nets that it made highlighted
(from `make doc/sad_top_eco2_cells.png VARIANT=eco2` on the ECO's final
DEF, `9724d91a...`, the same file as run `release_1_4`'s). Release 1.2's top
(`doc/sad_top_eco1.png`) has the same outline and pins, and
`doc/sad_top_eco1_cells.png` shows the middle of its spine with the 246
cells that its ECO added highlighted.

## Releases

| Release | Commit | What it is | Built by | Record |
|---|---|---|---|---|
| 1.4 | 6d8ef32 | release 1.3 with INT_STATUS.sad_high set by a run of two words above the limit in one line, and ID 5AD0_0101, made in metal alone on 1.3's spare cells (base layers and lanes as 1.3) | `make release VARIANT=eco2` | `runs/release_1_4.rst` |
| 1.3 | 1667d64 | 150 MHz grade of release 1.2: the same function with `clk_core` at 6.666 ns, laid out afresh with decap and spare cells, a drop-in for 1.2 (same die, ports and pins) | `make release VARIANT=150mhz` | `runs/release_1_3.rst` |
| 1.2 | 57801b6 | release 1.1 with the SAD limit interrupt (register SAD_LIMIT, event INT_STATUS.sad_high), made as an ECO on 1.1's routed top | `make release VARIANT=eco1` | `runs/release_1_2.rst` |
| 1.1 | a7488f2 | compact outline: die 3,015.84 x 1,890.00 um (5.70 mm2), lane 1,442.88 x 748.44 um | `make release VARIANT=compact` | `runs/release_1_1.rst` |
| 1.0 | 1f5ef03 | first outline: die 3,215.52 x 2,014.74 um (6.48 mm2), lane 1,542.72 x 699.30 um | `make release` | `runs/release_1_0.rst` |

Release 1.4 keeps single outliers of speckle from interrupting firmware:
INT_STATUS.sad_high is now set only when a word above the SAD
limit follows another above the limit in the same line, each compared with
the limit at its own accepting edge, and ID reads 5AD0_0101 so that
firmware can tell the rule from releases 1.2 and 1.3 (interface
specification, section SAD runs). The change is a metal-only ECO on
release 1.3's routed top (`flow/eco2/`, the plan, section SAD runs): a
script finds the read decode's select of ID by its function, takes the
nearest spare groups by query, frees a flop, a mux2, a nor2, an and2 and
an or2 from their ties, gives the flop the core reset and a place in scan
chain 18, and routes the 18 changed nets again with antennas cured in
metal. No cell is added, moved, resized or removed: sign-off's frozen check
keeps the base layers, the clock tree, ports, pins, pin order and outline
against release 1.3's routed top as make builds it in the same run, and
the project check `base_layers` finds every GDS layer below the metal
equal to release 1.3's. The lane is release 1.3's, byte for byte. The RTL,
testbench and model change only as the patch `eco/eco2.patch`, applied
after the first one to a copy in `build/150mhz/eco2/src`. Release 1.4 is
judged by `signoff/sad_lane_150mhz.toml` and `signoff/sad_top_eco2.toml`.

Release 1.3 is a faster speed grade of release 1.2 for the same socket:
`clk_core` at 150 MHz (6.666 ns), `clk_ahb` still at 100 MHz, every port
budget unchanged in ns, so the block keeps 0.834 ns less of each core cycle.
Both levels are synthesized in full from release 1.2's patched sources and
laid out afresh on new base layers, with decap cells (4,294 in each lane,
2,505 in the top) and spare-cell groups for later metal-only changes (29 in
each lane, 23 in the top), listed in the integration notes. The top keeps
release 1.2's die, ports, pin shapes and pin order, which sign-off's frozen
check holds against release 1.2's routed top as make builds it in the same
run (the plan, section 150 MHz grade). Release 1.3 is judged by
`signoff/sad_lane_150mhz.toml` and `signoff/sad_top_150mhz.toml`.

Release 1.3 is signed off at commit 1667d64. Its first release run, at
9d47e0d, built the same layouts and failed sign-off only on one run of the
testbench, `test=regs`, whose W1C race trials assumed that both clocks come
back to one phase so that a trial repeats the first cycle for cycle. At
6.666 ns against 10 ns they never do, and the status mirror took an event
one `clk_ahb` edge later in some trials (`runs/grade_1.rst`). The
testbench now judges each trial against its own event edge, which may lie
within the mirror's spread of the first trial's (interface specification,
section Status mirror latency), fails a trial that does not see its event,
and adds trials until clears two edges before the event, on it and two
after have all been seen. The same change fixed four places where the
testbench's resets depended on the clock ratio or fell one edge short of
the AHB reset's minimum. No RTL, constraint or layout script changed, and
the release run at 1667d64 gave every DEF and GDS of 1.3 byte for byte as
the first run.

Release 1.2 adds one register and one interrupt event so that firmware
learns when a displacement leaves with a high minimum SAD (a decorrelated
match). It is an ECO on release 1.1's routed top database: the change's
logic is synthesized alone, its 207 cells are bound to the routed nets,
placed in free sites, joined to the clock trees and scan chains of their
domains and routed incrementally, and the timing is repaired on the
extracted wires (`flow/eco1/`, the plan, section SAD limit interrupt). The
lane and every placed cell of the top stay as released, which sign-off's
frozen check holds against release 1.1. The RTL, testbench and model
change only as the patch `eco/eco1.patch`, which make applies to a copy in
`build/compact/eco1/src` (`eco/README.rst`). Release 1.2 is judged by
`signoff/sad_lane_compact.toml` and `signoff/sad_top_eco1.toml`.

For each release, one `make release` in a fresh clone with an empty build
folder at its commit rebuilt both levels from synthesis to GDS, ECOs
included, ran the full sign-off of both levels with sign-off's release bars
and every project check, and built and read back the hand-off views. Each
release got SIGNOFF PASS at both levels and passed every check. `make
release VARIANT=eco1` rebuilds release 1.1 from synthesis on the way, `make
release VARIANT=150mhz` rebuilds release 1.2's routed top, and `make
release VARIANT=eco2` rebuilds release 1.3. At commit 6d8ef32, beside
release 1.4's run, the releases of 1.0, 1.1, 1.2 and 1.3 in fresh clones
with an empty home folder gave SIGNOFF PASS again, with every DEF and GDS
byte for byte as released. Releases 1.2's and 1.3's hand-off manifests are
the recorded ones, and releases 1.0's and 1.1's differ only in the top's
timing models, whose method was corrected (run record Hand-off 2), as at
the rebuilds since release 1.2. Nothing stands open in sign-off, so the
project keeps no pending list.

`make handoff` (with `VARIANT=compact` for 1.1, `VARIANT=eco1` for 1.2,
`VARIANT=150mhz` for 1.3 and `VARIANT=eco2` for 1.4) builds the hand-off
into `build/handoff/`, `build/compact/handoff/`,
`build/compact/eco1/handoff/`, `build/150mhz/handoff/` or
`build/150mhz/eco2/handoff/`: GDS, LEF abstracts, Liberty at slow, typical
and fast, final netlists, SPEF at the sign-off corners and stand-alone SDC
of each mode for both levels, with a manifest of hashes. A rebuild gives
every file again byte for byte. The integration notes
(`doc/integration.rst`) give the pins, clocks, budgets, power hookup and
scan interface that the SoC needs, with the compact outline's and releases
1.2's, 1.3's and 1.4's differences in their own sections.

## Targets and results

Sign-off figures are at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with extracted parasitics, 5% OCV and
the uncertainties of the constraints, in the functional mode unless named.
The 1.4 column comes from run `release_1_4` at commit 6d8ef32, the 1.3
column from run `release_1_3` at commit 1667d64. Releases 1.0's to 1.2's
figures are in `runs/release_1_0.rst` to `runs/release_1_2.rst`.

| Target | Limit | Release 1.4 (metal-only ECO on 1.3) | Release 1.3 (150 MHz grade) |
|---|---|---|---|
| Core clock, lane | 6.666 ns in 1.3 and 1.4, 7.5 ns before | the lane of 1.3, byte for byte: setup +0.353 ns, hold +0.095 ns | setup +0.353 ns, hold +0.095 ns; shift setup +17.6 ns |
| Core and AHB clocks, top (lanes by their views) | 6.666 ns and 10 ns | setup +0.177 ns, hold +0.031 ns; shift setup +0.188 ns; the change's own paths: setup +0.899 ns, hold +0.136 ns at worst | setup +0.177 ns, hold +0.031 ns; shift setup +0.188 ns |
| Flat timing over both levels, both modes | slack 0 or more | setup +0.177 ns, hold +0.025 ns | setup +0.177 ns, hold +0.025 ns |
| Core insertion delay, clock pin to any flop or SRAM | 5.1 ns or less | 3.070 ns | 3.070 ns |
| Core skew over both levels, SRAMs included | 0.6 ns or less | 0.237 ns (0.517 ns with derates) | 0.237 ns (0.517 ns with derates) |
| Sink off its level's mean / lane mean off the top's | 0.175 ns / 0.1 ns | 0.135 ns / 0.037 ns | 0.135 ns / 0.037 ns |
| Hold buffers | under 10% of cell area a level | lane 1.89%, top 3.95% | lane 1.89%, top 3.95% |
| Static IR drop | 3% per rail (lane 2.0%, top 1.0%) | lane 0.067%, top 0.290% | lane 0.067%, top 0.290% |
| Search-center loop | 10 cycles or less | 9 cycles at 17 lags | 9 cycles at 17 lags |
| Throughput | 32 cycles a result a lane or less | 29 | 29 |
| Top outline | about 1.6:1, channels 40 um or less, at most 5.75 mm2 | as 1.3 (frozen): 3,015.84 x 1,890.00 um (1.60:1), channels 39.84 um | 3,015.84 x 1,890.00 um (1.60:1), 5,699,938 um2, channels 39.84 um; ports, pins and pin order as 1.2 |
| Lane outline | 54% utilization | as 1.3 | 1,442.88 x 748.44 um, 53.7% at synthesis, 61.7% placed |
| IQ bus | two cycles, east pins at west heights | 2 stages on all 129 bits, 0 pins off height | the same |
| Metal-only change | no cell added, removed, moved or resized; base layers as 1.3 | 0, 0, 0, 0; 21 nets routed again; 9 GDS layers below the metal equal to 1.3's, Metal1 to Metal5 and Via1 to Via4 changed | (new base layers) |
| Cells | about 19,000 a lane, 9,000 top | 105,519 placed, as 1.3; 5 spare cells now logic | 105,519 placed (lane 22,808, top 14,287), decap not counted |
| DRC, LVS, antennas, router | no violation | 0 at both levels | 0 at both levels |
| Scan shift | every chain | 20 chains at zero delay, fast and slow corners; top chains 978, 978, 979, 247 | 20 chains; top chains 978, 978, 978, 247 |
| Four-state reset simulation | no control output unknown | RTL and netlist pass, at 6.666 ns | RTL and netlist pass (at 8 ns, see below) |
| Testbench on RTL and netlists | every run passes | 12 of 12 runs at 6.666 ns, on the RTL and both netlists | 12 of 12 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19, top 30 / 18 | lane 29 / 19, top 30 / 19 |
| Coverage, lines / branches | 90% / 90% | lane 99.2% / 98.2%, top 99.7% / 98.9% | lane 99.2% / 98.2%, top 99.7% / 98.9% |
| Timing models against flat timing | no port over 10 ps optimistic | 6.4 ps at most | 6.5 ps at most |

The logic is 78,210 cells over all levels in release 1.3. About 105,500
cells are placed against the planned 85,000, because the clock trees, port
buffers, hold cells and spare cells come on top of the logic.

## Closed in releases 1.2 to 1.4

- Release 1.4: INT_STATUS.sad_high set by runs of two words, and ID
  5AD0_0101, specified (interface specification, section SAD runs),
  planned and reviewed (the plan, section SAD runs; design review, items H1
  to H6), tested by new runs of the twice-patched testbench at 6.666 ns
  (each seen to fail on a broken copy of the RTL, `runs/checks.rst`), and
  signed off on a metal-only layout with every base layer of release 1.3.
  The five spare cells that it uses are exercised by the testbench on the
  final netlist (sign-off's gate-level runs): the flop, mux2, nor2 and and2
  by every run that sets or clears the event, the or2 by every read of ID.
- Release 1.3, the 150 MHz grade: every target of the specification at
  6.666 ns at both levels and flat, in both modes, on new layouts with
  decap and spare cells, as a drop-in for release 1.2 (the plan, section
  150 MHz grade, reviewed as items G1 to G10 of the design review). Runs in
  `runs/grade_1.rst` and `runs/release_1_3.rst`.
- The testbench's W1C race trials hold at any ratio of the two clock
  periods (design review, item F6). `make bench-periods` runs the bench and
  the first ECO's patched bench at core periods of 6.0 to 7.5 ns, where
  three seeded faults in the INT_STATUS update must each fail the trials,
  and `make mirror-latency` holds the status mirror to the latency bounds
  that the interface specification derives (`runs/w1c_phase_1.rst`,
  `runs/checks.rst`).
- The SAD limit interrupt of release 1.2: SAD_LIMIT at offset 024 and
  INT_STATUS.sad_high, specified in the interface specification (section
  SAD limit), reviewed (design review, items E1 to E9), tested by new runs
  of the patched testbench and signed off on the ECO's layout.
- The top's timing models carry sign-off's derates in their checks and the
  lumped load of their clock pins, so no port of any release's model reads
  more than 10 ps optimistic against flat timing, in either mode at either
  corner (against up to 0.243 ns before). The SoC puts no check derate on
  them (integration notes, section Timing models).

## Open items and weaknesses

- Parts of the released testbench run at the nominal clock only:
  `tb/run.sh` runs the bench at 7.5 ns (sign-off and `make bench-periods`
  run it at other periods), and the crossing unit test covers `clk_core`
  periods from 6.25 ns up against 10 ns. The released reset simulation
  declares its core period of 7.5 ns as a `time`, which the simulator
  rounds to 8 ns, so releases 1.0 to 1.3 ran it at 8 ns, not 7.5 ns as
  their records say. In release 1.4's patched copy both run at 6.666 ns.
- The released reset simulation's comment that the two clocks never share
  an edge is wrong: at 6.666 ns (and at 8 ns) rising edges meet within the
  run. The check passes either way.
- Release 1.4's testbench tells the run rule from the single-word rule only
  in its directed runs (`sad_runs`, `regs,sad_high`, `run_resets`): the
  random traffic run passes with either, because lines of constant SAD
  look the same under both. Its check of the event around a limit write
  judges the two words' possible limits independently, so it is slightly
  permissive there. No word can reach the east port in the first cycle
  after a core reset, so that case is checked as `disp_ready` held high
  from the reset on and the first two words judged.
- A mutant of release 1.4's draw survives in the merger (`merger.sv:132`,
  a read of buffer 0 while buffer 1 drains): judged equivalent by reading
  the RTL, since the extra read's data is never taken, not proved. The
  draw changed with the RTL, so the top's control mutants are 18 of 20
  against 19 of 20 in release 1.3 (bar 14).
- The status mirror's derived upper bound is loose (at most 131 ns
  simulated against 142 to 145 ns), so the W1C trials' check of a trial's
  event edge against the first trial's allows 10 to 11 `clk_ahb` edges,
  where at most one was seen.
- Release 1.3's margins are thin at places: hold +0.031 ns at the top and
  +0.025 ns flat, on `rf_data` into the ingress registers as in earlier
  releases, and shift-mode setup at the top +0.188 ns, on the core reset's
  bound of one core period. The lane's latency is 1.567 ns against the
  1.6 ns that the top's tree is built for, inside the 0.1 ns between the
  levels' means (0.037 ns measured).
- The decap cells' benefit is not measured, since no dynamic drop analysis
  runs. Nothing reads the unused spare cells, so no check judges their
  function and their faults are untestable. The scan checks hold their
  ties. Of the top's 322 spare gates and flops, 317 remain after release
  1.4, and all of the lanes'.
- The grade's top ECO moves a late clock gate's clock pin one level up its
  tree, choosing on estimated parasitics of the changed net. The routed
  result is judged by the clock report.
- Mutant survivors: top 90 (equivalent under the reset minimum) and lane 3
  (equivalent). At a release sign-off leaves the lane's extra testbench out,
  so lane 92 counts as a survivor there (`runs/mutants.rst`). A second draw
  of the patched top (seed 2) left six survivors in modules that the change
  does not touch, which got no new test (`runs/eco1_rtl.rst`).
- No bench run tells a comparator on the AHB register from one on the core
  copy. Only sign-off's crossing check, which passes on the ECO's netlist,
  sees that structure. The crossing's bound behind a transfer in flight
  (6 `clk_ahb` and 9 `clk_core` cycles) and the window in which an event of
  the old limit can still arrive are derived, not measured.
- The ECO's clocking costs margin without breaking a bound: the held data
  bank's gate copy sits 0.224 ns after the AHB clock's mean at its port
  registers (0.5 ns allowed, 0.066 ns in release 1.1), and the core copy's
  two new leaves, sized down to `sg13g2_buf_2` to meet the sink budget,
  give the block's worst clock-pin slew, 118 ps at the typical corner
  (150 ps allowed, 66 ps in release 1.1). Release 1.2's worst setup path is the
  new read of `ahb_hwdata[2]`, +0.643 ns (`runs/eco1_1.rst`).
- Sign-off's DRC ran without the kit's density rules and, as sign-off does
  for designs of over 10,000 cells, without its extra rules. The block
  carries no metal or active fill, and the kit's density deck fails on
  every release (Metal1 to Metal5 at 12 to 27% against 35%), so fill is
  left to the SoC (`doc/integration.rst`). The kit's full deck with its
  extra rules, run on the GDS of every release, breaks only
  `metal1_pin_Offgrid`, on the pin shapes of the kit's SRAM layouts. The
  stricter antenna deck finds no marker on any. The SRAMs are black boxes
  to sign-off's DRC and LVS, and every figure that rests on their Liberty
  is as good as that model.
- The top's hold margin is 40 ps at the fast corner in releases 1.1 and
  1.2, against 54 ps in 1.0.
- The compact lane's global routing ended 7 tracks over (3 in 1.0), the
  compact top's 2, and the grade's lane and top 3 and 5, with no marker
  after detailed routing at any level.
- The scan shift simulation covers shifting only, not capture cycles. Its
  slow corner takes sign-off's slow parasitics, the nominal extraction with
  capacitance scaled by 1.12, not a separate maximum-RC extraction.
- Outputs timed against a reference register read about 0.2 ns more
  optimistic at sign-off than in the flow, because sign-off's timer takes
  that register's late arrival for the capture edge. The flow keeps its own
  lower reading, and nothing fails under either.
- The timing models assume an SoC clock driver at least as strong as
  `sg13g2_buf_4`, and the typical model is not compared against flat
  timing (run record Hand-off 2).
- The route-and-fill steps of the first ECO's two routing stages repeat
  those of the top's timing ECO (`flow/top/eco.tcl`), about 20 lines each.
  They were not moved into one procedure, because that file builds release
  1.1's layout.
- The procs that trace the top's scan chains for the second ECO
  (`flow/top/chains.tcl`) repeat those in the first ECO's insertion stage
  (`flow/eco1/insert.tcl`), which keeps its own copy because it builds
  release 1.2's layout.
- The patched testbench builds in about 8 minutes in `tb/run.sh`, against
  2 minutes for the released one and for sign-off's own build. The cause
  was not traced.

The runs are listed in `runs/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `top/` |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench (`sad_tb`), lane and top unit tests, reset simulation bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages (OpenROAD Tcl and Python) of both levels, the project's checks, the hand-off, the power breakdown, CI steps |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools: see `tools/README.rst` |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, layout pictures |
| `runs/` | run table, run records, recorded sign-off figures |
| `eco/` | functional ECOs as patches on the released sources: see `eco/README.rst` |

## Building and testing

Required: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for the kit's platform views), OpenROAD, KLayout, Verilator,
Python 3 with pytest, the tools listed in `tools/README.rst`,
and the `signoff` command, which is the project's sign-off.

- `make test`: the reference model's tests, the lane and top unit tests and
  every run of the top-level testbench.
- `make eco1-test`: the same tests, the reset simulation included, on a copy
  of the sources with the first ECO's patch applied (`make eco1-source`).
  `make eco2-test` does the same on the copy with both patches
  (`make eco2-source`), at 6.666 ns; its bench builds take about 20 minutes
  each.
- `make bench-periods`: the testbench and the first ECO's patched
  testbench at core periods of 6.0 to 7.5 ns against the 10 ns AHB clock,
  with three seeded faults in the INT_STATUS update. `make mirror-latency`:
  the status mirror alone against its derived latency bounds. Both run
  outside CI.
- `make ci`: the test command of continuous integration. It adds the flows of
  both levels through placement with their floorplan, scan and constraint
  checks, the equivalence proofs of the placed netlists, the early sign-off
  runs, the compact outline's lane and top through placement with their
  floorplan checks and the lane's early sign-off, sign-off's lock, design
  and bench groups of release 1.2's top on the patched sources, and the
  sign-off groups that need only the sources (lock, design, bench, coverage,
  mutants) at both levels, and release 1.3's lane from the patched copy
  through placement, spare cells included, with its floorplan and scan
  check and its early sign-off, and sign-off's lock, design and bench
  groups of release 1.4's top on the twice-patched sources, after building
  release 1.3's top through its power grid. CI leaves out the compact top's early
  sign-off, the proofs of the compact and the grade's placed netlists, whose
  final netlists sign-off proves at each release run, release 1.2's
  coverage and mutants and its ECO stages, release 1.3's top and its
  sign-off groups, and release 1.4's coverage, mutants and ECO stages,
  which the release runs cover.
- `make signoff`: both levels to GDS, ECOs included, the full sign-off run of
  each level, then the project's own checks and simulations. It takes about
  25 minutes and runs outside CI.
- `make release`: `make signoff` with sign-off's release bars at both levels,
  then `make handoff`.
- `make handoff`: the hand-off views of both levels into `build/handoff/`,
  read back by their own check.
- `VARIANT=compact` on any of the last three, or on the layout targets
  below, builds and judges the compact outline of release 1.1 in
  `build/compact/` instead of release 1.0's first outline. `VARIANT=eco1`
  builds release 1.1 and then the ECO of release 1.2 (`make eco1-gds`, or
  the stages `eco1-insert`, `eco1-route` and `eco1-final`), and judges
  release 1.2. `VARIANT=150mhz` builds and judges release 1.3 in
  `build/150mhz/`, and its top's sign-off first builds release 1.2's routed
  top for the frozen check (`make grade-frozen-start`). `VARIANT=eco2`
  builds release 1.3 and then the metal-only ECO of release 1.4 (`make
  eco2-gds`, or the stages `eco2-wire`, `eco2-route` and `eco2-final`),
  checks that the start is release 1.3's routed top byte for byte (`make
  eco2-frozen-start`), and judges release 1.4, with the project check
  `base_layers` added.
- `make lane`, `make top`: the layout flows through placement.
- `make power-breakdown`: sign-off's power of the lane and of the block by
  class, unit and register group, with the clock-pin share of every flop,
  from the variant's sign-off runs (`VARIANT=eco2` for release 1.4), into
  `power/power_breakdown.rst` of the variant's build folder. It fails unless
  the breakdown adds up to sign-off's power within 0.5%.
  `POWER_LANE_SIGNOFF`, `POWER_TOP_SIGNOFF`, `POWER_LANE_DEF` and
  `POWER_TOP_DEF` name other runs and layouts (`runs/power_1_4.rst`).
