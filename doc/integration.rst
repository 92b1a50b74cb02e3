Rosinweed-SAD integration notes
===============================

Rosinweed-SAD (``sad_top``) is the displacement tracker of the elastography
SoC, delivered as one hard block of 3,215.52 um by 2,014.74 um in IHP SG13G2.
Four hardened lane partitions (``sad_lane``, ``u_lane0`` to ``u_lane3``) sit
in two rows, the north pair R0 and the south pair MX, with a spine of top
logic between the rows. The core runs on ``clk_core`` at 133 MHz (7.5 ns) and
the AHB-Lite slave on ``clk_ahb`` at 100 MHz, asynchronous to it. Function,
ports and registers are given in the Rosinweed-SAD specification and the
Rosinweed-SAD interface. These notes cover what the SoC needs to place,
connect, time and check the block.

Unless another run is named, every figure comes from run release_1_0, the
release run of both levels, whose layouts the hand-off is built from. Setup
is read at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C), with 5% OCV and the uncertainties of the constraints
(0.225 ns setup, 0.05 ns hold). Parasitics are sign-off's extraction with the
kit's nominal rules, its capacitance scaled by 1.12 at slow and 0.88 at fast.
The clock report per sink group at both corners and the flat timing results
of both modes and corners, with the worst paths across the lane boundary,
are kept as excerpts beside the run record Release 1.0 in the runs folder.

Hand-off
--------

``make handoff`` builds the views below into ``build/handoff/`` from the
signed-off layouts, which it does not change. It writes a MANIFEST with the
sha256 of every file and the commit they were built from, and then reads the
views back and checks them against each other. A rebuild gives every view
again byte for byte. The release runs of releases 1.3 and 1.4 found every
hash of their manifests equal to those of earlier builds of the same
layouts, and release 1.2's views, rebuilt at both commits, equal to its own
release run's (run records Release 1.3 and Release 1.4).

=======  ============================================================================
View     Contents
=======  ============================================================================
GDS      the merged layout, lanes and the kit's SRAM layouts included
LEF      the abstract, Metal1 to TopMetal1 blocked over the whole outline, TopMetal2
         open apart from the supply straps
Liberty  timing models of the block at slow, typical and fast, written from the
         flat design with the lanes as netlists
Netlist  the top's final netlist followed by the lane's module
SPEF     slow and fast, the top's and the lane's (read once for each lane
         instance), capacitance scaled as sign-off scales it, unit 1 pF
SDC      ``func`` and ``shift`` of both levels, each port delay written as a number
         against the clock pin of its reference register
=======  ============================================================================

The read-back check compares each level's models with its abstract (pins,
directions, supply layer, voltage, and a clock tree delay that falls from slow
to fast), reads every SPEF onto its netlist with each loaded driver
annotated, reads every SDC at both corners with no object missing, and opens
the GDS to check its top cell, outline and block instances. In run
release_1_0 all 17 checks passed, and in the hand-off record (Hand-off 1)
the damaged copies that it was tried on failed.

Timing models
~~~~~~~~~~~~~

The top's Liberty models (``sad_top_slow.lib``, ``sad_top_typ.lib`` and
``sad_top_fast.lib``) are extracted from the flat design, with the lanes as
netlists, so one instance of ``sad_top`` stands for the whole block. Their
setup, hold, pulse width and period checks already carry sign-off's 5% OCV
on the data and clock paths inside the block, because an SoC's delay
derates never reach a check arc. Their clock-to-output arcs carry no
derate. The SoC therefore must:

* Derate cell and net delays as usual (``set_timing_derate -early 0.95``
  and ``-late 1.05``, with no kind or with ``-cell_delay`` and
  ``-net_delay``). These reach the model's clock-to-output arcs.
* Put no ``-cell_check`` derate on the block's instance or its library
  cell, which would count the OCV of the checks twice.
* Add the difference on the block's input checks if it times with more
  than 5% OCV.
* Drive ``clk_core`` and ``clk_ahb`` at least as strongly as
  ``sg13g2_buf_4``. A timer sees each clock pin as one lumped capacitance
  (67 fF on ``clk_ahb`` in release 1.0), where the block's own net shields
  part of it, so the clock would reach the block's first buffers up to
  11 ps late. The models' setup checks and early clock-to-output delays
  are corrected for this with ``sg13g2_buf_4`` as the driver. A stronger
  driver leaves the correction as pessimism, and a weaker one leaves part
  of the error.
* Time ``rst_core_n`` by its 7.5 ns maximum delay with
  ``-ignore_clock_latency``. Its setup checks are written with ideal clocks
  for this constraint, so timed as an ordinary clocked input it reads
  pessimistic by the block's clock latency.

We compare the models with flat timing over both levels' netlists on every
``make handoff``: each port and each port group, in ``func`` and ``shift``,
at slow and fast, with the 5% derates and without them. A port that reads
more than 10 ps optimistic fails the hand-off. In run handoff_2 (record
Hand-off 2) every port of both releases passed, the most optimistic at
+0.2 ps. The models read pessimistic in three places:

* at outputs, where flat timing credits the clock path that the output's
  register shares with its reference register (up to 0.19 ns),
* at every input when the SoC times without derates (up to 0.24 ns in
  ``func``, and 0.82 ns on ``scan_en`` in ``shift``),
* on ``rst_core_n`` in ``func`` (4.5 to 4.8 ns), because the models keep
  the path that ``test_mode`` opens around the reset synchronizer.

The typical model is written the same way and was not compared.

Pins
----

The block has 532 signal pins and the two supply pins ``VDD`` and ``VSS``.
Every signal pin is a 0.2 um by 0.72 um rectangle on the die edge, and
neighbouring pins alternate between the two layers of their edge. Positions
are pin centres from the final DEF of run release_1_0, in um from the block's
lower-left corner. They are those of the earlier layouts, unchanged. The west and east edges are listed from south to north,
and the north and south edges from west to east.

West edge (x = 0) and east edge (x = 3,215.52), pitch 0.84 um:

=====================================================  ===============================  =========  =========
Pins                                                   Layers                           From       To
=====================================================  ===============================  =========  =========
``iq_in[0:128]`` west, ``iq_out[0:128]`` east          Metal3 even bits, Metal5 odd     819.000    926.520
``rf_data[0:95]``, ``rf_valid``, ``rf_last``,          alternating from Metal3 at       1,102.080  1,184.400
``rf_ready`` (west)                                    ``rf_data[0]``
``disp_data[0:31]``, ``disp_valid``, ``disp_last``,    alternating from Metal3 at       1,128.960  1,157.520
``disp_ready`` (east)                                  ``disp_data[0]``
=====================================================  ===============================  =========  =========

The AHB-Lite pins are centred on the mouth of the north channel
(x = 1,587.84 to 1,627.68), one track apart. A pin at 1,585.92 + 0.96k is on
Metal2 and every pin between two of them on Metal4.

North edge (y = 2,014.74), pitch 0.48 um:

==============================================================================  =========  =========
Pins, in this order                                                             From       To
==============================================================================  =========  =========
``ahb_hsel``, ``ahb_haddr[0:11]``, ``ahb_htrans[0:1]``, ``ahb_hwrite``          1,585.920  1,593.120
``ahb_hsize[0:2]``, ``ahb_hburst[0:2]``, ``ahb_hprot[0:3]``, ``ahb_hready``     1,593.600  1,598.400
``ahb_hwdata[0:31]``                                                            1,598.880  1,613.760
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0:31]``                          1,614.240  1,630.080
==============================================================================  =========  =========

The south pins are centred on the south channel's mouth with ``clk_core`` in
the middle.

South edge (y = 0), pitch 0.96 um:

======================================  ======================================  =======================
Pins                                    Layers                                  Position
======================================  ======================================  =======================
``scan_in[0:19]``                       Metal2 even bits, Metal4 odd            1,585.920 to 1,604.160
``test_mode``, ``scan_en``,             Metal2, Metal4, Metal2                  1,605.120 to 1,607.040
``rst_core_n``
``clk_core``                            Metal4                                  1,608.000
``clk_ahb``, ``rst_ahb_n``, ``irq``     Metal2, Metal4, Metal2                  1,608.960 to 1,610.880
``scan_out[0:19]``                      Metal4 even bits, Metal2 odd            1,611.840 to 1,630.080
======================================  ======================================  =======================

IQ bus
~~~~~~

``iq_out[k]`` repeats ``iq_in[k]`` two ``clk_core`` cycles later. Every bit
passes exactly two registers, one stage beside the west pins and one beside
the east pins, with no logic between them (run release_1_0, 129 bits traced
by the ``iq_bus`` check). Bit 0 is the southmost pin on both edges, and every
``iq_out[k]`` is at the height and on the layer of ``iq_in[k]``, so the SoC
can carry each bit past the block at one height. The 129 pins take 107.52 um
of each edge. The stages have no reset and run through both resets, so
``iq_out`` is unknown for the first two cycles after ``clk_core`` starts.

Clocks and resets
-----------------

The core clock tree runs from the south pin up the south channel to the
spine's center and out to the four lane pins and the top's sinks. The AHB
tree is separate and small.

=================================================================  ======  ======  ======
Figure of run release_1_0 (ns)                                     Slow    Fast    Limit
=================================================================  ======  ======  ======
``clk_core`` insertion delay, pin to the latest flop or SRAM       3.005   1.289   5.1
``clk_core`` mean arrival at the top's sinks (reference edge)      2.721   1.169
``clk_core`` skew over both levels, SRAMs included                 0.285   0.131   0.6
Farthest sink from its level's mean                                0.144   0.073   0.175
Farthest lane mean from the top's mean                             0.027   0.007   0.1
``clk_ahb`` mean arrival (reference edge)                          1.279   0.499
=================================================================  ======  ======  ======

The ``clk_core`` rows come from the project's clock report over the flat
sessions of both levels, and the ``clk_ahb`` row from the top's sign-off.
Sign-off reports a clock slew of 65.9 ps for the top at the typical corner.

Reference edge
~~~~~~~~~~~~~~

Every port delay of the block counts from one reference edge per clock, the
clock pin of the register nearest the mean arrival of the block's own sinks.
The block's share of each port path covers the offset of its own registers
from that edge. The SoC's share does not, because the block's constraints
take the SoC's registers to be clocked at the reference edge. The SoC
must therefore:

* Deliver ``clk_core`` to this block's pin ahead of its own interface
  registers by the block's mean latency, so that both see the same edge at
  every corner. In release 1.6 that is 2.868 ns at slow and 1.229 ns at
  fast (run release_1_6, clock report), and in release 1.0 2.721 ns and
  1.169 ns (the table above).
* Hold the mean of those registers within 0.1 ns of the reference edge, and
  each of them within 0.175 ns of that mean.
* Count any offset that remains into its own side of each budget. A late SoC
  register costs input setup and output hold, and an early one costs output
  setup and input hold.
* Do the same for ``clk_ahb`` for the AHB ports, ``irq`` and chain 19. Its
  reference edge is at 1.138 ns (slow) and 0.459 ns (fast) in release 1.6,
  the arrival at its reference register with sign-off's parasitics (run
  release_1_6), and at 1.279 ns and 0.499 ns in release 1.0.

The bounds are those that the specification sets between the lanes and the
top (section Clocking), with the SoC taken as one more level. An SoC register
is then at most 0.175 + 0.1 + 0.175 = 0.45 ns from any top register, as a lane
sink is from a top sink. Only the lanes' scan chains run between the pins
and lane registers, and there the worst case is 0.55 ns, within the
specification's 0.6 ns.

Resets
~~~~~~

``rst_core_n`` may be asserted asynchronously. Its release passes a two-flop
synchronizer in the block, which ``test_mode`` bypasses. It is timed by a
7.5 ns maximum delay from the pin, with no hold check. ``rst_ahb_n`` is the
bus's HRESETn, and the SoC must release it synchronously to ``clk_ahb``,
because it reaches the AHB flops with no synchronizer. It is timed as an AHB
input. Each reset must be held for at least 4 cycles of its own clock and 3
cycles of the other clock, with both clocks running.

Port budgets
------------

The budgets below are the external delays in the block's constraints. An
input delay is the time the SoC may take from the reference edge to the
block's pin. An output delay is the time the SoC needs from the pin to its own
register, setup included. The last column is what that leaves to the block
in a 7.5 ns or 10 ns cycle.

============================================  ==========  ========  =========  ====================
Interface, functional mode                    Clock       Input     Output     Block's share
============================================  ==========  ========  =========  ====================
RF stream, ``rf_ready`` included              clk_core    3.0 ns    3.0 ns     4.5 ns
IQ bus                                        clk_core    4.1 ns    3.75 ns    3.4 ns in, 3.75 out
Displacement stream, ``disp_ready`` included  clk_core    3.4 ns    3.4 ns     4.1 ns
AHB-Lite and ``rst_ahb_n``                    clk_ahb     4.5 ns    4.5 ns     5.5 ns
``irq``                                       clk_ahb               4.0 ns     6.0 ns
``scan_in[18:0]``, ``scan_out[18:0]``         clk_core    3.0 ns    3.0 ns     4.5 ns
``scan_in[19]``, ``scan_out[19]``             clk_ahb     4.0 ns    4.0 ns     6.0 ns
============================================  ==========  ========  =========  ====================

In shift mode every port carries 16 ns (40% of the 40 ns period) on the clock
of its domain, and ``scan_en`` is timed against both clocks. ``rst_core_n``
keeps its 7.5 ns maximum delay in both modes.

Minimum delays are 0 on every port. An SoC input therefore may not change
before the reference edge, and an SoC register must meet hold on a block
output that can change just after it. The block was timed with every input
driven by ``sg13g2_buf_4`` and every output loaded with 20 fF, so the SoC's
drivers must be as strong and its loads no larger.

The block meets these budgets with setup +1.399 ns and hold +0.054 ns in
``func`` and setup +2.548 ns in ``shift`` (top sign-off, lanes by their
views). Flat over both levels it reads setup +0.877 ns, on a register path
inside each lane, and hold +0.053 ns. At the ports the least margins are
``disp_ready`` into the displacement skid's clock gate (+1.597 ns at slow)
and the east IQ stage to ``iq_out[111]`` (+0.053 ns at fast), read in a
flat session on sign-off's netlists and parasitics.

Power
-----

The supply pins are horizontal TopMetal2 straps that run over the whole die,
lanes included, from the west edge to the east edge.

=======  ======  ======  ==========================  ======
Net      Straps  Width   Centres                     Pitch
=======  ======  ======  ==========================  ======
VDD      39      10 um   y = 69.9 to 1,969.9 um      50 um
VSS      39      10 um   y = 44.9 to 1,944.9 um      50 um
=======  ======  ======  ==========================  ======

``VDD`` and ``VSS`` alternate every 25 um and leave 15 um between neighbouring
straps. The TopMetal2 straps join by vias the lanes' vertical TopMetal1 straps
and the top's own TopMetal1 pairs (4 um, 75 um pitch) over the spine, the
channels and the edge strips. Releases 1.0 to 1.2 hold filler cells and no
decap cells. The kit's decap cells break the Metal1 spacing rule M1.b when
they are placed as filler on a routed layout, which the router never saw.
Release 1.3 places them before detailed routing, where the router sees
their Metal1, and its layouts are clean (section 150 MHz grade).

The SoC must:

* Connect all 78 straps at both ends, on the west and east edges. The drop
  analysis puts ideal supplies 5 um inside each edge on every strap.
* Join each strap at its own height, or keep its own TopMetal2 at least
  5 um away, since every strap is wider than 5 um (the kit's rule TM2.bR).
* Leave the block's TopMetal2 to the straps. The abstract leaves the gaps
  open so that the straps can be joined at the edges, but no SoC wire over
  the block has been checked.

The specification allows 3% static IR drop on each rail. The drops of the two
levels add, so the 3% is shared out as below.

=============================================================  ======  ==================
Static IR drop, worst rail                                     Share   Run release_1_0
=============================================================  ======  ==================
Lane, from its TopMetal1 straps to its cells                   2.0%    0.029%
Top, from the strap ends to the lane pins and its own cells    1.0%    0.163% (estimate)
Block                                                          3.0%    0.192%
=============================================================  ======  ==================

The lane's worst rail is ``VDD`` (0.029%, against 0.026% on ``VSS``) and the
top's is ``VSS`` (0.163% or 1.96 mV, against 0.132% on ``VDD``). The top's
figure counts each lane with the 33.5 mW of the lane's own run, not with a
flat analysis, so it is an estimate. The block draws 150.9 mW on the
workload at the typical corner. Both drops rest on that power, from a
simulation without cell delays, which leaves glitch power out. The two
shares take the whole 3% from the strap ends to the cells, so the budget
leaves nothing for the SoC's grid ahead of the straps, and that drop comes on
top in the SoC's own budget. On the measured figures the block uses 0.192%,
so an SoC that counts its grid against the same 3% has about 2.8% left, as
long as later runs stay near these figures.

Scan
----

Every flop is a scan flop, stitched into 20 chains after placement. No chain
mixes the two domains, and no chain ends on a synchronizer's first stage.

===========================  ===========================  ====================
``scan_in``, ``scan_out``    Domain                       Flops a chain
===========================  ===========================  ====================
[4i+3:4i], i = 0 to 3        ``u_lane<i>``, clk_core      682, 683, 682, 683
[18:16]                      top core, clk_core           971, 972, 972
[19]                         top AHB domain, clk_ahb      212
===========================  ===========================  ====================

The chains hold 14,047 flops. The longest takes 972 shift cycles, 38.9 us at
25 MHz.

In shift mode both clocks run at 25 MHz (40 ns) from one source and in step,
``test_mode`` is held at 1 and ``scan_en`` is 1 while shifting. ``test_mode``
bypasses the core reset synchronizer, so the tester controls every core reset
through ``rst_core_n``. ``scan_en`` opens every clock gate. In functional
operation the SoC must hold both ``test_mode`` and ``scan_en`` at 0, as the
functional constraints assume.

The scan shift check shifts a random pattern through all 20 chains three
times: without delays, at the fast corner and at the slow corner. The slow
run reads sign-off's netlists and slow parasitics of both levels and drops
``scan_en`` between shifts, so it decides setup along the chains and on the
enable. In run release_1_0 the chains were traced at the lengths above,
and the shift passed at all three, the slow run with no timing check
violation. Capture cycles are not simulated at any corner.

Placement, fill and antennas
----------------------------

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the SoC
routes around the block and reaches each pin straight on its layer. The
block's cells and rails stop 4.8 um inside its west and east edges and
37.8 um inside its north and south edges. The halo the SoC keeps is therefore
set by its own rules and by the room its wires need to reach the pins. The
north pins sit on every routing track (0.48 um), each layer on every second
track.

Inside the block, each lane keeps rows clear 2.4 um beside it and 7.56 um
above and below it, the two merger SRAMs have a 10 um halo, and the 39.84 um
channels between the lanes and the strips beside the lanes at the west and
east edges take only repeaters. The SoC sees these only in the GDS.

The block has filler cells but no metal or active fill, and sign-off's DRC
ran without the kit's density rules. The kit's density deck, run on the
top's GDS of run release_1_0 after that run, reads the block's own shapes
as below, and fails on every layer with a minimum but GatPoly and TopMetal2.

==========  ========  ===========
Layer       Density   Kit's range
==========  ========  ===========
Activ       30.5%     35 to 55%
GatPoly     23.0%     15% or more
Metal1      23.4%     35 to 60%
Metal2      11.7%     35 to 60%
Metal3      14.8%     35 to 60%
Metal4      14.1%     35 to 60%
Metal5      15.4%     35 to 60%
TopMetal1   15.9%     25 to 70%
TopMetal2   38.7%     25 to 70%
==========  ========  ===========

The SoC must therefore fill the block's area (Activ, GatPoly, Metal1 to
TopMetal1) and check density on the merged GDS with the block's layout in
place, not on the abstract, which would leave the block unfilled.

The block puts no antenna diode at its own pins. The SoC must check the
antennas of the nets it routes to them and add diodes on its side where
needed. Inside, the top has a diode at every lane input and at every gate
that a lane drives, and the antenna check passed at both levels in run
release_1_0.

The kit's deck lets any diode on a net waive the whole net, so the nets
that cross a lane's edge are also checked with a stricter form of it on the
top's merged GDS, lanes included. There a diode protects a gate only at the
metal levels that already join them. On the layout of run release_1_0 it
found no marker, as on the earlier layout of run signoff_1. With every diode
emptied from that earlier GDS it flagged two lane edge nets (ratio 306
against the limit of 200), so the top's edge diodes are what protects them
(Antenna 1).

SRAMs
~~~~~

The block holds 18 of the kit's SRAMs: 16 ``RM_IHPSG13_1P_256x48_c2_bm_bist``,
four in each lane, and two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` in the merger.
Their timing and power come from the kit's Liberty at slow (1.08 V, 125 C),
typical (1.2 V, 25 C) and fast (1.32 V, -55 C, where the cells are at
-40 C), and their layouts from the kit's GDS. Sign-off treats them as black
boxes in DRC and LVS. These figures rest on the SRAM models:

* every SRAM read path, the top's worst path at sign-off (+1.399 ns into a
  merger read register) and 0.334 ns above a lane's worst (flat setup
  +1.211 ns into a lane's read register, against +0.877 ns),
* hold at the SRAM inputs, which the flows meet with delay cells,
* the SRAMs' share of the power, and with it both IR-drop figures,
* the 64 fF load on each 256x48 data output, which the constraints set
  because the Liberty writes that limit in farads as 6.4e-14 pF.

The kit's full deck with its extra rules, run on the merged top GDS of run
release_1_0 with the lanes' layouts inside, found 0 errors in its maximal
rule set and broke only ``metal1_pin_Offgrid``, with 12,800 markers. All of
them lie on the Metal1 pin shapes of the SRAMs as the kit's GDS draws them
(768 on each of the 16 lane SRAMs, 512 in the merger SRAM's cell). A
chip-level DRC of the merged GDS will see them too.

Not checked
-----------

* Sign-off's DRC without the kit's density rules (the block is not filled,
  see Placement, fill and antennas) and, as sign-off does above 10,000
  cells, without its extra rules. The SRAMs are black boxes to DRC and LVS.
* Capture cycles in scan mode at any corner.
* Flat timing at the typical corner, and clock slew, which no constraint
  limits.
* Dynamic IR drop, and static drop from a flat analysis of both levels.
* Any SoC wiring over the block.
* The top's typical Liberty model, which no flat session checks. The slow
  and fast models were compared with flat timing in a one-instance wrapper
  with the block's port constraints, not in an SoC netlist.
* Outputs counted from a reference register. Sign-off takes that register's
  late arrival with no credit for the shared clock path, and the layout
  flow reads such outputs about 0.2 ns lower. The figures here are
  sign-off's.

The lane as a block
-------------------

``sad_lane`` is hardened once and placed four times. A team that places it
alone takes the lane's views of the hand-off (GDS, abstract, Liberty at the
three corners, netlist, SPEF and SDC) and the rules below, which the top keeps
for all four placements.

=============  ===========================================================================
Item           Value
=============  ===========================================================================
Outline        1,542.72 um by 699.30 um
Signal pins    187 on the edge that faces the spine (south in R0), 0.2 um by 0.72 um,
               every 1.44 um from x = 627.36 to 899.52 um, alternating Metal2 and
               Metal4, with a free slot between groups
Clock pin      ``clk_core`` on Metal4 at x = 771.36 um, in the corridor's middle
Supply pins    vertical TopMetal1 straps over the full height, 4 um wide, 50 um pitch
               a net, 31 VDD centred at x = 17.3 to 1,517.3 um and 30 VSS at
               x = 42.3 to 1,492.3 um
Routing        Metal1 to Metal5, blocked over the whole outline. TopMetal1 beside the
               straps and all of TopMetal2 are left to the parent.
=============  ===========================================================================

From west to east the pins run ``ld_valid``, ``ld_data[0]`` to ``[95]``,
``ld_last``, ``ld_ready``, ``clk_core``, ``res_valid``, ``res_data[0]`` to
``[63]``, ``res_last``, ``res_ready``, ``rst_core_n``,
``cfg_center_limit[0]`` to ``[6]``, ``sts_busy``, ``sts_error``, ``scan_en``,
``test_mode``, ``scan_in[0]`` to ``[3]`` and ``scan_out[0]`` to ``[3]``. A
placement MX keeps the x positions and puts the pin edge on the north side.

Lane port budgets
~~~~~~~~~~~~~~~~~

Each side of the lane boundary gets 2.75 ns of the 7.5 ns cycle, so the lane's
constraints put 4.75 ns of external delay on every signal port. The other
2.0 ns covers the 0.225 ns uncertainty, about 0.16 ns of OCV on the unshared
clock branches, up to 0.45 ns between a lane sink and a parent sink, and the
wire across the channel (the specification, section Sizes and margins).
Every functional lane port is registered next to its pin, and the parent
must drive or capture each in a register of its own, with no logic across
the boundary.

===============================================================  ==============  ==============
Lane ports, external delay (minimum 0)                           func (7.5 ns)   shift (40 ns)
===============================================================  ==============  ==============
``ld_valid``, ``ld_data``, ``ld_last``, ``res_ready``,           4.75 ns input   16.0 ns input
``cfg_center_limit``, ``rst_core_n``, ``scan_in``
``ld_ready``, ``res_valid``, ``res_data``, ``res_last``,         4.75 ns output  16.0 ns output
``sts_busy``, ``sts_error``, ``scan_out``
``scan_en``                                                      held at 0       16.0 ns input
``test_mode``                                                    held at 0       held at 1
===============================================================  ==============  ==============

Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. ``rst_core_n``
arrives synchronized and is timed by recovery and removal. ``test_mode`` is
not read inside the lane. In run release_1_0 the lane met its budgets with
setup +0.721 ns and hold +0.099 ns in ``func`` and setup +17.394 ns in
``shift``. Flat over both levels, the worst functional paths across the
boundary had setup +3.214 ns out of a lane and +1.517 ns into one at slow,
and hold +0.317 ns and +0.192 ns at fast.

Clock latency, skew and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane latency is 1.6 ns at the slow corner. It runs from the lane's
``clk_core`` pin to the mean arrival of the rising edge over the lane's sinks,
SRAMs included, each sink taken midway between its early and late arrival.
The parent delivers the clock to each lane pin 1.6 ns ahead of the mean of its
own sinks, so that both levels share one mean. The figure holds in all four
placements, because every placement is the same layout and the tree starts at
the lane pin.

=========================================  ============  ============  ============  ============
Lane latency, run release_1_0 (ns)         Pin, slow     Mean, slow    Latency slow  Latency fast
=========================================  ============  ============  ============  ============
lane's own sign-off, over its registers                                1.599         0.672
``u_lane0``                                1.153         2.747         1.594         0.670
``u_lane1``                                1.145         2.737         1.593         0.669
``u_lane2``                                1.153         2.748         1.594         0.670
``u_lane3``                                1.145         2.738         1.593         0.669
=========================================  ============  ============  ============  ============

Arrivals count from the block's ``clk_core`` pin, and the lane means include
the SRAMs. The means come from the sink arrivals of the flat sessions of run
release_1_0, and the lane pin arrivals were read afterwards on the same
netlists and parasitics, each midway between its early and late arrival.
The lane's Liberty carries its latency as the clock tree path of
``clk_core``, so a parent that times the lane by its views sees it.

A lane's sinks, SRAMs included, may spread over 0.35 ns. Each must lie within
0.175 ns of the lane's mean, and the lane's mean within 0.1 ns of the
parent's. In run release_1_0 each lane spread over 0.127 ns at slow, its
farthest sink lay 0.068 ns from its mean, and the lane means lay 0.017 ns
(lanes 1 and 3) and 0.026 to 0.027 ns (lanes 0 and 2) behind the top's.

The lane's IR-drop share is 2.0% of the 3%, from its TopMetal1 straps to its
cells. Run release_1_0 read 0.029% on ``VDD`` and 0.026% on ``VSS``, with
ideal supplies on all of the straps and the lane's 33.5 mW of the workload at
the typical corner.

Compact outline (release 1.1)
-----------------------------

Release 1.1 is the same block in the compact outline, 3,015.84 um by
1,890.00 um (5.70 mm\ :sup:`2`), built with ``VARIANT=compact``. Its
function, ports, clocks, resets, port budgets, scan chains, lane latency
budget and the SoC's duties in the sections above are those of release 1.0.
Only the geometry and the figures below differ, all from run release_1_1.
``make handoff VARIANT=compact`` builds its views into
``build/compact/handoff/``.

Pins, as pin centres from the final DEF in um from the block's lower-left
corner. The layers, the order and the pitch of each edge are those of
release 1.0.

============================================  ===================================  =========================
Pins                                          Edge                                 Position
============================================  ===================================  =========================
``iq_in[0:128]``, ``iq_out[0:128]``           west (x = 0), east (x = 3,015.84)    y = 812.280 to 919.800
``rf_data[0:95]``, ``rf_valid``,              west                                 y = 983.640 to 1,065.960
``rf_last``, ``rf_ready``
``disp_data[0:31]``, ``disp_valid``,          east                                 y = 1,010.520 to 1,039.080
``disp_last``, ``disp_ready``
``ahb_hsel`` to ``ahb_hrdata[31]``            north (y = 1,890.00)                 x = 1,486.080 to 1,530.240
``scan_in[0:19]`` to ``scan_out[19]``         south (y = 0)                        x = 1,486.080 to 1,530.240
``clk_core``                                  south                                x = 1,508.160
============================================  ===================================  =========================

The north and south pins are centred on the channels' mouths
(x = 1,487.84 to 1,527.68).

The supply pins are the TopMetal2 straps, 10 um wide, 50 um apart for a
net and 25 um apart between the nets: 36 ``VDD`` straps at y = 70 to
1,820 um and 37 ``VSS`` straps at y = 45 to 1,845 um. The SoC connects all
73 straps at both ends, as for release 1.0.

============================================  ======  =============
Static IR drop, worst rail                    Share   Run release_1_1
============================================  ======  =============
Lane, from its TopMetal1 straps to its cells  2.0%    0.028%
Top, from the strap ends to the lane pins     1.0%    0.188% (estimate)
Block                                         3.0%    0.216%
============================================  ======  =============

The top's figure counts each lane with the 33.2 mW of the lane's own run,
as in release 1.0, so it is an estimate. The block draws 150.1 mW on the
workload at the typical corner.

The compact lane is 1,442.88 um by 748.44 um. Its 187 signal pins sit every
0.96 um from x = 625.44 to 806.88 um on the edge that faces the spine, in
release 1.0's order and alternating Metal2 and Metal4, with ``clk_core`` on
Metal4 at x = 721.44 um. Its supply pins are vertical TopMetal1 straps,
4 um wide, 50 um apart a net: 29 ``VDD`` at x = 17.3 to 1,417.3 um and 28
``VSS`` at x = 42.3 to 1,392.3 um. Its timing views, budgets and latency
are those of the lane above, with these figures of run release_1_1:

=========================================  ============  ============  ============  ============
Lane latency, run release_1_1 (ns)         Pin, slow     Mean, slow    Latency slow  Latency fast
=========================================  ============  ============  ============  ============
lane's own sign-off, over its registers                                1.595         0.676
``u_lane0``, ``u_lane2``                   1.170         2.785         1.615         0.684
``u_lane1``, ``u_lane3``                   1.213         2.811         1.598         0.680
=========================================  ============  ============  ============  ============

Pin arrivals are read at the input of the lane's first clock buffer, a few
um inside the pin. The lane means lie 0.047 ns at most from the top's, and
every sink of both levels within 0.123 ns of its level's mean. The top's
timing models are used as for release 1.0 (section Timing models). In run
handoff_2 no port of the compact models read more than 0.1 ps optimistic,
and their clock pin correction on ``clk_ahb`` is 4 ps at slow.

The compact GDS carries no fill either. The kit's density deck fails on it
as on release 1.0 (Activ 30.8%, Metal1 to Metal5 13.1 to 25.1%, TopMetal1
16.7%), so the SoC must fill it as it fills release 1.0. The stricter
antenna deck found no marker on it, and the kit's full deck with its extra
rules broke only ``metal1_pin_Offgrid``, on the Metal1 pins of the kit's
SRAM layouts, as on release 1.0.

SAD limit (release 1.2)
-----------------------

Release 1.2 is release 1.1 with one functional change made as an ECO on its
routed top: the register SAD_LIMIT at offset 024 and the event
INT_STATUS.sad_high, which firmware enables into ``irq`` with INT_ENABLE[2]
(interface specification, section SAD limit). At the reset value 0000_FFFF
no word is flagged, so the block behaves as release 1.1 until firmware
writes the register. It is built with ``VARIANT=eco1``, and ``make handoff
VARIANT=eco1`` writes its views into ``build/compact/eco1/handoff/``.

What stays as in release 1.1:

* ports, pin shapes, pin order, outline, the supply straps and every placed
  cell of the top (sign-off's frozen check against release 1.1's routed
  top)
* the lane and its views, byte for byte: GDS, abstract, netlist, SPEF,
  Liberty and SDC
* port budgets, clocks, resets, the lane latency budget and the SoC's
  duties in the sections above

What changes:

* The top's GDS, abstract, netlist, SPEF, SDC and timing models.
* The top's scan chains. The tester's patterns must take the new lengths:

  ==========  =================  ===========  ===========
  Chain       Domain             Release 1.1  Release 1.2
  ==========  =================  ===========  ===========
  0 to 15     lanes              682 or 683   682 or 683
  16          ``clk_core``       971          971
  17          ``clk_core``       972          990
  18          ``clk_core``       972          973
  19          ``clk_ahb``        212          247
  ==========  =================  ===========  ===========

* Firmware that raises SAD_LIMIT can still see sad_high set by words
  compared with the old limit, up to 13 ``clk_ahb`` and 8 ``clk_core``
  cycles after STATUS.config_pending reads 0 (interface specification,
  section SAD limit). The same holds after ``rst_ahb_n`` alone.

The SoC fills release 1.2 as it fills release 1.1. Its GDS fails the kit's
density deck in the same way (Activ 30.8%, Metal1 to Metal5 13.2 to 25.1%,
TopMetal1 16.8%), the stricter antenna deck finds no marker on it, and the
kit's full deck breaks only ``metal1_pin_Offgrid``, in the kit's SRAM
layouts (run release_1_2).

150 MHz grade (release 1.3)
---------------------------

Release 1.3 is release 1.2's function at a ``clk_core`` of 6.666 ns
(150 MHz), laid out afresh on new base layers at both levels. The SoC can
place it where release 1.2 stood. It is built with ``VARIANT=150mhz``, and
``make handoff VARIANT=150mhz`` writes its views into
``build/150mhz/handoff/`` under the same names as before.

What stays as in release 1.2:

* the top's die, core, ports, pin shapes and pin order (sign-off's frozen
  check against release 1.2's routed top), and the supply straps
* the lane's outline, pins and pin corridor, so the lanes sit where they
  did
* ``clk_ahb`` at 10 ns, the shift clock at 40 ns, and every port budget in
  ns: RF stream 3.0, IQ bus 4.1 in and 3.75 out, displacement 3.4 and AHB
  4.5 ns
* register map, resets and their lengths, the loop of 8 cycles and 32
  cycles a result a lane or less, all counted in cycles

What changes:

* ``clk_core`` is 6.666 ns. With the same budgets in ns, the block keeps
  0.834 ns less of each core cycle for itself, and the SoC's side of each
  port is unchanged.
* Scan ports on ``clk_core`` carry 40% of the period, 2.666 ns in place of
  3.0 ns, so the tester's side of them tightens by 0.334 ns. The AHB chain
  and ``irq`` stay at 4.0 ns.
* The bound between ``clk_ahb`` and ``clk_core``, and the core reset's
  bound into its synchronizer, are one core period, 6.666 ns.
* Every view: GDS, abstracts, netlists, SPEF, SDC and timing models of both
  levels.
* Decap cells at both levels, 4,294 in each lane (50,096 um\ :sup:`2`,
  138 pF) and 2,505 in the top (31,222 um\ :sup:`2`, 87 pF), at the
  kit's device-model value of 35.5 fF a ``decap_8``. They are placed where
  the static drop is highest and are held in place. Fill stays with the
  SoC, which must keep them.
* Spare cells at both levels for metal-only changes, listed below.
* Scan chains of the new netlists. The tester's patterns must take the new
  lengths:

  ==========  =================  ===========  ===========
  Chain       Domain             Release 1.2  Release 1.3
  ==========  =================  ===========  ===========
  0 to 15     lanes              682 or 683   682 or 683
  16          ``clk_core``       971          978
  17          ``clk_core``       990          978
  18          ``clk_core``       973          978
  19          ``clk_ahb``        247          247
  ==========  =================  ===========  ===========

The SoC fills release 1.3 as it fills the earlier releases. Its GDS fails
the kit's density deck in the same way (Activ 31.5%, Metal1 to Metal5 13.3
to 26.7%, TopMetal1 16.8%), the stricter antenna deck finds no marker on
it, and the kit's full deck breaks only ``metal1_pin_Offgrid``, in the kit's
SRAM layouts (run release_1_3).

Spare cells
~~~~~~~~~~~

Each group holds two ``inv_2``, two ``buf_2``, two ``nand2_1``, two
``nor2_1``, one each of ``and2_1``, ``or2_1``, ``mux2_1`` and ``xor2_1`` and
two ``sdfrbpq_1`` scan flops, with four ``tielo`` and one ``tiehi``. Every
input is tied (data, scan data and scan enable low, reset high) and every
output is open. The flops are sinks of the ungated ``clk_core`` tree and on
no scan chain. Names are ``spare_<region>_<nn>_<cell>_<i>``, ties
``spare_<region>_<nn>_tie_low_<k>`` and ``_tie_high_<k>`` on the nets
``spare_<region>_<nn>_low_<k>`` and ``_high_<k>``.

A metal-only change takes the group nearest its logic, frees the inputs it
needs from their tie nets and wires them. A flop that becomes a register
also takes its domain's reset and joins a chain through its scan data and
scan enable, and the change then runs the scan shift with the new chain
length. A register of the AHB domain moves the flop's clock pin to the
nearest ``clk_ahb`` leaf. Nothing reads the spares today, so no test or
check has judged their function, and their faults are untestable.

.. include:: spare_groups_150mhz.rst

SAD runs (release 1.4)
----------------------

Release 1.4 is release 1.3 with one late functional change, made in metal
alone on release 1.3's spare cells: INT_STATUS.sad_high is set by a run of
two words above the limit in one line, not by one word, and ID reads
5AD0_0101 (interface specification, section SAD runs). Firmware that
reads ID can tell the two rules apart. It is built with
``VARIANT=eco2``, and ``make handoff VARIANT=eco2`` writes its views into
``build/150mhz/eco2/handoff/`` under the same names as before.

What stays as in release 1.3:

* every layer of the top below Metal1, and the lanes whole, so the base
  masks are reused and only the metal and via masks of the top are made
  again
* ports, pins, pin order, outline, the clock tree, budgets, registers other
  than ID and INT_STATUS.sad_high, resets and their lengths
* the lane's views, byte for byte: GDS, abstract, netlist, SPEF, timing
  models and constraints
* the top's abstract and its functional and shift constraints, byte for
  byte

What changes:

* the top's GDS on Metal1 to Metal5 and Via1 to Via4, where 18 nets were
  routed again, and with it the top's netlist, SPEF and timing models
* five spare cells of the top are now logic: ``spare_spine_16_sdfrbpq_1_0``
  (the register ``previous_high``), ``spare_spine_16_mux2_1_0``,
  ``spare_spine_16_nor2_1_0``, ``spare_spine_16_and2_1_0`` and
  ``spare_spine_12_or2_1_0``. Every other spare cell of the list above
  stays tied.
* scan chain 18 takes the reused flop, just ahead of
  ``u_config.dst_data[12]``:

  ==========  =================  ===========  ===========
  Chain       Domain             Release 1.3  Release 1.4
  ==========  =================  ===========  ===========
  0 to 15     lanes              682 or 683   682 or 683
  16          ``clk_core``       978          978
  17          ``clk_core``       978          978
  18          ``clk_core``       978          979
  19          ``clk_ahb``        247          247
  ==========  =================  ===========  ===========

The SoC fills release 1.4 as it fills release 1.3.

Low power (release 1.5)
-----------------------

Release 1.5 is release 1.4 at lower power, a drop-in for it: the same
function at every port, cycle for cycle, with the same register map and ID
(5AD0_0101), latencies, 29 cycles a result and a search-center loop of 9
cycles. More of the lane's registers sit behind clock gates, and both
levels are laid out afresh at 6.666 ns. It is built with
``VARIANT=low_power``, and ``make handoff VARIANT=low_power`` writes its
views into ``build/low_power/handoff/`` under the same names as before.

On the testbench's sustained workload at the typical corner, sign-off
reads:

=====================  ===========  ===========
Power (mW)             Release 1.4  Release 1.5
=====================  ===========  ===========
one lane               38.20        28.36
the top's own cells    20.44        20.50
block                  173.25       133.94
=====================  ===========  ===========

An idle lane draws less again, since its gated groups then stay closed.
The figures rest on the SRAMs' Liberty power and on the one workload, and
glitches are not counted.

What stays as in release 1.4:

* ports, pin shapes, pin order, die and core (sign-off's frozen check
  against release 1.3's routed top, which release 1.4 shares), the supply
  straps and the lane's outline, pins and corridor
* clocks, port budgets, resets and their lengths, the register map, the
  scan interface and the power hookup
* the spare group cells and how a later change uses them (section Spare
  cells above): the spare flops stay on the ungated ``clk_core`` tree

What changes:

* every view of both levels: GDS, abstracts, netlists, SPEF, SDC and
  timing models
* the lane's clock tree. The lane's latency is 1.593 ns at the slow corner
  (release 1.3: 1.567 ns), and over the four placements the lanes' means
  lie 0.003 to 0.057 ns behind the top's (run release_1_5).
* scan chain lengths. The lane has 23 more flops, the markers of the new
  gates:

  ==========  =================  ===========  ===========
  Chain       Domain             Release 1.4  Release 1.5
  ==========  =================  ===========  ===========
  0 to 15     lanes              682 or 683   688 or 689
  16          ``clk_core``       978          978
  17          ``clk_core``       978          978
  18          ``clk_core``       979          979
  19          ``clk_ahb``        247          247
  ==========  =================  ===========  ===========

* the spare groups, new with the new base layers: 30 a lane and 23 in the
  top, listed below. Release 1.4's five used spare cells are plain logic
  in release 1.5's top, so every spare cell is free again.

The SoC fills release 1.5 as it fills release 1.4.

.. include:: spare_groups_low_power.rst

Memory test (release 1.6)
-------------------------

Release 1.6 is release 1.5 with a built-in self-test of its 18 SRAMs, a
drop-in for release 1.5. Each lane tests its four macros and the top its two
merger macros, all at once at the core clock, through the macros' BIST
ports, and MBIST_STATUS gives one fail flag a macro. With the test never
started the block behaves at every port, cycle for cycle, as release 1.5
with the RF admission below, and only the ID's value (5AD0_0102) differs. It is built with
``VARIANT=mbist``, and ``make lane-views VARIANT=mbist`` followed by ``make
handoff VARIANT=mbist`` writes its views into ``build/mbist/handoff/``
under the same names as before.

RF admission
~~~~~~~~~~~~

Release 1.6 accepts a line's first beat only while the lane whose turn it
is has a free bank (interface specification, section Streams). Releases
1.0 to 1.5 took up to four beats of the next line into the ingress and a
load skid while that lane held two lines, and the line then took the center
limit that the core held when its first beat reached the lane, up to 1,700
cycles later. Now a line takes the limit that the core copy holds just
after its first beat is accepted, so firmware knows which lines a CTRL write
reaches, and a short line sent to a full lane is not accepted until the
lane has a free bank, so its STATUS.lane_error follows its line_error within
the status mirror's bounds. In sustained traffic the stream waits between
lines instead of within them, and the throughput is unchanged.

Running the test
~~~~~~~~~~~~~~~~

The SoC runs the test at production test, or at any time that the tracker
may be idle, with this register sequence (the interface specification,
section Memory test, gives every rule):

1. Write CTRL with ``enable`` 0. Wait until STATUS reads ``config_pending``
   0 and ``lane_busy`` 0 and the last result word has left the east port.
2. Write 1 to ``INT_ENABLE[3]`` if ``irq`` is to signal the end, then write
   4D42_0001 to MBIST_CTRL (028). Any other value written there is ignored.
3. Wait for ``irq`` with ``INT_STATUS.mbist_done`` set, or poll
   MBIST_STATUS (02C) until ``running`` is 0 and ``done`` or ``refused`` is
   1.
4. With ``done`` 1, macro k of lane i passed when ``fail`` bit 4i + k is 0
   (k = 0 bank 0 reference, 1 bank 0 tracking, 2 bank 1 reference, 3 bank 1
   tracking), and the merger's buffers 0 and 1 are bits 16 and 17. With
   ``refused`` 1 the block was not idle, and step 1 must be repeated.
5. Write 1 to ``INT_STATUS[3]`` to clear the event, and CTRL with
   ``enable`` 1 to resume. Lines may follow at once.

The test takes 6,175 ``clk_core`` cycles from the data phase of the
MBIST_CTRL write to ``irq`` in the testbench (41.2 us at 6.666 ns), against 8,192
allowed. ``rf_ready`` is low for all of it. A core reset abandons the test,
and an AHB reset leaves it running. SRAM contents are undefined after the
test, which the function never reads.

What the test covers
~~~~~~~~~~~~~~~~~~~~

March C- runs with a solid and a checkerboard background, with a pass of
masked writes between them, 24 accesses a word. It detects stuck-at and
transition faults of every cell, the four kinds of address decoder fault,
inversion, idempotent and state coupling between cells of different words,
coupling between adjacent bits of a word, and a write mask bit that does
not mask. It does not detect data retention faults, read disturb and
deceptive read faults, stuck-open faults of the sense path, linked
coupling, neighbourhood pattern sensitive faults, and faults of the macros'
functional input port and port select, which scan reaches only up to the
pins. The checkerboard is logical, since the kit's datasheet does not give
the column interleave. The fault runs (record ``mbist_faults_1``) flag each
of eight fault kinds on each of the 18 macros on that macro alone.

Power and IR drop during the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads the sustained workload with the test idle. During the test
every macro is accessed on every cycle, which the project's own IR-drop
check sets on the final layouts (record ``mbist_ir_1``, check
``mbist_ir``). Its figures rest on the SRAMs' Liberty power at the typical
corner and are estimates. The test's bound takes the rest of the logic at
the workload's activity, and the figure with the logic idle holds it at
rest, which is nearer what the test leaves running.

===============================  ==========================  ==========================
                                 Sustained workload          Memory test
                                 (sign-off, test idle)       (bound / logic idle)
===============================  ==========================  ==========================
one lane (mW)                    28.72                       51.03 / 40.76
the lane's four macros (mW)                                  29.96
the top's own cells (mW)         21.84                       30.69 / 29.21
the merger's two macros (mW)                                 9.87
block (mW)                       136.71                      234.8 / 192.3
static IR drop, lane             0.096% (share 2.0%)         0.096%
static IR drop, top              0.315% (share 1.0%)         0.406% (VSS)
===============================  ==========================  ==========================

The SoC's supply must carry about 100 mW more than on the workload for the
41 us of the test.

What changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* the ID (5AD0_0102), MBIST_CTRL and MBIST_STATUS at 028 and 02C, which
  release 1.5 left unmapped, and bit 3 of INT_STATUS and INT_ENABLE
* the RF admission above, which changes when ``rf_ready`` is high between
  lines
* every view of both levels, the lane's views with three more ports on its
  spine-facing edge (``mbist_start`` in, ``mbist_busy`` and
  ``mbist_fail[3:0]`` out), with the same 4.333 ns budget as every lane
  signal port at the grade's period. The top's ports, pins, die and core
  are release 1.3's (sign-off's frozen check).
* each SRAM's BIST clock pin is a clock sink on its functional clock pin's
  net, so the clock report counts two pins a macro. The lane's latency is
  1.599 ns at the slow corner (release 1.5: 1.593 ns), and over the four
  placements the lanes' means lie up to 0.062 ns behind the top's (run
  release_1_6).
* the AHB ports' input capacitance. Their buffers sit next to the pins at
  the north end of the channel (in the build of record port_buffers_1
  within 178 um, with no AHB input over 0.039 pF). The top's timing models
  read every port within 1.8 ps of flat timing (run release_1_6).
* scan chain lengths:

  ==========  =================  ===========  ===========
  Chain       Domain             Release 1.5  Release 1.6
  ==========  =================  ===========  ===========
  0 to 15     lanes              688 or 689   706 or 707
  16          ``clk_core``       978          1,027
  17          ``clk_core``       978          1,027
  18          ``clk_core``       979          1,027
  19          ``clk_ahb``        247          275
  ==========  =================  ===========  ===========

* the spare groups, listed below

The SoC fills release 1.6 as it fills release 1.5.

.. include:: spare_groups_mbist.rst
