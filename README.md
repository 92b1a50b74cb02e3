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

![Routed top with the four lanes](doc/sad_top.png)

The routed top of release 1.0, 3,215.52 um by 2,014.74 um, from
`make doc/sad_top.png` on the layout of run `release_1_0`. The lanes sit in
two rows, the north pair R0 and the south pair mirrored, with the spine of
top logic, the merger SRAMs and the IQ bus between them.

## Release 1.0

Release 1.0 is commit 1f5ef03. One `make release` in a fresh clone
with an empty build folder at that commit rebuilt both levels from synthesis
to GDS, ECOs included, and gave SIGNOFF PASS for `sad_lane` and `sad_top`
with sign-off's release bars. Every project check passed, and the hand-off
views were built and read back (`runs/release_1_0.rst`). `signoff/pending`
is empty.

The hand-off is built by `make handoff` into `build/handoff/`: GDS, LEF
abstracts, Liberty at slow, typical and fast, final netlists, SPEF at the
sign-off corners and stand-alone SDC of each mode for both levels, with a
manifest of hashes. The integration notes (`doc/integration.rst`) give the
pins, clocks, budgets, power hookup and scan interface that the SoC needs.

## Targets and results

Sign-off figures are at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with extracted parasitics, 5% OCV and
the uncertainties of the constraints, in the functional mode unless named.
All come from run `release_1_0` at commit 1f5ef03.

| Target | Limit | Measured |
|---|---|---|
| Core clock, lane | 7.5 ns | setup +0.721 ns, hold +0.099 ns; shift setup +17.4 ns |
| Core and AHB clocks, top (lanes by their views) | 7.5 ns, 10 ns | setup +1.399 ns, hold +0.054 ns; shift setup +2.548 ns |
| Flat timing over both levels, both modes | slack 0 or more | setup +0.877 ns (func, slow), hold +0.053 ns (func, fast) |
| Core insertion delay, clock pin to any flop or SRAM | 5.1 ns or less | 3.005 ns |
| Core skew over both levels, SRAMs included | 0.6 ns or less | 0.285 ns |
| Sink off its level's mean / lane mean off the top's | 0.175 ns / 0.1 ns | 0.144 ns / 0.027 ns |
| Hold buffers | under 10% of cell area a level | lane 1.70%, top 2.30% |
| Static IR drop | 3% per rail (lane 2.0%, top 1.0%) | lane 0.029%, top 0.163% |
| Search-center loop | 10 cycles or less | 9 cycles at 17 lags (assertion in every bench run) |
| Throughput | 32 cycles a result a lane or less | 29 (`FIGURE cycles_per_result`) |
| Top outline | about 1.6:1, channels 40 um or less | 3,215.52 x 2,014.74 um (1.60:1), channels 39.84 um |
| Lane outline | fixed at RTL freeze from 54% utilization | 1,542.72 x 699.30 um, 53.8% at synthesis, 60.8% placed |
| IQ bus | two cycles, east pins at west heights | 2 stages on all 129 bits, 0 pins off height |
| Cells | about 19,000 a lane, 9,000 top | 17,565 logic cells a lane, 7,320 top (77,580 over all levels); 101,429 placed with buffers, clock trees and hold cells |
| DRC, LVS, antennas, router | no violation | 0 at both levels; 0 on the stricter antenna deck at the lane edges |
| Scan shift | every chain | 20 chains at zero delay, fast and slow corners |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19 at the release (29 / 20 with the lane's own testbench), top 30 / 19 |
| Coverage, lines / branches | 90% / 90% | lane 99.2% / 98.2%, top 99.7% / 98.8% |

The logic is near the plan's cell estimate, but about 101,400 cells are
placed against the planned 85,000, because the clock trees, port buffers and
hold cells come on top of the logic.

## Closed in this release

- The flow's own timing now reads as sign-off does. The layout tool's
  timing aim, which added a crosstalk term and a factor of 1.15 on data
  delays, is off, and the flow reads its extraction at each corner as
  sign-off scales it, with the technology LEF's cut resistances at both
  levels. Flow and sign-off agree within 50 ps on the lane scan-port paths
  and on hold (`runs/correlation_1.rst`).
- The lane's GDS is written without time stamps, so the same layout gives
  the same file. Two clean builds gave the same sha256 for the lane's DEF
  and GDS.
- Lane mutant 92 is caught by the lane's own load-bank testbench, which
  sign-off runs beside the top-level bench (`runs/mutants.rst`).
- The stricter antenna deck for nets across the lane edges finds nothing on
  the release layout, and finds the two nets that the edge diodes protect
  once they are removed (`runs/antenna_1.rst`).
- The scan shift simulation runs at the slow corner too, on sign-off's slow
  netlists and parasitics (`runs/checks.rst`).

## Open items and weaknesses

- The spine is 540.5 um tall against the planned 300 um, because the lanes
  came out lower than first estimated and the die keeps its 1.6:1 outline
  (the plan, section RTL freeze).
- Mutant survivors: top 90 (equivalent under the reset minimum) and lane 3
  (equivalent). At a release sign-off leaves the lane's extra testbench out,
  so lane 92 counts as a survivor there.
- Sign-off's DRC ran without the kit's density rules and, as sign-off does
  for designs of over 10,000 cells, without its extra rules. The block
  carries no metal or active fill, and the kit's density deck fails on it
  (Metal1 to Metal5 at 12 to 23% against 35%), so fill is left to the SoC
  (`doc/integration.rst`). The kit's full deck with its extra rules, run on
  the release GDS, breaks only `metal1_pin_Offgrid`, with all 12,800
  markers on the pin shapes of the kit's SRAM layouts. The SRAMs are black
  boxes to sign-off's DRC and LVS, and every figure that rests on their
  Liberty is as good as that model.
- The scan shift simulation covers shifting only, not capture cycles. Its
  slow corner takes sign-off's slow parasitics, the nominal extraction with
  capacitance scaled by 1.12, not a separate maximum-RC extraction.
- Outputs timed against a reference register read about 0.2 ns more
  optimistic at sign-off than in the flow, because sign-off's timer takes
  that register's late arrival for the capture edge. The flow keeps its own
  lower reading, and nothing fails under either.
- The top's timing model hides up to 0.22 ns of the 5% derate at its inputs
  (slow), since derates do not reach its check arcs (`runs/release_1_0.rst`).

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

## Building and testing

Required: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for the kit's platform views), OpenROAD, KLayout, Verilator,
Python 3 with pytest, the tools listed in `tools/README.rst`,
and the `signoff` command, which is the project's sign-off.

- `make test`: the reference model's tests, the lane and top unit tests and
  every run of the top-level testbench.
- `make ci`: the test command of continuous integration. It adds the flows of
  both levels through placement with their floorplan, scan and constraint
  checks, the equivalence proofs of the placed netlists, the early sign-off
  runs, and the sign-off groups that need only the sources (lock, design,
  bench, coverage, mutants) at both levels. It takes about 10 minutes.
- `make signoff`: both levels to GDS, ECOs included, the full sign-off run of
  each level, then the project's own checks and simulations. It takes about
  25 minutes and runs outside CI.
- `make release`: `make signoff` with sign-off's release bars at both levels,
  then `make handoff`.
- `make handoff`: the hand-off views of both levels into `build/handoff/`,
  read back by their own check.
- `make lane`, `make top`: the layout flows through placement.
