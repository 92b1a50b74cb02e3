Low power, first runs
=====================

The first runs of ``VARIANT=low_power`` in the working copy before release
1.5: both levels from the copy with ``eco/low_power.patch`` after both ECO
patches, at a ``clk_core`` of 6.666 ns, judged by the flow's reports, full
sign-off runs and the project's checks. The patch is the plan's (section
Low power) as the design review left it (items I1 to I9).

Function
--------

The patched copy's testbench (``tb/run.sh`` in ``build/low_power_work/b``)
passed all 12 runs at 6.666 ns, the workload at 29 cycles a result.
Synthesis gave the lane 2,753 registers (release 1.4: 2,730, the 23 new
marker registers) and 60 clock gates (33), so no gate was merged with
another of the same enable. The make refuses a patch that reaches beyond
the RTL: a copy with one extra hunk on ``tb/runs.txt`` stopped the copy's
build with ``eco/low_power.patch changes files outside the RTL and its
file lists: tb/runs.txt``.

Lane
----

The lane closed in the flow at once: setup +0.286 ns, hold +0.104 ns, the
mean sink latency 1.593 ns at the slow corner with its farthest sink
0.087 ns off it, and every SRAM within 0.04 ns of its read registers.
Sign-off passed every check but ``record``, which wanted a first row for
the new configuration. A run with ``--record`` on the same layout gave
SIGNOFF PASS (29 checks): setup +0.297 ns, hold +0.106 ns, 28.361 mW on
the workload against the goal of 33.0 mW.

Top
---

The first top passed sign-off but for ``levels``, which read the lane's
unrecorded run: setup +0.046 ns (IQ bus), hold +0.018 ns (``rf_data`` into
the ingress), 133.96 mW for the block. The project checks on sign-off's
parasitics then failed the clock report::

    clock_report: u_merger.gen_buffer[0].u_sram.read_data[22]$_DFF_P_/CLK is 0.188 ns off its level's mean at slow, over 0.175 ns

The read registers of one merger SRAM sat behind ``clkbuf_3_3__f``, which
the ECO had sized down to a ``buf_4`` for the mean of its seven children.
Its late children stayed 0.16 to 0.19 ns late at their strongest size,
because the ECO sizes on the wires that it then routes again.

A new stage after the ECO (``flow/top/clock_rounds.tcl``, 10_clock) works
on the extracted wires in rounds. Each round takes every leaf with a sink
over 0.15 ns from the top's mean and sizes it. A leaf that stays late at
its strongest size gets its parent sized for its latest child, and the
other children then slowed to centre their own sinks. A gated bank that
stays late moves its gate's clock up its tree. Only the changed cells move
and only their nets are routed again, and hold is repaired once at the
end. The first forms of the stage were worse:

=======================================================  ===================
Form of the stage                                        Worst top sink off
                                                         the mean (ns)
=======================================================  ===================
ECO alone                                                0.190
a late leaf moved one level up and resized               0.479 after 2 rounds
parent sized for its latest child, 2 rounds              0.227
as above, gates' parents too, 2 rounds                   0.174
the same, 3 rounds                                       0.170
the same, 5 rounds                                       0.228
=======================================================  ===================

Moving a leaf up overshot by up to 0.26 ns, and moving it onto a gate's own
net slowed the whole bank. The rounds do not converge, so their number is
fixed at three. A top signed off at an earlier form failed sign-off's
fanout check on ``clkbuf_leaf_5_clock_top6484`` (9 loads, at most 8) after
a gate had moved onto it, so a gate now moves only onto a net with room
under the limit.

With the stage, sign-off gave SIGNOFF PASS (31 checks), setup +0.077 ns and
hold +0.028 ns, 133.94 mW for the block against 151.0 mW, and every
project check passed: flat timing +0.076 ns and +0.039 ns, the clock
report with insertion 3.097 ns, skew 0.250 ns (0.532 ns with derates), the
worst sink 0.158 ns off its level's mean and the lanes 0.057 ns off the
top's, and the port-level lockstep 12 of 12 runs. The scan shift passed
on all 20 chains (lane chains 688 and 689 flops, top 978, 978, 979, 247),
the reset simulation on the RTL and the netlist at 6.666 ns, and the
hand-off read-back 17 of 17. The build of release 1.3's routed top for the
frozen check gave its DEF byte for byte (52bd4798) after the ECO's clock
procs moved to a file of their own.

Power against the plan
----------------------

``make power-breakdown VARIANT=low_power`` on these sign-off runs
(release 1.4's from run ``power_1_4``):

====================================  ========  ========  ========  ===============
Lane (mW)                             1.4       1.5       saved     plan (firm +
                                                                    uncertain)
====================================  ========  ========  ========  ===============
lag difference registers and logic    10.243    6.983     3.26      2.22 + 1.0
compare tree                          2.079     0.629     1.45      1.17 + 0.2
window and word history               4.955     3.794     1.16      1.06 + 0.4
SRAM output registers                 1.376     0.701     0.68      0.72 + 0.2
load capture                          0.740     0.230     0.51      0.52 + 0.05
kernel register                       0.429     0.328     0.10      0.12 + 0.05
lag accumulators and adders           3.261     2.871     0.39      (not estimated)
clock tree                            6.374     4.089     2.29      1.5
other units, spares, macros           8.745     8.736     0.01      -0.25
total                                 38.202    28.361    9.84      7.06 + 1.9
====================================  ========  ========  ========  ===============

Each gated group came out near its estimate, and the clock tree saved more
than estimated: 517 of its 597 buffers sit behind gates now (210 of 542),
and its ``buf_4`` leaves draw 0.93 mW where 1.4's drew 3.09 mW. The
accumulators' adders toggle less because the differences hold between
kernel cycles. Of the lane's flop clock edges, 65.2% are gated off (23.8%
in release 1.4), and 67.9% over the block (35.7%).

====================  ========  ========
Lane class (mW)       1.4       1.5
====================  ========  ========
flop clock pins       10.786    4.930
flop data             6.669     5.925
clock tree            6.374     4.089
clock gates           0.123     0.230
SRAMs                 7.485     7.486
other logic           6.383     5.305
spare cells           0.374     0.388
====================  ========  ========

The top's own cells draw 20.50 mW (20.44 mW in release 1.4), so the
block's 133.94 mW is 4 x 28.36 mW of lanes and the top.

Not checked here
----------------

The lockstep compared the ports only. Its compares inside the lanes and
its hold checks of the gated groups (design review, items I2 and I3) came
later. The figures are the working copy's. The release run gives the
release's own.
