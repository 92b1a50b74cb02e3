Lane route 1
============

The first routed lanes, on the 17-lag RTL at ``7932f4f``. The flow continues
the placement of ``lane_place_1`` with the clock tree (``6_cts``), global and
detailed routing (``7_route``), fillers and checks (``8_fill``), the metal ECO
(``9_eco``), the hand-off views and the GDS merge. Every stage times the slow
and fast corners together. Each run was judged by a full sign-off run
(``make lane-signoff``, 6 jobs). Run C is the flow at the commit of this
record.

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
from the netlist. After the tree, repairs and fill, sign-off counts 22,567
cells of 361,692 um2 in run C and 61.5% of the core with the SRAMs.

Clock tree
----------

The tree builder takes leaves of 8 sinks at most and a skew bound of 0.1 ns.
It gave 580 buffers in up to 7 levels and a latency of 1.115 ns at the slow
corner. Four buffers stand in a column above the clock pin and make up the
rest of the 1.6 ns lane latency. They are added one at a time until the mean
latency of all sinks, SRAMs included, passes the target, and each then takes
the size that brings the mean nearest it. The ECO sizes them again on the
extracted wires.

Clock report of run C after the ECO, on the flow's nominal extraction (the
``off mean`` column is the largest distance of a group's sink from the mean
of all sinks)::

   corner slow: 2734 sinks, mean latency 1.574 ns
     group   sinks      min     mean      max   off mean
     flop     1806    1.527    1.567    1.603      0.047
     gated     924    1.527    1.588    1.627      0.053
     sram        4    1.522    1.532    1.547      0.052
   corner fast: 2734 sinks, mean latency 0.705 ns
     flop     1806    0.676    0.703    0.731      0.029
     gated     924    0.676    0.709    0.730      0.029
     sram        4    0.685    0.692    0.705      0.020

Every SRAM leads the registers that capture its read data by 0.053 to
0.061 ns at the slow corner and 0.025 to 0.028 ns at the fast one. Sign-off
reads a lane latency of 1.603 ns at the slow corner, 0.686 ns at the fast
one, and a clock-pin slew of 53.7 ps.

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

**Overflow.** With the adjustments of 0.65 on Metal2 and 0.5 on Metal3, the
second global route of an early run ended with 5 gcell edges over the
adjusted capacity, all near the compare tree in the lane's middle. Detailed
routing takes about 5 s here, so the adjustments were lowered to 0.5 and 0.4
to give global routing the tracks that exist. Both global routes of runs B
and C now end without overflow.

**Mixed inputs in run A.** Another make call rebuilt the lane's database
from the clock tree on while run A's sign-off was running, after the hold
change above. Run A's figures therefore rest on files of two flows, and run
B is the first clean full run. Its GDS, DEF and views were rebuilt together.

Figures
-------

Slacks are sign-off's, with extracted parasitics at each corner, 5% OCV and
the constraints' uncertainty. Hold is the worst of both modes.

===  ==========================  ======  ======  =======  ======  =====  ========  ===  =====  =====
Run  Flow                        Setup   Hold    Latency  Skew    Hold   Overflow  DRC  LVS    IR
                                 (ns)    (ns)    (ns)     (ns)    cells                         (%)
===  ==========================  ======  ======  =======  ======  =====  ========  ===  =====  =====
A    ``49211e9``                 +0.726  +0.039  1.695    0.092   1.75%  5 edges   0    pass   0.032
B    A, shift hold, LEF vias     +0.784  +0.120  1.643    0.116   1.90%  0         0    pass   0.031
C    B, trunk aimed by RC        +0.788  +0.121  1.603    0.116   1.89%  0         0    pass   0.031
===  ==========================  ======  ======  =======  ======  =====  ========  ===  =====  =====

Setup is the functional mode at the slow corner. Shift reads +17.18 ns
there. Hold is binding at the fast corner in both modes (+0.120 ns in run
C), and reads +0.345 ns at the slow corner. Skew is sign-off's largest skew
between registers joined by a path. Hold cells are the share of the
standard-cell area, fillers left out, that hold repair added. Run A's
overflow is from a rerun of its routing settings with the shift hold change,
because the rebuild named below overwrote run A's own log.

Sign-off of runs B and C: 26 checks passed, among them ``slack``,
``clocks``, ``electrical``, ``routing`` (0 router violations), ``antenna``,
``grid``, ``ir`` (0.031% drop, 0.37 mV), ``drc`` (0 markers), ``lvs`` and
``power`` (33.7 mW). Both failed ``coverage`` (branches 87.85% against 90)
and ``mutants`` (80% against 85, control 65% against 70), which the
testbench and RTL own. Both stand in ``signoff/pending``. Run C's figures
are recorded in ``runs/signoff.csv``. From its report::

   PASS  grid         7 of 7 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        42 of 42 items passed, 132 s
   FAIL  coverage     2 of 3 items passed, 195 s
   PASS  clocks       10 of 10 items passed, 197 s
   PASS  lvs          10 of 10 items passed, 288 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   PASS  routing      6 of 6 items passed, 299 s
   PASS  power        3 of 3 items passed, 421 s
   PASS  ir           2 of 2 items passed, 502 s
           note: static, with ideal supplies: VDD over its 93 pin shapes on TopMetal1; VSS over its 90 pin shapes on TopMetal1
   FAIL  mutants      0 of 2 items passed, 724 s
   PASS  drc          3 of 3 items passed, 839 s
           note: density was not checked
   SIGNOFF FAIL sad_lane (not signed off): 26 passed; failed: coverage, mutants; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.78835 hold_slack_ns=0.12052 timed_endpoints=14427

The picture ``doc/sad_lane.png`` is of run C, made by
``make doc/sad_lane.png`` from the hand-off DEF.

Run times at 4 threads, from synthesis to the views: under a minute for the
layout stages, of which the clock tree about 15 s and routing about 8 s. A
full sign-off run took 13 minutes, most of it in ``drc`` and ``mutants``.

Not checked
-----------

* The IR drop feeds each supply over the whole length of the TopMetal1
  straps. The top feeds them through TopMetal2 straps 50 um apart, so the
  drop from those crossings to the straps' ends is not counted.
* The timing views and the clock report use the nominal extraction. The
  slow view's clock-to-output and clock tree path are therefore about 0.03 ns
  shorter than sign-off's reading of the same paths.
* DRC ran without the density rules, and the SRAMs are black boxes to DRC
  and LVS.
* The strict antenna deck for the top's view of the lane was not run, and
  the abstract carries no antenna values.
* Flat timing across both levels is left to the project's own check.
