Power breakdown of release 1.4
==============================

Release 1.4 draws 38.202 mW a lane and 173.246 mW for the block on the
testbench's sustained workload (``test=workload``, 42,973 ns at
``clk_core`` 6.666 ns and ``clk_ahb`` 10 ns), as sign-off's power check
computes it at the typical corner with extracted parasitics in release
1.4's run at ``6d8ef32`` (``sad_lane_150mhz`` and ``sad_top_eco2``). The
top's own cells draw 20.440 mW of the block's figure, and each lane counts
with the 38.202 mW of the lane's run. We split both figures by class, unit
and register group with ``make power-breakdown VARIANT=eco2`` at
``11e21a8``, on copies of that run's sign-off folders at the paths that the
target takes by default (``build/150mhz/signoff_lane_full`` and
``build/150mhz/eco2/signoff_top_full``) and release 1.4's DEFs
(``build/150mhz/sad_lane/sad_lane.def``,
``build/150mhz/sad_top/eco2/3_final.def``). The run takes 47 s on 4
threads, and a second run gave the report
(``build/150mhz/eco2/power/power_breakdown.rst``) byte for byte.

Method
------

* One timer session a level reads sign-off's own libraries, database,
  typical parasitics, port loads and activity, as sign-off's power script
  names them. Its per-instance power table came out byte for byte as
  sign-off's at both levels, so every figure below is sign-off's.
* The clock-pin power of a flop is measured in the same session with every
  pin of every flop but its clock set to zero transitions at its workload
  duty, so that the state-dependent tables weigh as before. What the flop
  then draws is its clock pin's, and the rest of its internal power, with
  its output net's switching, is data power.
* The clock trees are traced from the ports through buffers, inverters and
  clock gates. A level counts the stages from the port, a clock gate among
  them.
* Flops go to the unit of their register group (``flow/power/units.py``).
  Every other cell goes to the unit with the most registers among the first
  registers of its fan-out cone, a tie to the unit listed first. Cones that
  end only at ports or lane pins take the registers that drive the cell,
  and cones that end only at reset, scan enable and scan data pins are reset
  and scan trees. Clock gates go with the flops that they clock. The five
  spare cells that release 1.4 wired count as logic (the flop as
  ``display port and events``), the other spare cells as a class and unit
  of their own.

Classes
-------

=======================  =========  ========  ==============  ==========  =========
Class                    Lane (mW)  Lane (%)  Top's own (mW)  Block (mW)  Block (%)
=======================  =========  ========  ==============  ==========  =========
flop clock pins             10.786      28.2           3.649      46.792       27.0
flop data                    6.669      17.5           4.277      30.953       17.9
clock tree                   6.374      16.7           3.442      28.935       16.7
clock gates                  0.123       0.3           0.159       0.653        0.4
SRAMs                        7.485      19.6           0.988      30.929       17.9
other logic                  6.383      16.7           7.628      33.160       19.1
spare cells                  0.374       1.0           0.290       1.785        1.0
decap, fill and antenna      0.000       0.0           0.000       0.000        0.0
leakage, all cells           0.008       0.0           0.006       0.039        0.0
total                       38.202     100.0          20.440     173.246      100.0
=======================  =========  ========  ==============  ==========  =========

The block column adds four lanes to the top's own cells. The classes add
up to sign-off's power_mw at both levels with no residual (below 1 nW).
The spare cells' power is almost all the clock pins of their flops (58 a
lane, 45 at the top), which stay on the clock trees.

Clock tree
----------

The lane's tree has 542 buffers on 11 levels. Levels 1 to 5 are a chain of
five buffers (0.116 mW), and 432 leaf buffers at level 10 draw 4.118 mW,
of which 258 ``sg13g2_buf_4`` draw 3.015 mW, 131 ``sg13g2_buf_8`` 0.940 mW
and 42 ``sg13g2_buf_2`` 0.128 mW. 210 of the 542 sit behind clock gates.
The top's ``clk_core`` tree has 565 buffers on 15 levels (3.283 mW, 350 of
them at level 15 for 1.205 mW), and its ``clk_ahb`` tree 53 buffers on 6
levels (0.161 mW). The report lists every level by cell size.

Units
-----

===================================  =====  ===============  ==============  ==========  ==========  =========
Lane unit                            Flops  Clock pins (mW)  Flop data (mW)  Other (mW)  Total (mW)  Share (%)
===================================  =====  ===============  ==============  ==========  ==========  =========
lag difference registers               816            4.230           2.444       3.565      10.239       26.8
SRAM macros                              0            0.000           0.000       7.696       7.696       20.1
clock tree                               0            0.000           0.000       6.374       6.374       16.7
window and word history                480            2.349           2.207       0.399       4.955       13.0
lag accumulators and adders            323            0.865           0.926       1.470       3.261        8.5
compare tree                           219            1.205           0.325       0.549       2.079        5.4
SRAM output registers                  192            0.996           0.378       0.001       1.375        3.6
load capture                           106            0.602           0.073       0.065       0.740        1.9
kernel register                         48            0.235           0.161       0.033       0.429        1.1
spare cells                              0            0.000           0.000       0.374       0.374        1.0
depth sequencer and depth registers    293            0.213           0.071       0.053       0.337        0.9
result path and skid buffer            199            0.046           0.077       0.150       0.273        0.7
load control, status and the rest       54            0.044           0.007       0.019       0.070        0.2
total                                 2730           10.786           6.669      20.747      38.202      100.0
===================================  =====  ===============  ==============  ==========  ==========  =========

"Other" holds each unit's logic, clock gates, macros, tree and leakage, and
the last row holds the load control and counters, the status flops, the
reset and scan trees and the decap and fill cells.

At the top, beyond the four lanes (152.806 mW, 88.2% of the block), the
largest units are the east IQ stage (6.012 mW, 4.665 mW of it the
repeaters of the 129-bit bus that end at its registers), the clock tree
(3.442 mW), the lane load ports (3.167 mW, the 97-bit beat broadcast to
four lanes), the west IQ stage (1.631 mW), the rf ingress (1.692 mW) and
the merger's SRAMs (1.071 mW). Every other top unit draws under 0.8 mW.

Register groups
---------------

===============================================  =====  =====  ==========  ========  ===========  ===============  =========
Group                                            Flops  Gated  Clock rate  New data  Range        Clock pins (mW)  Data (mW)
===============================================  =====  =====  ==========  ========  ===========  ===============  =========
``g_lag[*].u_lag.difference``                      816  no          1.000     0.239  0.000-0.325            4.230      2.444
``window``                                         240  no          1.000     0.328  0.277-0.451            1.175      1.042
``word_history``                                   240  no          1.000     0.327  0.273-0.453            1.174      1.165
``g_lag[*].u_lag.sad``                             306  yes         0.483     0.180  0.000-0.299            0.758      0.913
``u_compare.node_key[1]``                          115  no          1.000     0.136  0.000-0.288            0.614      0.217
``beat_data``                                       96  yes         1.000     0.066  0.055-0.092            0.540      0.072
``g_bank[*].u_tracking.read_data``                  96  no          1.000     0.126  0.067-0.230            0.503      0.171
``g_bank[*].u_reference.read_data``                 96  no          1.000     0.163  0.086-0.306            0.492      0.207
``u_compare.node_key[2]``                           46  no          1.000     0.127  0.000-0.272            0.249      0.069
``kernel``                                          48  no          1.000     0.252  0.214-0.343            0.235      0.161
``u_compare.node_index[1]``                         25  no          1.000     0.012  0.000-0.079            0.155      0.010
``g_lag[*].u_lag.clear``                            17  no          1.000     0.057  0.057-0.057            0.107      0.013
top ``u_iq_east.q``                                129  no          1.000     0.500  0.484-0.516            0.628      0.719
top ``u_iq_west.q``                                129  no          1.000     0.500  0.484-0.516            0.627      0.733
top ``u_merger.gen_buffer[*].u_sram.read_data``     64  no          1.000     0.017  0.000-0.042            0.334      0.027
top ``u_ingress.head_beat``                         99  yes         0.477     0.250  0.000-0.333            0.230      0.466
top ``gen_port[*].u_load_skid.out_payload``        384  yes         0.121     0.065  0.054-0.096            0.229      0.784
top ``cfg_center_limit``                            28  no          1.000     0.000  0.000-0.000            0.180      0.001
===============================================  =====  =====  ==========  ========  ===========  ===============  =========

The clock rate is the group's clock-pin transitions against its clock
port's, and the new-data share is the share of ``clk_core`` rising edges at
which a flop's output changes. Every large lane group but the accumulators
is clocked on every edge while its outputs change on a quarter to a third
of them, and the compare tree's on an eighth. The capture register's gate
is open on every edge (it closes only on a stall), so ``beat_data`` is
gated in name alone. The workload keeps a lane busy (``sts_busy`` duty
0.863) while ``ld_valid`` is high 11.9% of the time at each lane.

Gated clock edges
-----------------

Of the flops' clock-pin edges, 23.8% are gated off in the lane (2,730
flops), 77.2% at the top's ``clk_core`` (2,935) and 85.6% at its
``clk_ahb`` (247), and 35.7% over the block's 14,102 flops. With the spare
flops, which are never gated, the block's share is 35.0%.

Gating the ungated groups
-------------------------

Each group's clock pins are charged for the open share of the edges alone,
and one gate of the level's mean power (3.74 uW in the lane, 2.75 uW at the
top) is added for each instance of the group. Two open shares are given:
the one that keeps every change of the group's outputs (its busiest flop's
new-data share), and that of an existing gate whose enable the group would
take (the accumulators' gate for the differences, the read and tracking
gates for the window, history, kernel and SRAM output registers, and the
result gate, one edge a depth, for each compare stage).

=======================================  ===============  =================  ======================  ============  ===================
Ungated group                            Clock pins (mW)  Leaf buffers (mW)  Saving on changes (mW)  Open as gate  Saving as gate (mW)
=======================================  ===============  =================  ======================  ============  ===================
``g_lag[*].u_lag.difference``                      4.230              1.521                   2.791         0.483                2.125
``window`` and ``word_history``                    2.349              0.813                   1.280         0.598                0.938
compare tree, five stage registers                 1.176              0.391                   0.876         0.028                1.124
SRAM output registers                              0.995              0.354                   0.714  0.483, 0.598                0.444
``kernel``                                         0.235              0.085                   0.151         0.483                0.118
``g_lag[*].u_lag.clear``, ``last_pipe``            0.157              0.062                   0.081
lane total                                         9.143              3.225                   5.892                              4.749
top total                                          1.820              0.705                   1.142
=======================================  ===============  =================  ======================  ============  ===================

With an enable like the existing gates', the lane's ungated groups would
save 4.75 mW a lane, 19.0 mW over the four lanes, 11.0% of the block. The
leaf buffers that drive these groups draw 3.2 mW a lane more, and a gate
placed above them would cut that by its closed share as well, about 1.7 mW
a lane (6.8 mW over the block) at the same open shares. The top's
ungated groups offer 1.1 mW at most, half of it in the two IQ stages,
whose data change on half the edges and which the bus gives no valid to
gate with.

Cross-check and bad inputs
--------------------------

The target fails (exit 2 from make) unless the session's per-instance
power equals sign-off's table, the DEF is the one whose hash sign-off's
report keeps for the layout that its export read, every instance has a
class and a unit, and the classes and units add up to sign-off's power_mw
within 0.5% at both levels. It was seen to fail on each of these:

* a copy of the lane's sign-off folder whose ``report.json`` reads
  power_mw 1% high::

     power-breakdown: lane: the classes add up to 38.202 mW against 38.584 mW of report.json's power_mw
     power-breakdown: top: the classes add up to 174.774 mW against 173.246 mW of report.json's power_mw
     power-breakdown: FAIL the breakdown does not add up to sign-off's power

* release 1.3's routed top as ``POWER_TOP_DEF``, which has release 1.4's
  cells and names and is among the run's inputs as the frozen check's
  start. A first version of the check matched any DEF hash of the report
  and passed this input; it now takes the DEF that sign-off's export
  read::

     power-breakdown: FAIL top: /var/cache/rosinweed-sad/rel13_build/150mhz/sad_top/9_eco.def is not /work/rel14/build/150mhz/sad_top/eco2/3_final.def, the layout that sign-off's run sad_top_eco2 judged

* a missing DEF and a missing sign-off folder::

     power-breakdown: FAIL build/150mhz/sad_top/eco2/3_final.missing.def is missing
     power-breakdown: FAIL the lane's power session

* the unit table without its kernel register entry, run from Python on
  the same session output::

     power-breakdown: FAIL lane: flop kernel[0]$_DFF_P_ (group kernel) is in no unit

The same target on release 1.2's sign-off folders and layouts, passed by
variable from that release's build (``VARIANT=eco1``), gave lane 33.173 mW
and block 150.233 mW against sign-off's figures with no residual.

Reading the first report found one fault of the unit rule: a scan data pin
counted as a register of the cone, so the flop that release 1.4 made of a
spare cell went to the config handshake by a tie with the flop after it on
chain 18. Scan data pins now end a cone as reset pins do, which also moved
0.14 mW of the IQ bus's repeaters from the west stage to the east stage.

Left out and not checked
------------------------

* Glitch power is not counted, here as in sign-off, because the activity
  comes from sign-off's zero-delay run.
* Only the typical corner and the testbench's workload were read. The
  testbench drives new random words onto the IQ bus at every edge, so other
  traffic moves the IQ stages' share most.
* The zero-data session takes a flop's clock-pin power to depend on the
  states of its data pins, not on their transitions, as the kit's Liberty
  writes it. It was not compared against a simulation of a flop.
* The unit of a cell follows from a majority rule, not from the RTL, so
  logic shared by two units (such as the SRAM address multiplexers, which
  go to the SRAM macros) goes whole to one of them. Only the flops' shares
  of the units are exact.
* The gating estimates rest on the named gates' open shares and leave out
  the leaf buffers, the gated nets' switching, the gates' extra load on the
  tree and the logic whose inputs a gate would hold still. None of the
  gates was tried in the RTL or the layout.
* The session runs in the open timer's shell, not in the router, whose own
  power read 32.8 mW for the lane on the same activity. That difference was
  not traced.
* No CI step runs the target, since CI has no sign-off folders. Its checks
  were seen to fail only on the inputs listed above.
