Lane route 1
============

The first routed lanes, on the 17-lag RTL from ``7932f4f`` on. The flow
continues the placement of ``lane_place_1`` with the clock tree (``6_cts``), global and
detailed routing (``7_route``), fillers and checks (``8_fill``), the metal ECO
(``9_eco``), the hand-off views and the GDS merge. Every stage times the slow
and fast corners together. Each run was judged by a full sign-off run
(``make lane-signoff``, 6 jobs). Runs A to C are on the RTL at ``7932f4f``,
run D on ``ff6c416``, and runs E and F on ``9c418f9``. Run F is the flow at
the commit of this record.

Outline
-------

The 17-lag netlist fixed the outline, which now stands in ``lane_outline``::

   cells                 18366 instances, 281,753 um2
   SRAMs                 4 x 596.48 x 118.78 um = 283,400 um2
   core needed           (281,753 + 283,400) / 0.54 = 1,046,578 um2
   core width            2 x 596.48 + 2 x 20.0 halo + 300.0 corridor -> 1533.12 um
   core height           1,046,578 / 1533.12 -> 684.18 um (181 rows)
   die                   1542.72 x 699.30 um, core 4.8 um in at the sides, 7.56 um at top and bottom
   utilization           53.9% of the core

The floorplan gives the same geometry from the fixed outline as it derived
from the netlist. Later RTL changes moved the netlist by a few dozen cells
inside that outline.

Clock tree
----------

The tree builder takes leaves of 8 sinks at most and a skew bound of 0.1 ns.
In run F it gave 563 buffers in up to 7 levels and a latency of 1.059 ns at
the slow corner. Five buffers stand in a column above the clock pin and make
up the rest of the 1.6 ns lane latency. They are added one at a time until
the mean latency of all sinks, SRAMs included, passes the target, and each
then takes the size that brings the mean nearest it. A buffer in front of
an SRAM clock pin holds the SRAM level with its read registers (see below).
The ECO sizes the trunk and these buffers again on the extracted wires.
The clock tree stage fails when twelve trunk buffers cannot bring the mean
within 0.05 ns of the target. It was seen to fail with the target set to
5.0 ns, where the trunk reached 3.683 ns.

Clock report of run F after the ECO, on the flow's nominal extraction (the
``off mean`` column is the largest distance of a group's sink from the mean
of all sinks, and the lead is that of an SRAM over its last read register)::

   corner slow: 2734 sinks, mean latency 1.567 ns
     group   sinks      min     mean      max   off mean
     flop     1806    1.516    1.557    1.592      0.051
     gated     924    1.527    1.587    1.631      0.063
     sram        4    1.536    1.587    1.624      0.057
     g_bank\[0\].u_reference.u_macro          latency 1.583, read registers 1.524 to 1.560, lead -0.023 ns
     g_bank\[0\].u_tracking.u_macro           latency 1.604, read registers 1.544 to 1.584, lead -0.020 ns
     g_bank\[1\].u_reference.u_macro          latency 1.536, read registers 1.516 to 1.562, lead 0.026 ns
     g_bank\[1\].u_tracking.u_macro           latency 1.624, read registers 1.555 to 1.587, lead -0.037 ns
   corner fast: 2734 sinks, mean latency 0.699 ns
     flop     1806    0.675    0.698    0.717      0.024
     gated     924    0.676    0.700    0.726      0.027
     sram        4    0.691    0.711    0.727      0.028

Every sink lies within 0.063 ns of the mean, and no SRAM leads its read
registers by more than 0.026 ns. Sign-off's readings of run F are in the
table below.

Findings
--------

**Shift hold.** Run A repaired hold in the functional mode only, where the
scan enable is held low. The routed lane then met hold in shift by 0.009 ns
at the fast corner, on the scan enable tree::

   fast  hold  worst    0.009 ns  total     0.000 ns  failing ends 0     at u_result.out_data[63]$_DFF_P_/SCE

Hold is now repaired with the scan enable free and given the shift mode's
minimum input delay, in the same pass as the functional paths. The same
point then met hold by 0.093 ns.

**Via resistance.** Run A's flow measured a mean latency of 1.595 ns after the
ECO, and sign-off read 1.695 ns. The kit's RC script sets every via to a
tenth of the resistance in the technology LEF, and sign-off takes the LEF's
values. From the clock tree on, the cuts now take the LEF's values
(``flow/lane/rc.tcl``). In run B the flow read 1.611 ns and sign-off
1.643 ns. The rest is sign-off's maximum RC at the slow corner, so the ECO
now aims the trunk 0.03 ns lower (``latency_rc_allowance``). Run C reads
1.574 ns in the flow and 1.603 ns at sign-off.

**SRAM lead.** On the RTL at ``ff6c416`` the same flow put one SRAM ahead
of the registers that capture its read data by more than the 0.1 ns
allowed::

   g_bank\[0\].u_tracking.u_macro           latency 1.462, read registers 1.502 to 1.566, lead 0.104 ns

The tree builder takes an SRAM clock pin as one more leaf, without regard to
its read registers. After the trunk, each SRAM whose lead is over 0.03 ns
now gets a buffer in front of its clock pin, sized for the least lead, and
the ECO sizes it again on the extracted wires. In run D every SRAM then
follows its read registers by 0.001 to 0.044 ns at the slow corner, and the
hold cells grew from 1.89% to 2.35% of the cell area, mostly on the SRAM
inputs. The smallest buffer overshoots, so an SRAM with a lead just over
0.03 ns ends about as far behind as it was ahead.

**Overflow.** With the adjustments of 0.65 on Metal2 and 0.5 on Metal3, the
second global route of an early run ended with 5 gcell edges over the
adjusted capacity, near the compare tree in the lane's middle. Detailed
routing takes about 5 s here, so the adjustments were lowered to 0.5 and 0.4
to give global routing the tracks that exist, and runs B to D ended without
overflow. On the RTL of run E one edge stayed a track over, on the wires of
the compare tree above the pin corridor::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Horizontal congestion
        srcs: ... net:u_compare.node_key\[1\]\[1\]\[10\] net:u_compare.node_key\[1\]\[1\]\[11\] ...

Lower adjustments on Metal2 or Metal3 and padding on the compare tree's
cells only moved that edge. The global router gives the critical nets their
direct paths first, and these all cross the compare tree. With timing left
out of global routing (``-critical_nets_percentage 0``), both global routes
of run F end without overflow. Sign-off's setup slack stayed at +0.573 ns,
against +0.576 ns in run E, since the repairs after global routing still see
the timing.

**Mixed inputs in run A.** Another make call rebuilt the lane's database
from the clock tree on while run A's sign-off was running, after the hold
change above. Run A's figures therefore rest on files of two flows, and run
B is the first clean full run. Its GDS, DEF and views were rebuilt together.

Figures
-------

Slacks are sign-off's, with extracted parasitics at each corner, 5% OCV and
the constraints' uncertainty. Hold is the worst of both modes.

===  ===========================  ======  ======  =======  ======  =====  ========  ===  =====  =====
Run  Flow                         Setup   Hold    Latency  Skew    Hold   Overflow  DRC  LVS    IR
                                  (ns)    (ns)    (ns)     (ns)    cells                         (%)
===  ===========================  ======  ======  =======  ======  =====  ========  ===  =====  =====
A    ``49211e9``                  +0.726  +0.039  1.695    0.092   1.75%  5 edges   0    pass   0.032
B    A, shift hold, LEF vias      +0.784  +0.120  1.643    0.116   1.90%  0         0    pass   0.031
C    B, trunk aimed by RC         +0.788  +0.121  1.603    0.116   1.89%  0         0    pass   0.031
D    C, SRAM clock buffers        +0.807  +0.119  1.600    0.141   2.35%  0         0    pass   0.031
E    D on ``9c418f9``             +0.576  +0.124  1.597    0.123   2.63%  1 edge    0    pass   0.038
F    E, global route untimed      +0.573  +0.125  1.592    0.116   2.24%  0         0    pass   0.038
===  ===========================  ======  ======  =======  ======  =====  ========  ===  =====  =====

Setup is the functional mode at the slow corner; shift reads +17.61 ns there
in run F. Hold binds at the fast corner in both modes, and reads +0.352 ns
at the slow corner. Latency is sign-off's mean register arrival at the slow
corner (0.682 ns at the fast one in run F), and skew its largest skew between
registers joined by a path. Hold cells are the share of the standard-cell
area, fillers left out, that hold repair added. The project's own hold-cell
check (``make check-hold_buffers``) reads 2.76% for run F, since it counts
the cells by its own rule.
Run A's overflow is from a rerun of its routing settings with the shift hold
change, because the rebuild named above overwrote run A's own log.

Run F is the first to pass sign-off, with 28 checks, and its figures are
recorded in ``runs/signoff.csv``. Runs B and C had failed only ``coverage``
(branches 87.85% against 90) and ``mutants`` (80% against 85), and run E
the bench's ``ctrl_midline`` test, in the testbench and top RTL of the time.
From run F's report::

   PASS  antenna      1 of 1 items passed, 27 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  electrical   19 of 19 items passed, 184 s
           note: 192 listed macro pins are held to the SDC's limits in place of their own
   PASS  routing      6 of 6 items passed, 211 s
   PASS  clocks       10 of 10 items passed, 263 s
   PASS  lvs          10 of 10 items passed, 279 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  power        3 of 3 items passed, 374 s
   PASS  ir           2 of 2 items passed, 457 s
           note: static, with ideal supplies: VDD over its 93 pin shapes on TopMetal1; VSS over its 90 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  drc          3 of 3 items passed, 844 s
   SIGNOFF PASS sad_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... power_mw=33.682 period_ns=7.5 setup_slack_ns=0.57338 hold_slack_ns=0.12465 timed_endpoints=14431

Run F has 22,738 cells of 363,539 um2, 61.7% of the core with the SRAMs,
1,185 mm of signal wire, 0 router violations, a clock-pin slew of 52.9 ps at
the typical corner, 33.7 mW and a drop of 0.038% (0.45 mV).

The picture ``doc/sad_lane.png`` is of run F, made by
``make doc/sad_lane.png`` from the hand-off DEF.

Run times at 4 threads, from synthesis to the views: about a minute, of
which the clock tree about 20 s and routing about 10 s. A full sign-off run
took 14 to 15 minutes at 6 jobs, most of it in ``drc`` and ``mutants``.

Not checked
-----------

* Sign-off's IR drop feeds each supply over the whole length of the
  TopMetal1 straps, while the top feeds them where its TopMetal2 straps cross,
  50 um apart. A separate ``ir`` run on run F's layout, with sources only at
  such points (434 on VDD, 420 on VSS, at assumed heights, since the lane's
  offset under the top's straps differs between placements), read 0.04%
  (0.46 mV) on VDD and 0.03% on VSS. Its configuration was made from the
  strap positions of the abstract, in the build folder, and is not kept.
* The timing views and the clock report use the nominal extraction. The
  slow view's clock-to-output and clock tree path are therefore about 0.03 ns
  shorter than sign-off's reading of the same paths.
* DRC ran without the density rules, and the SRAMs are black boxes to DRC
  and LVS.
* The strict antenna deck for the top's view of the lane was not run, and
  the abstract carries no antenna values.
* Flat timing across both levels is left to the project's own check.
