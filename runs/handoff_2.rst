Hand-off 2
==========

The top's Liberty models are what the SoC times Rosinweed-SAD by. Hand-off 1
and the two release runs found them up to 0.243 ns optimistic at the inputs
against flat timing with the 5% derates, and the integration notes asked the
SoC for a margin to cover it. This run changes how ``make handoff`` writes
the models, so that the same method serves release 1.0, release 1.1 and the
releases after them, and tightens the comparison with flat timing. It ran
``make handoff`` and ``make handoff VARIANT=compact`` in the two release
builds at commit ``22a968b`` with a clean checkout. Each took under a
minute and a half at three threads.

Cause
-----

An SoC's ``set_timing_derate`` on cells and nets scales delay arcs, never a
check arc, so the model's setup and hold checks kept the block's internal
data and clock paths at their nominal delay. Flat timing derates both, and
the inputs read 0.02 to 0.24 ns better through the model.

We then wrote the slow model once more with the hand-off's derates
(``-early 0.95``, ``-late 1.05``) set in the session, to see what the writer
does with them. Every setup, hold, pulse width and period check moved (setup
by 0.06 to 0.82 ns, the most on ``scan_en``), and not one clock-to-output or
clock tree arc did. A model written with derates and used with no derate on
its instance would therefore leave the clock-to-output paths without OCV.
The checks take the derates from the writer, and the SoC derates the delay
arcs as it does its own cells.

With the derates in the checks, the shift mode and a per-port reading
showed two more faults that the old comparison could not see:

* ``rst_core_n`` is timed by a 7.5 ns maximum delay that ignores clock
  latency. In ``shift`` it reaches the lanes' reset pins around the
  synchronizer, and the model's recovery check subtracts the clock tree
  (about 2.7 ns at slow) that the constraint does not credit. Release 1.0
  read +2.334 ns optimistic at slow with the derated checks, and the
  released models +2.706 ns (release 1.0) and +2.772 ns (release 1.1).
* The SoC's driver sees each clock pin as one lumped capacitance. On
  ``clk_ahb`` (67 fF, release 1.0, slow) ``sg13g2_buf_4`` takes 0.0855 ns
  into it against 0.0778 ns into the real net, which shields part of it.
  Outputs on ``clk_ahb`` then read up to +10.1 ps optimistic in hold without
  derates (``scan_out[19]``), and the AHB inputs +8 ps in setup with them.

Method
------

For each corner, ``flow/handoff/handoff.mk`` now runs:

#. ``model.tcl``: the flat design with both levels' netlists and SPEF,
   derates taken from the top's functional hand-off SDC, written once with
   propagated clocks and once with ideal clocks.
#. ``clock_pins.tcl``: the written model in a one-instance wrapper, with
   the hand-off's clocks and driving cells. It reads each clock pin's
   arrival and slew.
#. ``clock_ports.tcl``: the flat design again, without derates. At the
   outputs of the cells that each clock port drives it reads the arrival
   under a ramp of the pin's slew, and under the driving cell on the real
   net. The offset of a clock is the pin's arrival plus the first, less the
   second.
#. ``compensate.py``: setup checks grow by their clock's offset, and the
   early clock-to-output delays shrink by it. Hold checks and late delays
   keep it, as pessimism. A port with a maximum delay that ignores clock
   latency in either mode's SDC (``rst_core_n``) takes its setup checks
   from the ideal-clock model.

The comparison (``ports.tcl``, ``compare.py``) now covers ``func`` and
``shift`` at slow and fast, with and without the derates, 192 rows a
release. Each row holds the worst slack of the group and, beside it, the
most optimistic single port of the group. A row fails where either reads
more than 0.010 ns optimistic. Pessimism passes and is reported.

Clock offsets written into the models (ns):

==============  ========  ========  ========
Release, clock  Slow      Typical   Fast
==============  ========  ========  ========
1.0 clk_core    0.0023    0.0018    0.0012
1.0 clk_ahb     0.0108    0.0104    0.0077
1.1 clk_core    0.0023    0.0016    0.0013
1.1 clk_ahb     0.0043    0.0034    0.0025
==============  ========  ========  ========

From the slow model's log of release 1.0::

   clk_core: offset +0.0023 ns, 249 setup checks, 183 early clock-to-output arcs
   clk_ahb: offset +0.0108 ns, 29 setup checks, 34 early clock-to-output arcs
   setup checks with ideal clocks: 1, of rst_core_n

Results
-------

The released models were written again with the released method from the
same inputs (they came out with the sha256 of both manifests) and timed by
the new comparison, for the column Before.

=======  ==========================  ===========  ==================================
Release  Models                      Rows failed  Most optimistic
=======  ==========================  ===========  ==================================
1.0      released (before)           56 of 192    +2.706 ns, ``rst_core_n`` setup,
                                                  shift, slow, derates on
1.0      this run                    0 of 192     +0.0002 ns, ``iq_in[94]`` hold,
                                                  shift, slow, derates on
1.1      released (before)           50 of 192    +2.772 ns, ``rst_core_n`` setup,
                                                  shift, slow, derates on
1.1      this run                    0 of 192     +0.0001 ns, ``scan_out[15]`` hold,
                                                  shift, slow, derates off
=======  ==========================  ===========  ==================================

The last lines of the two reports (``model_vs_flat.txt``)::

   192 rows; model minus flat slack from -0.9020 ns (reset and interrupt in setup, func slow derates off) to +0.0000 ns (displacement stream out hold, shift fast derates off); at one port at most +0.0002 ns (iq_in[94] hold, shift slow derates on); optimism over 0.010 ns fails; 0 rows failed
   192 rows; model minus flat slack from -0.8125 ns (scan in setup, shift slow derates off) to +0.0000 ns (displacement stream out hold, shift slow derates off); at one port at most +0.0001 ns (scan_out[15] hold, shift slow derates off); optimism over 0.010 ns fails; 0 rows failed

The tables give the model's slack minus flat timing's for each port group's
worst path, in ns, so a positive figure is optimism. The column Port is the
most optimistic single port of the group over the four columns. The AHB
group holds every ``ahb_*`` port, and the reset and interrupt group holds
``rst_core_n``, ``rst_ahb_n`` and ``irq``. In ``func`` the scan group's
``scan_en`` and ``test_mode`` are held by case analysis.

Release 1.0, ``func``:

=====================  =====  =====  ========  ========  ========  ========  ========
Port group             Ports  Check  Slow on   Slow off  Fast on   Fast off  Port
=====================  =====  =====  ========  ========  ========  ========  ========
RF stream              in     setup  -0.000    -0.208    -0.000    -0.085    -0.000
RF stream              in     hold   -0.002    -0.149    -0.001    -0.064    -0.001
RF stream              out    setup  -0.162    -0.003    -0.070    -0.002    -0.002
RF stream              out    hold   -0.159    -0.000    -0.068    +0.000    -0.000
IQ bus                 in     setup  -0.002    -0.163    -0.001    -0.070    -0.000
IQ bus                 in     hold   -0.002    -0.169    -0.001    -0.072    +0.000
IQ bus                 out    setup  -0.162    -0.002    -0.070    -0.001    -0.001
IQ bus                 out    hold   -0.161    -0.002    -0.068    -0.000    -0.000
displacement stream    in     setup  -0.000    -0.162    +0.000    -0.067    -0.000
displacement stream    in     hold   -0.002    -0.184    -0.001    -0.077    -0.001
displacement stream    out    setup  -0.162    -0.003    -0.070    -0.002    -0.001
displacement stream    out    hold   -0.183    -0.000    -0.080    +0.000    +0.000
AHB                    in     setup  -0.003    -0.174    -0.002    -0.068    -0.001
AHB                    in     hold   -0.009    -0.074    -0.007    -0.033    -0.006
AHB                    out    setup  -0.066    -0.011    -0.028    -0.008    -0.008
AHB                    out    hold   -0.055    -0.001    -0.021    -0.001    -0.000
scan                   in     setup  -0.001    -0.216    -0.001    -0.088    -0.000
scan                   in     hold   -0.002    -0.156    -0.001    -0.068    -0.001
scan                   out    setup  -0.069    -0.006    -0.029    -0.001    -0.001
scan                   out    hold   -0.097    -0.001    -0.028    -0.000    +0.000
reset and interrupt    in     setup  -0.698    -0.902    -0.002    -0.055    -0.002
reset and interrupt    in     hold   -0.010    -0.133    -0.008    -0.056    -0.008
reset and interrupt    out    setup  -0.066    -0.011    -0.029    -0.008    -0.008
reset and interrupt    out    hold   -0.055    -0.001    -0.021    -0.001    -0.001
=====================  =====  =====  ========  ========  ========  ========  ========

Release 1.0, ``shift``:

=====================  =====  =====  ========  ========  ========  ========  ========
Port group             Ports  Check  Slow on   Slow off  Fast on   Fast off  Port
=====================  =====  =====  ========  ========  ========  ========  ========
RF stream              in     setup  -0.000    -0.208    -0.000    -0.085    -0.000
RF stream              in     hold   -0.002    -0.149    -0.001    -0.064    -0.001
RF stream              out    setup  -0.162    -0.003    -0.070    -0.002    -0.002
RF stream              out    hold   -0.159    -0.000    -0.068    +0.000    -0.000
IQ bus                 in     setup  -0.002    -0.163    -0.001    -0.070    -0.000
IQ bus                 in     hold   -0.002    -0.169    -0.001    -0.072    +0.000
IQ bus                 out    setup  -0.162    -0.002    -0.070    -0.001    -0.001
IQ bus                 out    hold   -0.161    -0.002    -0.068    -0.000    -0.000
displacement stream    in     setup  -0.000    -0.162    +0.000    -0.067    -0.000
displacement stream    in     hold   -0.002    -0.184    -0.001    -0.077    -0.001
displacement stream    out    setup  -0.162    -0.003    -0.070    -0.002    -0.001
displacement stream    out    hold   -0.183    -0.000    -0.080    +0.000    +0.000
AHB                    in     setup  -0.003    -0.174    -0.002    -0.068    -0.001
AHB                    in     hold   -0.009    -0.074    -0.007    -0.033    -0.006
AHB                    out    setup  -0.066    -0.011    -0.028    -0.008    -0.008
AHB                    out    hold   -0.055    -0.001    -0.021    -0.001    -0.000
scan                   in     setup  -0.001    -0.822    -0.000    -0.324    -0.000
scan                   in     hold   -0.002    -0.156    -0.001    -0.068    -0.001
scan                   out    setup  -0.069    -0.006    -0.029    -0.001    -0.001
scan                   out    hold   -0.097    -0.001    -0.028    -0.000    +0.000
reset and interrupt    in     setup  -0.003    -0.276    -0.003    -0.111    -0.002
reset and interrupt    in     hold   -0.010    -0.133    -0.008    -0.056    -0.008
reset and interrupt    out    setup  -0.066    -0.011    -0.029    -0.008    -0.008
reset and interrupt    out    hold   -0.055    -0.001    -0.021    -0.001    -0.001
=====================  =====  =====  ========  ========  ========  ========  ========

Release 1.1, ``func``:

=====================  =====  =====  ========  ========  ========  ========  ========
Port group             Ports  Check  Slow on   Slow off  Fast on   Fast off  Port
=====================  =====  =====  ========  ========  ========  ========  ========
RF stream              in     setup  -0.000    -0.192    -0.000    -0.067    -0.000
RF stream              in     hold   -0.002    -0.151    -0.001    -0.064    -0.001
RF stream              out    setup  -0.162    -0.003    -0.069    -0.002    -0.002
RF stream              out    hold   -0.159    -0.000    -0.068    +0.000    -0.000
IQ bus                 in     setup  -0.000    -0.167    -0.000    -0.070    -0.000
IQ bus                 in     hold   -0.002    -0.165    -0.001    -0.071    -0.001
IQ bus                 out    setup  -0.185    -0.003    -0.080    -0.002    -0.001
IQ bus                 out    hold   -0.185    -0.003    -0.080    -0.001    +0.000
displacement stream    in     setup  -0.000    -0.159    -0.000    -0.066    -0.000
displacement stream    in     hold   -0.002    -0.167    -0.001    -0.069    -0.001
displacement stream    out    setup  -0.185    -0.002    -0.080    -0.001    -0.001
displacement stream    out    hold   -0.183    +0.000    -0.078    +0.000    +0.000
AHB                    in     setup  -0.020    -0.190    -0.009    -0.078    -0.000
AHB                    in     hold   -0.002    -0.059    -0.002    -0.026    -0.001
AHB                    out    setup  -0.040    -0.004    -0.018    -0.003    -0.003
AHB                    out    hold   -0.037    -0.001    -0.016    -0.001    -0.000
scan                   in     setup  -0.001    -0.244    -0.001    -0.096    -0.000
scan                   in     hold   -0.001    -0.178    -0.001    -0.048    -0.000
scan                   out    setup  -0.073    -0.011    -0.028    -0.001    -0.001
scan                   out    hold   -0.077    -0.001    -0.032    -0.000    +0.000
reset and interrupt    in     setup  -0.512    -0.684    -0.001    -0.062    -0.001
reset and interrupt    in     hold   -0.003    -0.114    -0.002    -0.047    -0.002
reset and interrupt    out    setup  -0.041    -0.004    -0.018    -0.003    -0.003
reset and interrupt    out    hold   -0.037    -0.001    -0.016    -0.001    -0.001
=====================  =====  =====  ========  ========  ========  ========  ========

Release 1.1, ``shift``:

=====================  =====  =====  ========  ========  ========  ========  ========
Port group             Ports  Check  Slow on   Slow off  Fast on   Fast off  Port
=====================  =====  =====  ========  ========  ========  ========  ========
RF stream              in     setup  -0.000    -0.192    -0.000    -0.067    -0.000
RF stream              in     hold   -0.002    -0.151    -0.001    -0.064    -0.001
RF stream              out    setup  -0.162    -0.003    -0.069    -0.002    -0.002
RF stream              out    hold   -0.159    +0.000    -0.068    +0.000    +0.000
IQ bus                 in     setup  -0.000    -0.167    -0.000    -0.070    -0.000
IQ bus                 in     hold   -0.002    -0.165    -0.001    -0.071    -0.001
IQ bus                 out    setup  -0.185    -0.003    -0.080    -0.001    -0.001
IQ bus                 out    hold   -0.185    -0.003    -0.080    -0.001    +0.000
displacement stream    in     setup  -0.000    -0.159    -0.000    -0.066    -0.000
displacement stream    in     hold   -0.002    -0.167    -0.001    -0.069    -0.001
displacement stream    out    setup  -0.185    -0.002    -0.080    -0.001    -0.001
displacement stream    out    hold   -0.183    +0.000    -0.078    +0.000    +0.000
AHB                    in     setup  -0.020    -0.190    -0.009    -0.078    -0.000
AHB                    in     hold   -0.002    -0.059    -0.002    -0.026    -0.001
AHB                    out    setup  -0.040    -0.004    -0.018    -0.003    -0.003
AHB                    out    hold   -0.037    -0.001    -0.016    -0.001    -0.000
scan                   in     setup  -0.003    -0.812    -0.001    -0.326    -0.000
scan                   in     hold   -0.001    -0.178    -0.001    -0.048    -0.000
scan                   out    setup  -0.073    -0.011    -0.028    -0.001    -0.001
scan                   out    hold   -0.077    -0.001    -0.032    -0.000    +0.000
reset and interrupt    in     setup  -0.036    -0.289    -0.016    -0.117    -0.001
reset and interrupt    in     hold   -0.003    -0.114    -0.002    -0.047    -0.002
reset and interrupt    out    setup  -0.040    -0.004    -0.018    -0.003    -0.003
reset and interrupt    out    hold   -0.037    -0.001    -0.016    -0.001    -0.001
=====================  =====  =====  ========  ========  ========  ========  ========

No row reads more than 0.2 ps optimistic. The models read pessimistic in
three places, all of which pass:

* Outputs with the derates, by 0.02 to 0.19 ns, where flat timing credits
  the clock path that the output's register shares with its reference
  register.
* Inputs without the derates, by 0.03 to 0.24 ns, and by 0.82 ns on
  ``scan_en`` in ``shift``, because the checks keep the 5%.
* ``rst_core_n`` in ``func``, by 4.5 to 4.8 ns, because the models have no case
  analysis and keep the path that ``test_mode`` opens around the reset
  synchronizer. In the group rows of ``func`` at slow this shows as -0.70
  and -0.90 ns on release 1.0, where the model's worst reset input is
  ``rst_core_n`` and flat timing's is ``rst_ahb_n``.

Manifests and layouts
---------------------

Both manifests were saved before the runs and compared after them, by
sha256 and path. On release 1.1 only the three models changed
(``sad_top_slow.lib``, ``sad_top_typ.lib``, ``sad_top_fast.lib``). On
release 1.0 the three models changed, and so did the four SPEF files
(``sad_lane_slow.spef`` and ``sad_lane_fast.spef`` in both folders,
``sad_top_slow.spef``, ``sad_top_fast.spef``). The release 1.0 build holds
the hand-off of the release run at ``1f5ef03``, whose SPEF files carry the
time they were written. The checkout's ``spef.tcl`` is newer than they are,
so make extracted them again, with the empty date field that the flow has
written since release 1.0 was rebuilt. Each new file is 33 bytes shorter
than the old one, all four alike, and the 96 ``func`` rows of flat timing
over them gave the figures of the old report to the picosecond. The old
files were overwritten before a copy was taken, so they were not compared
byte for byte. Every other view of both releases (netlists, SDC, LEF, GDS
and the lane's Liberty) kept its sha256. Both manifests name ``22a968b``
clean.

The layouts kept their sha256 through both runs: lane DEF ``3b05055b...``,
lane GDS ``ce226698...``, top DEF ``00501998...``, top GDS ``a24bbd53...``
for release 1.0, and ``0d6f2a7e...``, ``18407cbf...``, ``948456bd...``,
``ee32fa84...`` for release 1.1. Every layout stamp of release 1.1 matched
the checkout. The top's stamps of release 1.0 (floorplan to ECO) did not:
they hold the hashes of ``flow/top/floorplan.tcl``, ``floorplan.py`` and
``settings.tcl`` from before the compact outline's commits, so a plain
``make handoff`` would have laid out that top again. Both releases were
therefore run with make's ``-o`` on the top's ``9_eco`` database, DEF and
GDS and on the lane's DEF, GDS, abstract, netlist and Liberty, as in
Hand-off 1.

Failures seen
-------------

* With the derates and the clock offsets, the first run of the new
  comparison on release 1.0 failed four rows, ``rst_core_n`` in ``shift`` (+2.334 ns at slow).
  The ideal-clock checks cleared them.
* A copy of release 1.0's slow model with the setup check of ``iq_in[34]``,
  the worst IQ input, lowered by 0.05 ns. The group's worst path moved to
  the next IQ input and read +0.001 ns, which would have passed. The port
  column failed it, and ``compare.py`` exited 1::

     IQ bus                in     func   slow    on       setup     +1.697   +1.698   +0.001    +0.048  FAIL optimistic at iq_in[34]

* ``compensate.py`` with an offsets file cut after its first line exited 1
  (``no offsets, or the session did not finish``). Given the
  propagated-clock model in place of the ideal-clock one, it first passed.
  It now requires every clock tree arc of the ideal-clock model to be zero,
  and fails that input (``the ideal-clock model has a clock tree delay at
  clk_ahb``).

Not checked
-----------

* The typical models, which no flat session times.
* The models in an SoC netlist. The wrapper carries the block's own port
  constraints and driving cells. An SoC wire ahead of a clock pin changes
  the lumped-pin offset, and a driver weaker than ``sg13g2_buf_4`` would
  leave part of it.
* An SoC with OCV other than 5%, since the checks carry the 5%.
* Each offset is read at the first cells of its clock and applied to every
  arc of that clock. Beyond those cells the arcs' slew tables are left as
  written, and the per-port rows show no more than 0.2 ps from them.
* A row compares worst slacks. A port that is checked against both clocks
  (``scan_en`` in ``shift``) is read at the worse of its two checks only.
* The models' pulse width and period checks, which now carry the derates,
  were not compared.
* The lane's Liberty views, copied as the lane's flow wrote them, as in
  Hand-off 1.
