Lane placement 1
================

The first placements of ``sad_lane``, on the RTL at ``21ec7d4``, from
synthesis through the floorplan, pins, power grid, scan flop swap, timing-driven
global placement, scan stitching by location and detailed placement. Timing is
the slow corner with ideal clocks and estimated wires, in the functional mode
unless named otherwise. Run D is the flow at the commit of this record. Runs A
and B differ from C only in the file that the flow sources after the
constraints (``tools/``).

Outline
-------

The floorplan script derives the outline from the synthesized netlist::

   cells                 17297 instances, 259,163 um2
   SRAMs                 4 x 596.48 x 118.78 um = 283,400 um2
   core needed           (259,163 + 283,400) / 0.54 = 1,004,746 um2
   core width            2 x 596.48 + 2 x 20.0 halo + 300.0 corridor -> 1533.12 um
   core height           1,004,746 / 1533.12 -> 657.72 um (174 rows)
   die (derived)      1542.72 x 672.84 um, core 4.8 um in at the sides, 7.56 um at top and bottom
   utilization           53.8% of the core

The south row sets the width: two SRAMs flush with the side edges and the
300 um pin corridor between their halos. The height then follows from 54%
utilization, rounded up to whole rows. The lane is lower than the first
estimate of 840 um because synthesis gave 17,297 cells against the planned
19,000. The outline is not frozen yet (``lane_outline`` is empty in the
settings).

Findings
--------

**Views.** The first early sign-off run could not read the placed DEF::

   ERROR placement    0 of 1 items passed, 1 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow had read the PDK's technology LEF, which names the TopVia1 rule
``viaTop1Array``. Sign-off reads the flow platform's LEF, where the same rule
has another name. The flow now reads the platform's LEF and Liberty files.

**Port budget.** The next early run failed the ``sdc`` check on every port::

   fail input_delay/func: cfg_center_limit[0], ... and 108 more: no [[timing.port]] gives input_ns (the SDC has [0, 4.75] ns as written at slow_1p08V_125C)

The locked lane limits have no port entries, so the lane's own budget (4.75 ns
outside in the functional mode, 40% of the period in shift, ``sg13g2_buf_4``
drivers and 20 fF loads) now stands in ``signoff/sad_lane.toml``.

**Sign-off's reading.** Run A read +0.587 ns by the placer's own estimate.
With placement and repairs aimed at sign-off's timing (run B) the worst path
moved from the compare tree into the search-center loop and read +0.841 ns.
The aim also left the input ports without buffers, which sign-off asks for::

   [INFO RSZ-9991] 110 ports get no buffer here: the constraints give their delay and driver, ...
   [INFO RSZ-0027] Inserted 0 sg13g2_buf_1 input buffers.

Run C keeps the port buffers under the aim, for +0.749 ns and 239 more cells.

**SRAM output capacitance.** Every SRAM data output shows a capacitance
violation at placement::

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 192 driver(s), such as g_bank\[0\].u_reference.u_macro/A_DOUT[24].

The SRAM's Liberty gives ``A_DOUT`` a limit of 6.4e-14 pF, while its load
table reaches 0.064 pF, so the limit is 64 fF written in farads. The SDC
now holds these pins to 64 fF and ``signoff/sad_lane.toml`` lists them under
``[[timing.macro_pin]]``. The flow's timer keeps the Liberty limit, so the 192
warnings remain in the placement log.

In runs A to C the repairs answered that limit with a buffer on every SRAM
read bit, between the macro pin and its output register, where the plan
allows nothing::

   - _00001_ ( g_bank\[1\].u_tracking.u_macro A_DOUT[0] ) ( rebuffer3578 A ) + USE SIGNAL ;

The placement stage now marks the SRAM output nets as not to be touched. Run
D has no buffer there, 180 fewer cells, and +1.23 ns on the SRAM read path
against +1.16 ns in run C. The worst path stays in the search-center loop,
at +0.665 ns on another placement.

**Lost scan ports.** One run stopped in scan stitching::

   scan chain 0: 613 flops, ...
   Error: place.tcl, 14 no port scan_out[1]

Under the aimed repairs one tie cell served all four scan outputs. The stitch
script removed that tie net with chain 0, and the other scan output ports went
with it. It now disconnects each port alone and removes the tie cell only with
its last load. Each chain is now also traced back from its scan output to its
scan input after stitching, and the trace was seen to fail on a chain with
one scan input opened.

Figures
-------

===  ==========================================  ========  ===  ======  =========  ======  ==========
Run  Flow                                        WNS (ns)  TNS  Hold    Instances  Cells   Area (um2)
===  ==========================================  ========  ===  ======  =========  ======  ==========
A    placer's own estimate                       +0.587    0    -0.661  19,904     19,900  312,621
B    A aimed at sign-off                         +0.841    0    -0.674  20,149     20,145  318,402
C    B with the port buffers kept                +0.749    0    -0.670  20,388     20,384  318,815
D    C without buffers on the SRAM outputs       +0.665    0    -0.682  20,208     20,204  317,513
E    D on the RTL at ``a2f25d1``                 +0.991    0    -0.668  20,689     20,685  330,019
F    D on the RTL at ``4ece5d3``                 +0.657    0    -0.668  20,245     20,241  324,571
===  ==========================================  ========  ===  ======  =========  ======  ==========

Run E took the RTL that shortened the loop and compare paths (17,647 cells
and 2,562 registers at synthesis). Its outline grew to 1542.72 x 684.18 um,
and its worst path moved into the lag units, from a difference register to
the accumulator (``g_lag[6].u_lag.difference[0][1]`` to
``g_lag[6].u_lag.sad[17]``, 34 cells). It passed the same checks as run D.

Run F took the RTL that clears each accumulator a cycle ahead of a depth's
first sum (17,412 cells and 2,561 registers). Its outline is 1542.72 x
680.40 um. The worst path stays in the lag units, now 30 cells from
``g_lag[6].u_lag.difference[0][0]`` to ``g_lag[6].u_lag.sad[17]`` at
+0.657 ns, and shift mode reads +17.152 ns. Besides the checks of run D,
sign-off's ``structure``, ``equiv``, ``rtl``, ``placement``, ``grid``,
``macros`` and ``crossings`` passed on its synthesized netlist and placed DEF
(``-D layout=5_place``). A first ``rtl`` run had failed on 289 registers
because the placed lane was older than the RTL, and ``structure`` on
``test_mode``, which the lane reads nowhere and which is now listed under
``[[allow]]`` with its reason.

Instances include the four SRAMs. Cells and area count standard cells, tie
cells and port buffers included.

Run D in detail:

* synthesis: 17,301 cells with the SRAMs, 2,453 registers, 542,487 um2
* placed: 20,204 standard cells, 317,513 um2, 60.1% of the core with the SRAMs
* worst functional setup slack +0.665 ns, TNS 0, the target being -0.375 ns
* worst shift setup slack +17.328 ns, on the scan enable tree
* worst hold slack -0.682 ns, the SRAM data inputs from ``beat_data``, before
  any hold repair
* scan chains of 613, 613, 613 and 614 flops, every flop on a chain
* run times: the whole ``make lane`` about 6 s at 4 threads, of which global
  placement 2.3 s

The worst setup paths all run through the search-center loop, from the last
compare level to the next depth's first reference address::

      slack cells  startpoint                                 endpoint
      0.665   41  u_compare.node_index[4][0][1]$_DFF_P_/Q    reference_address[0]$_DFF_P_/D
      0.728   41  u_compare.node_index[4][0][1]$_DFF_P_/Q    reference_address[3]$_DFF_P_/D
      0.742   41  u_compare.node_index[4][0][1]$_DFF_P_/Q    reference_address[1]$_DFF_P_/D

The reset tree from ``rst_core_n`` has +1.34 ns of recovery slack, and the
SRAM read data reach their output registers with +1.23 ns. Inside the 4.75 ns
port budget, the worst input path (``res_ready`` to ``u_result.in_ready``)
has +1.25 ns and the worst output path (``sts_error``) +1.39 ns.

Checks run on run D:

* sign-off's early run on the placed DEF: ``lock``, ``sdc`` (20 items),
  ``constrained`` (19) and ``exceptions`` (3) passed, ``placement`` N/A
* the placed netlist, scan chains included, proved equal to the RTL with
  ``scan_en`` held low
* macros inside the core, on the manufacturing grid and clear of each other,
  every supply pin connected, both supply nets whole, no constraint gap and no
  constraint that names a missing object
* the floorplan check on the placed DEF (``make lane-check``): utilization
  53.8% at synthesis, no cell in an SRAM halo, 187 signal pins in the south
  corridor on Metal2 and Metal4, SRAM orientations, signal layers up to
  Metal5, four chains traced through their buffers with every flop on one.
  It was seen to fail on a DEF with a pin moved to the north edge, one with a
  south SRAM turned R0 and one with a scan input opened.

The picture ``doc/sad_lane_place.png`` is from run D, made by
``make doc/sad_lane_place.png``.

Not checked
-----------

* No clock tree, hold repair, routing, extraction, fast corner or IR drop was
  run, so every slack above is an estimate with ideal clocks.
* The SRAM outputs' 64 fF limit is not checked by the flow's timer, and
  sign-off's reading of ``[[timing.macro_pin]]`` is not yet seen in a full run.
* The scan chains were traced in the database, not shifted in simulation.
