ECO 2 layout runs
=================

The second ECO's stages on release 1.3's routed top, in the working copy
before release 1.4, judged by the stages' own reports, by sign-off's logic,
layout and timing groups (``signoff run signoff/sad_top_eco2.toml --only
...`` with its own output folder) and by the project's checks. Every stage
takes seconds on 4 threads: the netlist and taps 5 s, the wiring 1 s, the
incremental route 2 s, the final database 3 s and each mode's timing
session about 10 s. The stages are deterministic: every run gave the
final DEF ``9724d91a...``.

Wiring
------

* The first wiring run stopped at ODB-0370: release 1.3's spare gates are
  dont-touch, so their pins could not be moved off the tie nets. The stage
  now clears the flag on the cells that it takes, wires them and sets it
  again, and clears and restores it on each tie net for the moment of the
  disconnect.
* The second run took the flop's reset from the nearest core register with
  room, filtering out only spare tie nets, and stopped because the nearest
  chain register's scan enable net (``net1005``) already had 8 loads. Both
  choices now go by root and room: the reset net must come from the same
  root as ``sad_high``'s (``_05268_``, the core reset after its
  synchronizer and bypass), and the scan enable net from the ``scan_en``
  port through buffers, each with fewer than 8 loads. The run took
  ``net3357`` (7 to 8 loads) and ``net1023`` (2 to 3).

::

   eco2: part run takes spare_spine_16, 122.5 um from (2160.4, 969.6) on average
   eco2: part id takes spare_spine_12, 117.9 um from (1507.0, 988.5) on average
   eco2: accept _04961_, !above _04968_, last net2210, single-word event _04969_
   eco2: spare_spine_16_sdfrbpq_1_0 ahead of u_config.dst_data\[12\]$_DFF_PP1_ on chain 18
   scan chain 18: 979 flops on clk_core
   eco2: 18 nets gained or lost a pin
   router markers 0, wiring faults 0, antenna violations 0
   eco2: 68164 cells, none added, moved or changed

Timing
------

The first final stage timed the shift mode by reading the shift
constraints into the functional session. The functional case analysis of
``scan_en`` stayed in force, so the reused flop's scan enable showed no
timed path in either mode. The design review found the same gap from the
reports (item H4). Each mode is now timed in a session of its own, with a
line for every new net and for each pin that the change joined or loaded,
and the flop's scan enable is timed in shift at +14.818 ns (slow setup)
and +2.807 ns (fast hold).

==========================  ===========  ===========
Top, stage's own reports    Release 1.3  ECO
==========================  ===========  ===========
func slow setup WNS (ns)    +0.178       +0.178
func fast hold WNS (ns)     +0.035       +0.035
shift slow setup WNS (ns)   +0.099       +0.099
worst new setup (ns)                     +0.899
worst new hold (ns)                      +0.136
==========================  ===========  ===========

The shift-mode setup of +0.099 ns here is the stage's own figure, on the
core reset into ``u_merger.slot_count[53]``, and the same on release 1.3's
database read in the same way. Sign-off read +0.188 ns there in release
1.3.

Sign-off's groups before the testbench
--------------------------------------

With the testbench change still in progress, sign-off ran every group
that needs no bench on the ECO's layout (``--only size,equiv,rtl,
structure,crossings,frozen,placement,macros,grid,routing,antenna,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``).
All passed but ``goals``, which found no bench figure to judge::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        48 of 48 items passed
   ERROR goals        5 of 6 items passed
   figures: ... setup_slack_ns=0.177 hold_slack_ns=0.03085 ...
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 21

Equivalence proved the ECO's netlist, with the reused spare flop in place
of the synthesized ``previous_high``, against the synthesis of the
twice-patched RTL, and the RTL check matched it to the RTL.

Base layers
-----------

The project check ``base_layers`` compares every GDS layer of the top that
the router does not write, by the kit's stream map, with release 1.3's
GDS. On the ECO's layout all nine layers below the metal were equal, and
the metal and via layers differed by these XOR areas: Metal2 60.1 um2,
Metal3 106.1, Metal4 84.3, Metal5 73.8, Via1 0.6, Via2 3.3, Via3 0.9 and
Via4 0.4 um2 (Metal1 gained five shapes inside its old ones). It failed
on a copy of the ECO's GDS with one 0.5 um square added to Activ::

   CHECK base_layers FAIL layers below the metal differ: 1/0 (4610644 to 4610645 shapes, 0.178 um2 differ)

A first version read each layer flat and took 10 minutes. It now reads
hierarchically, so each cell is compared once, in 1.5 minutes.

Its first version also freed each layout before comparing it, so every
layer read empty and the check passed with no metal change listed. The
listing of unchanged metal gave it away before the failing copy was tried,
and the layouts are now kept for the comparison.
