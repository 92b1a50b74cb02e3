Sign-off 1
==========

The first ``make signoff`` from a clean checkout. It rebuilt both levels from
synthesis to GDS, ECOs included, in a fresh clone with an empty build folder,
ran the full sign-off of the lane and then of the top, and then the
project's checks and simulations on the same layouts.

Runs
----

* Run A, ``make signoff`` at ``da8bf00``. The lane passed sign-off in 18
  minutes. The top step stopped at once with no rule for the top's GDS,
  because the top-level make had exported its choice of lane views, made
  before the lane existed, to every step. Each step now chooses again
  (``bfdb199``). The remaining steps were run again by hand on the same
  build and the top's sign-off failed only on three pending rows that no
  longer failed (levels, lvs and drc of the lane's GDS, all written while
  the lane's own run covered an older GDS) and on the figure record.
* Run B, at ``9d2742e``, with those rows removed: ``make top-gds`` (the top
  rebuilt nothing that changed its layout, so its figures equal run A's),
  ``signoff run signoff/sad_top.toml --record``, then the project checks,
  the scan shift and the reset simulation.

Results
-------

::

   SIGNOFF PASS sad_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sad_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   CHECK flat_timing PASS setup +1.006 ns (func slow), hold +0.089 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.205 ns, skew 0.289 ns, sink off its level's mean 0.152 ns, lane mean off the top's 0.037 ns
   CHECK hold_buffers PASS sad_lane 2.76%, sad_top 4.19%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 61.7% of the core in the layout, 53.8% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3215.52 x 2014.74 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK scan_shift PASS chains=20 lengths=682,683,...,971,972,972,212 zero_delay=PASS fast=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS

==========================  ============  ============
Figure                      sad_lane      sad_top
==========================  ============  ============
setup, func slow (ns)       +0.573        +0.985
setup, shift slow (ns)      +17.607       +2.443
hold, fast (ns)             +0.125        +0.106
clock latency, slow (ns)    1.592         2.915
clock skew (ns)             0.116         0.288
clock-pin slew, typ (ps)    52.9          64.1
IR drop (%)                 0.038         0.196
power (mW)                  33.7          153.1
placed cells                22,738        15,412
cell area (um2)             363,539       322,707
utilization (%)             61.7          76.2
DRC, router, antenna        0, 0, 0       0, 0, 0
mutants all / control (%)   97 / 95       100 / 95
lines / branches (%)        99.2 / 98.2   99.7 / 98.8
==========================  ============  ============

The top's power counts each lane with the 33.7 mW of the lane's own run.
The top's slack is that of its own paths with the lanes by their timing
views, and flat timing covers the paths inside and across the lanes.

Not checked
-----------

* DRC without the kit's density rules and, as sign-off does over 10,000
  cells, without its extra rules. The SRAMs are black boxes to DRC and LVS.
* The stricter antenna deck for the lanes' edges.
* Capture cycles in scan mode. The scan shift runs at zero delay and at the
  fast corner with nominal parasitics only.
