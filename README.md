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

The routed top, 3,215.52 um by 2,014.74 um, from `make doc/sad_top.png`
(top run J of `runs/top_route_1.rst`). The lanes sit in two rows, the
north pair R0 and the south pair mirrored, with the spine of top logic, the
merger SRAMs and the IQ bus between them.

Both levels pass sign-off: `make signoff` from a clean build gave
SIGNOFF PASS for `sad_lane` at commit da8bf00, and the top's run on the same
layouts gave SIGNOFF PASS for `sad_top` at commit 9d2742e, once three stale
rows had left the pending list (`runs/signoff_1.rst`). The RTL is frozen at
commit 9c418f9.

## Targets and results

Sign-off figures are at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with extracted parasitics, 5% OCV and
the uncertainties of the constraints, in the functional mode unless named.
All come from run `signoff_1` (lane at da8bf00, top and project checks at
9d2742e, the same layouts).

| Target | Limit | Measured |
|---|---|---|
| Core clock, lane | 7.5 ns | setup +0.573 ns, hold +0.125 ns; shift setup +17.6 ns |
| Core and AHB clocks, top (lanes by their views) | 7.5 ns, 10 ns | setup +0.985 ns, hold +0.106 ns; shift setup +2.443 ns |
| Flat timing over both levels, both modes | slack 0 or more | setup +1.006 ns (func, slow), hold +0.089 ns (func, fast) |
| Core insertion delay, clock pin to any flop or SRAM | 5.1 ns or less | 3.205 ns |
| Core skew over both levels, SRAMs included | 0.6 ns or less | 0.289 ns |
| Sink off its level's mean / lane mean off the top's | 0.175 ns / 0.1 ns | 0.152 ns / 0.037 ns |
| Hold buffers | under 10% of cell area a level | lane 2.76%, top 4.19% |
| Static IR drop | 3% per rail (lane 2.0%, top 1.0%) | lane 0.038%, top 0.196% |
| Search-center loop | 10 cycles or less | 9 cycles at 17 lags (assertion in every bench run) |
| Throughput | 32 cycles a result a lane or less | 29 (`FIGURE cycles_per_result`) |
| Top outline | about 1.6:1, channels 40 um or less | 3,215.52 x 2,014.74 um (1.60:1), channels 39.84 um |
| Lane outline | 54% utilization at freeze | 1,542.72 x 699.30 um, 53.8% at synthesis, 61.7% placed |
| IQ bus | two cycles, east pins at west heights | 2 stages on all 129 bits, 0 pins off height |
| Cells | about 19,000 a lane, 9,000 top | 17,565 logic cells a lane, 7,302 top (77,562 over all levels); 106,364 placed with buffers, clock tree and hold cells |
| DRC, LVS, antennas, router | no violation | 0 at both levels |
| Mutants caught, all / control | 85% / 70% | lane 97% / 95%, top 100% / 95% |
| Coverage, lines / branches | 90% / 90% | lane 99.2% / 98.2%, top 99.7% / 98.8% |

The cell count over all levels is near the plan, but the layouts hold about
25% more cells than the planned 85,000 placed cells, because the clock
trees, port buffers and hold cells come on top of the logic.

Open items and weaknesses are listed in `signoff/pending` (empty at the
final run) and in the run records. The main ones:

- The spine is 540.5 um tall against the planned 300 um, because the lanes
  came out lower than first estimated and the die keeps its 1.6:1 outline
  (`doc/plan.rst`, RTL freeze).
- Three mutants survive (top 90, lanes 3 and 92), explained in
  `runs/mutants.rst`. Lane 92 is not reachable from the top-level bench.
- DRC ran without the kit's density rules and, as sign-off does for designs
  of over 10,000 cells, without its extra rules. The SRAMs are black boxes
  to DRC and LVS. The stricter antenna deck of the lane edges was not run.
- The scan shift simulation covers shifting only, not capture cycles, at
  zero delay and at the fast corner with nominal parasitics.
- The flow's own timing reads the top's lane scan-port paths about 1.3 ns
  below sign-off's reading, and the cause was not found.
- The lane's GDS is written with time stamps, so writing it again leaves the
  top's levels check uncovered until the lane's sign-off runs again.
  `make signoff` runs them in that order.

The runs are listed in `runs/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `top/` |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench (`sad_tb`), lane and top unit tests, reset simulation bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages (OpenROAD Tcl and Python) of both levels, the project's checks, CI steps |
| `tools/` | everything specific to the in-house synthesis, place-and-route, simulation and equivalence tools: see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, layout pictures |
| `runs/` | run table, run records, recorded sign-off figures |

## Building and testing

Required: the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME` (for the kit's platform views), OpenROAD, KLayout, Verilator,
Python 3 with pytest, the in-house tools listed in `tools/README.rst`, and the
`signoff` command, which is the project's sign-off.

- `make test`: the reference model's tests, the lane and top unit tests and
  every run of the top-level testbench.
- `make ci`: the test command of continuous integration. It adds the flows of
  both levels through placement with their floorplan, scan and constraint
  checks, the equivalence proofs of the placed netlists, the early sign-off
  runs, and the sign-off groups that need only the sources (lock, design,
  bench, coverage, mutants) at both levels. It takes about 11 minutes.
- `make signoff`: both levels to GDS, ECOs included, the full sign-off run of
  each level, then the project's own checks and simulations. It takes about
  an hour and runs outside CI.
- `make lane`, `make top`: the layout flows through placement.
