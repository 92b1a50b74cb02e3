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
slave. The core clock is 133 MHz (7.5 ns), the AHB clock 100 MHz.

![Routed top of release 1.1 with the four lanes](doc/sad_top_compact.png)

The routed top of release 1.1, the compact outline, 3,015.84 um by
1,890.00 um, from `make doc/sad_top_compact.png VARIANT=compact` on the
layout of run `release_1_1`. The lanes sit in two rows, the north pair R0
and the south pair mirrored, with the spine of top logic, the merger SRAMs
and the IQ bus between them. Release 1.0's picture of the first outline is
`doc/sad_top.png`.

## Releases

| Release | Commit | Outline | Built by | Record |
|---|---|---|---|---|
| 1.1 | a7488f2 | compact: die 3,015.84 x 1,890.00 um (5.70 mm2), lane 1,442.88 x 748.44 um | `make release VARIANT=compact` | `runs/release_1_1.rst` |
| 1.0 | 1f5ef03 | first: die 3,215.52 x 2,014.74 um (6.48 mm2), lane 1,542.72 x 699.30 um | `make release` | `runs/release_1_0.rst` |

Both releases hold the same RTL, testbench, constraints and synthesized
netlists, and differ only in the floorplan. Release 1.1 recovers 0.78 mm2
(12.0%) of empty spine: the lane's pin corridor shrinks from 300 to 200 um,
the lane grows taller at the same 54% utilization, and the spine comes out at
317.52 um instead of 540.5 um (the plan, section Compact outline). Its
settings change those of 1.0 in `flow/lane/settings_compact.tcl` and
`flow/top/settings_compact.tcl`, it builds in `build/compact/`, and it is
judged by `signoff/sad_lane_compact.toml` and `signoff/sad_top_compact.toml`.

For each release, one `make release` in a fresh clone with an empty build
folder at its commit rebuilt both levels from synthesis to GDS, ECOs
included, gave SIGNOFF PASS for the lane and the top with sign-off's release
bars, passed every project check, and built and read back the hand-off
views. `signoff/pending` is empty. Release 1.0 was rebuilt once more after
the compact outline's changes to shared scripts, at commit 128c6c2, and its
layouts came out byte for byte as released (`runs/release_1_0_rebuild.rst`).

`make handoff` (with `VARIANT=compact` for 1.1) builds the hand-off into
`build/handoff/` or `build/compact/handoff/`: GDS, LEF abstracts, Liberty at
slow, typical and fast, final netlists, SPEF at the sign-off corners and
stand-alone SDC of each mode for both levels, with a manifest of hashes. A
rebuild gives every file again byte for byte. The integration notes
(`doc/integration.rst`) give the pins, clocks, budgets, power hookup and
scan interface that the SoC needs, with the compact outline's differences
in their own section.

## Targets and results

Sign-off figures are at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with extracted parasitics, 5% OCV and
the uncertainties of the constraints, in the functional mode unless named.
The 1.1 column comes from run `release_1_1` at commit a7488f2, the 1.0
column from run `release_1_0` at commit 1f5ef03.

| Target | Limit | Release 1.1 (compact) | Release 1.0 |
|---|---|---|---|
| Core clock, lane | 7.5 ns | setup +0.820 ns, hold +0.103 ns; shift setup +17.4 ns | setup +0.721 ns, hold +0.099 ns; shift setup +17.4 ns |
| Core and AHB clocks, top (lanes by their views) | 7.5 ns, 10 ns | setup +1.137 ns, hold +0.040 ns; shift setup +2.463 ns | setup +1.399 ns, hold +0.054 ns; shift setup +2.548 ns |
| Flat timing over both levels, both modes | slack 0 or more | setup +1.069 ns, hold +0.054 ns | setup +0.877 ns, hold +0.053 ns |
| Core insertion delay, clock pin to any flop or SRAM | 5.1 ns or less | 3.035 ns | 3.005 ns |
| Core skew over both levels, SRAMs included | 0.6 ns or less | 0.243 ns (0.520 ns with derates) | 0.285 ns (0.557 ns with derates) |
| Sink off its level's mean / lane mean off the top's | 0.175 ns / 0.1 ns | 0.123 ns / 0.047 ns | 0.144 ns / 0.027 ns |
| Hold buffers | under 10% of cell area a level | lane 1.88%, top 3.86% | lane 1.70%, top 2.30% |
| Static IR drop | 3% per rail (lane 2.0%, top 1.0%) | lane 0.028%, top 0.188% | lane 0.029%, top 0.163% |
| Search-center loop | 10 cycles or less | 9 cycles at 17 lags | 9 cycles at 17 lags |
| Throughput | 32 cycles a result a lane or less | 29 | 29 |
| Top outline | about 1.6:1, channels 40 um or less | 3,015.84 x 1,890.00 um (1.60:1), 5,699,938 um2 (at most 5,750,000), channels 39.84 um | 3,215.52 x 2,014.74 um (1.60:1), 6,478,437 um2, channels 39.84 um |
| Lane outline | 54% utilization | 1,442.88 x 748.44 um, 53.7% at synthesis, 60.6% placed | 1,542.72 x 699.30 um, 53.8% at synthesis, 60.8% placed |
| IQ bus | two cycles, east pins at west heights | 2 stages on all 129 bits, 0 pins off height | the same |
| Cells | about 19,000 a lane, 9,000 top | 102,102 placed (lane 22,103, top 13,690) | 101,429 placed (lane 22,011, top 13,385) |
| DRC, LVS, antennas, router | no violation | 0 at both levels | 0 at both levels |
| Scan shift | every chain | 20 chains at zero delay, fast and slow corners | the same |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19, top 30 / 19 | lane 29 / 19, top 30 / 19 |
| Coverage, lines / branches | 90% / 90% | lane 99.2% / 98.2%, top 99.7% / 98.8% | the same |

The logic is 77,560 cells over all levels, near the plan's estimate. About
102,000 cells are placed against the planned 85,000, because the clock
trees, port buffers and hold cells come on top of the logic.

## Closed in release 1.1

- The die is 5.70 mm2 instead of 6.48 mm2, within the 5.75 mm2 bound, at
  1.60:1 with channels of 39.84 um. The spine is 317.52 um, against the
  300 um that the merger SRAMs and the IQ band need.
- Skew is also measured with the derates, from the earliest early arrival
  to the latest late one, and fails above 0.6 ns (design review, item C2).
- The hand-off SPEF files carry an empty date, so every hand-off file
  repeats byte for byte on a rebuild.
- CI builds the compact lane and top through placement with their
  floorplan checks and the lane's early sign-off.

## Open items and weaknesses

- Mutant survivors: top 90 (equivalent under the reset minimum) and lane 3
  (equivalent). At a release sign-off leaves the lane's extra testbench out,
  so lane 92 counts as a survivor there (`runs/mutants.rst`).
- Sign-off's DRC ran without the kit's density rules and, as sign-off does
  for designs of over 10,000 cells, without its extra rules. The block
  carries no metal or active fill, and the kit's density deck fails on both
  releases (Metal1 to Metal5 at 12 to 25% against 35%), so fill is left to
  the SoC (`doc/integration.rst`). The kit's full deck with its extra
  rules, run on the GDS of both releases, breaks only `metal1_pin_Offgrid`,
  on the pin shapes of the kit's SRAM layouts. The stricter antenna deck for
  the nets across the lane edges finds no marker on either release. The
  SRAMs are black boxes to sign-off's DRC and LVS, and every figure that
  rests on their Liberty is as good as that model.
- The top's hold margin is 40 ps at the fast corner in release 1.1, against
  54 ps in 1.0.
- The compact lane's global routing ended 7 tracks over (3 in 1.0), and the
  compact top's 2, with no marker after detailed routing at either level.
- The scan shift simulation covers shifting only, not capture cycles. Its
  slow corner takes sign-off's slow parasitics, the nominal extraction with
  capacitance scaled by 1.12, not a separate maximum-RC extraction.
- Outputs timed against a reference register read about 0.2 ns more
  optimistic at sign-off than in the flow, because sign-off's timer takes
  that register's late arrival for the capture edge. The flow keeps its own
  lower reading, and nothing fails under either.
- The top's timing models carry the 5% derate in their checks, so the SoC
  puts no check derate on them, and they assume an SoC clock driver at least
  as strong as `sg13g2_buf_4` (integration notes, section Timing models).
  Against flat timing no port of either release reads more than 0.2 ps
  optimistic in either mode. The typical model is not compared (run record
  Hand-off 2).

The runs are listed in `runs/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `top/` |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench (`sad_tb`), lane and top unit tests, reset simulation bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages (OpenROAD Tcl and Python) of both levels, the project's checks, the hand-off, CI steps |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools: see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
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
- `make ci`: the test command of continuous integration. It adds the flows of
  both levels through placement with their floorplan, scan and constraint
  checks, the equivalence proofs of the placed netlists, the early sign-off
  runs, the compact outline's lane and top through placement with their
  floorplan checks and the lane's early sign-off, and the sign-off groups
  that need only the sources (lock, design, bench, coverage, mutants) at
  both levels. CI leaves out the compact top's early sign-off and the
  proofs of the compact placed netlists, whose final netlists sign-off
  proves at each release run.
- `make signoff`: both levels to GDS, ECOs included, the full sign-off run of
  each level, then the project's own checks and simulations. It takes about
  25 minutes and runs outside CI.
- `make release`: `make signoff` with sign-off's release bars at both levels,
  then `make handoff`.
- `make handoff`: the hand-off views of both levels into `build/handoff/`,
  read back by their own check.
- `VARIANT=compact` on any of the last three, or on the layout targets
  below, builds and judges the compact outline of release 1.1 in
  `build/compact/` instead of release 1.0's first outline.
- `make lane`, `make top`: the layout flows through placement.
