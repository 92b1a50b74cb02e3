Static IR drop during the memory test
=====================================

The memory test of release 1.6 accesses every SRAM on every cycle of
``clk_core``, where the sustained workload reaches a lane macro on about a
third of the cycles and a merger macro on about two in seven. Sign-off
judges the static drop on the workload only, so the project's check
``check-mbist_ir`` judges each level once more with the test's accesses.
Release 1.6 has no layout yet, so we ran the check on release 1.5's final
layouts (``VARIANT=low_power``, a copy of the release build), with the
same make target and file names that ``VARIANT=mbist`` uses.

The check
---------

One session a level reads the final DEF (the lane's hand-off DEF, the top's
``10_clock.def``), the typical corner's Liberty and parasitics and the
functional constraints, and then:

* sets every SRAM to one access a cycle, with its enable at 1, and its
  address, data and mask pins at 0.5 transitions a cycle. A macro whose
  ``A_BIST_EN`` is tied off, as in release 1.5, takes the accesses on its
  functional port. Otherwise they go through the BIST port with
  ``A_BIST_EN`` at 1 and the functional enable at 0.
* prices each macro once with all writes and once with all reads and takes
  the mean, because the timer treats the write and read enables as
  independent signals and would count accesses with both or neither.
* gives the rest of the logic the sustained workload's activity, as
  sign-off's run on the same layout annotated it. The test holds the
  datapath idle, so this bounds the logic's power from above. The check
  fails if the annotation names under 95% of the layout's pins.
* also reports the level's power with no input moving, so that only the
  clock trees and the macros draw power. The timer clocks every gated
  branch as if its gate were open, so this figure is high for the trees.
* gives each lane of the top the lane's bounded power, and solves the
  static drop of VDD and VSS at the typical corner's 1.2 V. The top is fed
  at the package points that the power grid stage writes (both ends of
  every TopMetal2 strap, a square of the strap's width each), as sign-off
  feeds it. The lane is fed over its TopMetal1 straps, which are its supply
  pins.

It fails when the worst drop of either net exceeds the level's
``ir_drop_pct`` in its limits (lane 2.0%, top 1.0%), or when a session
cannot run.

The router's own grid analysis was not used. On the lane with the
workload's annotation it gave 0.21% on VDD and 0.12% on VSS at 25.2 mW,
where sign-off reads 0.091% and 0.03% at 28.4 mW, and it put its worst
spots at single clock buffers. The open tool's analysis, which sign-off's
figures come from, runs the check instead. With the macros left at the
workload's activity and each lane at 28.36 mW, the top's session gives
0.272% on VDD, 0.20% on VSS and 134.0 mW for the block, which are release
1.5's sign-off figures, so the check differs from sign-off only by the
test's activity.

Results on release 1.5
----------------------

``make check-mbist_ir VARIANT=low_power`` with
``CHECK_LANE_SIGNOFF`` and ``CHECK_TOP_SIGNOFF`` set to the release's
sign-off runs, as the release's project checks set them::

   lane: 4 macros through A_, 29.50 mW in the macros, 50.21 mW with the logic at the workload, 38.16 mW with the logic idle; VDD 1.10 mV at clkbuf_leaf_0_clk_core, VSS 0.30 mV at FILLER_147_1080
   top: 2 macros through A_, 9.73 mW in the macros, 29.21 mW with the logic at the workload, 26.86 mW with the logic idle; VDD 4.63 mV at clkbuf_2_1__f_clock_top6484, VSS 3.50 mV at DECAP_1277
   CHECK mbist_ir PASS lane 0.091% VDD (share 2%), top 0.386% VDD (share 1%), block 230.1 mW during the test (179.5 mW with the logic idle)

It took 1 min 53 s on 4 threads. Figures marked (e) rest on the SRAMs'
typical Liberty, whose access energies are single values with no
dependence on slew or load, and are estimates.

=================================  ==================  ==================
Figure                             Sustained workload  Memory test
                                   (sign-off)          (this check)
=================================  ==================  ==================
lane macros (mW)                   7.49                29.50 (e)
lane (mW)                          28.36               50.21 (e)
top's own cells and macros (mW)    20.50               29.21 (e)
block (mW)                         133.94              230.1 (e)
block, logic idle (mW)                                 179.5 (e)
lane worst drop                    0.091% (VDD)        0.091% (VDD) (e)
top worst drop                     0.272% (VDD)        0.386% (VDD) (e)
=================================  ==================  ==================

A lane macro draws 7.38 mW during the test. The plan's 6.5 mW counts the
clock pin's access energy alone, and the data and mask pins at 0.5
transitions a cycle add about 0.9 mW. The lane's worst drop stays where
the workload has it, in the logic near ``clkbuf_leaf_0_clk_core``, 1.10 mV
in both cases. The top's worst drop rises by a factor of 1.42 and stays at
a clock buffer, while the lanes' power rises by 1.77 and the merger macros'
from 0.99 to 9.73 mW. The design review's estimate of 0.272% times the
merger macros' rise (about 0.95%) therefore overstates the drop.

The block's 179.5 mW with the logic idle lies above the plan's expected 140
to 170 mW, because every gated clock branch is clocked in that figure.
Both levels keep wide margins: 0.091% of 2.0% and 0.386% of 1.0%.

Failing runs
------------

* The lane's share set to 0.01% (a limits file with ``ir_drop_pct =
  0.01`` given as ``LANE_LIMITS``)::

     mbist_ir: lane: VDD drops 0.091% of 1.2 V at clkbuf_leaf_0_clk_core, over its share of 0.01%
     CHECK mbist_ir FAIL lane 0.091% VDD (share 0.01%), top 0.386% VDD (share 1%), block 230.1 mW during the test (179.5 mW with the logic idle)

* The top's annotation given to the lane (``MBIST_IR_LANE_SIGNOFF`` set to
  the top's sign-off run). Most of the lane's pins then fall back to the
  timer's default activity, and the lane rises to 96.4 mW::

     mbist_ir: lane: the workload's annotation names 602 of 79582 pins
     CHECK mbist_ir FAIL lane 0.151% VDD (share 2%), top 0.416% VDD (share 1%), block 414.7 mW during the test (179.5 mW with the logic idle)

Not checked
-----------

* Release 1.6's layouts, which do not exist yet. In them the controllers
  and comparators run during the test, while the workload's annotation
  has them idle. Their few milliwatts a lane are well inside what the
  idle datapath saves against the workload, so the bound holds for the
  level, but not cell by cell near the wrappers.
* The transient drop of the first cycles of the test, when 18 macros start
  accessing at once. The decap was placed for the workload.
* Current density (no electromigration figures were taken) and the slow
  and fast corners.

Release 1.6
-----------

The check ran on release 1.6's own final layouts in run ``release_1_6``,
among the project checks, with the lane's activity taken from that run's
lane sign-off. The macros are now driven through their BIST port::

   CHECK mbist_ir PASS lane 0.096% VDD (share 2%), top 0.343% VDD (share 1%), block 234.1 mW during the test (190.8 mW with the logic idle)

A lane's four macros draw 29.96 mW during the test and the merger's two
9.87 mW, estimates on the SRAMs' typical Liberty as above.
