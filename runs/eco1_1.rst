ECO 1 layout runs
=================

The first ECO's stages on release 1.1's routed top, in the working copy
before release 1.2, each judged by the flow's own reports and by sign-off's
layout and timing groups (``signoff run signoff/sad_top_eco1.toml --only
...`` with its own output folder). The change's cells came from synthesis of
``eco/eco1_logic.sv`` alone (207 cells, 54 of them registers), and the
register names from synthesis of the patched top. Every stage of the ECO
takes seconds: the cells, placement, clock leaves and chains 1 s, the
incremental route 5 s and the repairs with their route 7 s, on 4 to 8
threads.

Clock leaves
------------

The first two runs joined every new register to the nearest clock leaf with
room, where a leaf was any net of a clock buffer with clock pins on it.

* Run 1 hung ``sad_high`` on a net of the core trunk that drives a clock
  gate and four buffers, so it was clocked 0.711 ns ahead of the top's mean
  (2.097 ns against 2.808 ns in the flow's clock report). A leaf is now a
  net with clock pins and no buffer on it.
* Run 2 put the 16 new bits of the core copy on the buf_2 leaves of the
  copy's own gate, eight to a leaf. Those leaves then reached their
  registers 0.15 to 0.27 ns later than before (the released bits moved from
  about 2.9 ns to 3.03 to 3.08 ns), and the core copy's new bits sat
  0.27 ns late. The design review had warned of the same effect on the
  gates' outputs (item E3).
* Run 3 gave a bank that grows by 16 registers a copy of its clock gate
  with new leaves of its own. With only ``sg13g2_buf_8`` leaves under the
  copy the new core bits came 0.175 ns early, on the budget's edge. The
  copy now repeats the buffers above the released gate's first leaf
  (``sg13g2_buf_4``), and the final stage sizes each new core leaf on the
  routed wires to bring its registers nearest the top's mean. It took
  ``sg13g2_buf_2`` for both, at -0.090 and -0.119 ns.

==========================  ======  ======  ======  ======
Flow's clock report (slow)  1.1     run 1   run 2   run 4
==========================  ======  ======  ======  ======
worst sink off the mean     0.137   0.711   0.547   0.138
top mean (ns)               2.798   2.808   2.807   2.805
==========================  ======  ======  ======  ======

A try to clock the gate copies from the nearest leaf of their clock port,
instead of their released gate's own clock net, put the core copy's
registers 0.167 ns late, since a leaf lies a gate and two buffers lower in
the tree than the net that feeds the released gate. It was dropped.

Sign-off's layout groups
------------------------

* Try 1 failed ``electrical``: seven inputs (``ahb_hwdata[2]`` to ``[7]``
  and ``[15]``), unread in release 1.1, now met logic with no port buffer.
  The ECO now puts a buffer on each, at its pin. It also failed ``frozen``:
  the repairs had resized six released cells, and two of them moved by one
  site. Released cells are now marked dont-touch during the repairs.
* Try 2 still moved ``rebuffer2073`` by one site (0.48 um) in the final
  stage. Try 3 held the released cells through the antenna repair of both
  routing stages and through the final legalizing, and moved it again:
  the repairs themselves legalize the buffers that they add, with the
  released cells free to move. Released cells are now held (locked) from
  before the repairs to the end of each stage, and try 4 moved none.
* Try 4 passed every layout and timing group, frozen included: 246 cells
  added, none removed, resized or moved, 740 nets routed again.

The first goal of 450 nets routed again counted only the nets that a new
cell touches. Try 1 rerouted 791: 238 new nets, 144 released nets whose
pins changed, and 412 released nets that the router ripped up and routed
again beside them without any change of their pins. The plan now counts the
router's neighbours too, and the goal is 850 (design review, item E9, and
the plan, section SAD limit interrupt).

==============================  =======  =======  =======  =======
Sign-off (frozen, goals)        try 1    try 2    try 3    try 4
==============================  =======  =======  =======  =======
cells added                     238      246      246      246
cells resized                   6        0        0        0
cells moved                     2        1        1        0
nets routed again               791      760      760      740
port buffers                    fail     pass     pass     pass
setup, func slow (ns)           +0.430   +0.674   +0.674   +0.643
hold, fast (ns)                 +0.041   +0.040   +0.040   +0.040
==============================  =======  =======  =======  =======

Try 3 came out as try 2, since the cell moved before the new locks took
hold.

Incremental global routing of the 365 touched nets first left 57 tracks
over, and rerouting them with their neighbours cleared it: the router's
final check found no marker in any try. The run table leaves the ECO's
overflow empty, since the router does not print the figure after that
reroute.

The worst setup path after the ECO is a new one: ``ahb_hwdata[2]`` (4.5 ns
budget) through its new port buffer at the north pins and 740 um of wire
to the read data register of bit 2, +0.643 ns, against +1.137 ns for the
worst path of release 1.1. Hold is release 1.1's worst path, +0.040 ns.
The ECO's DEF and GDS repeat byte for byte when the stages run again
(sha256 ``6fcd7cde...`` and ``ed6ce6f7...``).

Not checked here
----------------

These runs left out sign-off's function groups, which ran on the patched
sources separately, and the release bars. Both are in the release run
(``runs/release_1_2.rst``).

Repeated steps
--------------

The route-and-fill steps of the ECO's two routing stages repeat those of
the top's timing ECO (``flow/top/eco.tcl``), about 20 lines each. They
were not moved into one procedure, because that file builds release 1.1's
layout.
