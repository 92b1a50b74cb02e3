Top clock rounds that keep only their gains
===========================================

After its ECO the top runs clock rounds on extracted wires (stage
``10_clock``), which size the leaves of late sinks, size a parent for its
latest child and move a late gate's clock up its tree. In release 1.5 every
change of a round went to routing unjudged, and the worst top sink off the
top's mean, as the stage measures it, went 0.190, 0.193, 0.174 and 0.170 ns
over three rounds and 0.228 ns after five (run ``low_power_1``). Release
1.6 needs rounds that converge. We tried them on release 1.5's
``9_eco.odb`` in a copy of the release build, with ``VARIANT=low_power``
and the memory test's settings file given as ``TOP_SETTINGS``, on 4 layout
threads as at the release.

Keep mode
---------

``clock_round_keep 1`` in ``flow/top/settings_mbist.tcl`` turns it on. Each
change (a leaf's size, a parent's size with its children re-centred, a
gate's clock) is a router trial of its own: it is routed, extracted and
kept only if the worst sink of its own branch comes at least
``clock_round_gain`` (1 ps) nearer the top's mean and no top sink ends
further from the mean than the worst before it. Otherwise the trial is
taken back with its wires. Late leaves go furthest first. The rounds end
when one keeps nothing or leaves the worst sink no nearer, and at most
``clock_rounds`` (6) run. Each round prints one line at its start and one
at its end::

   clock round 1: worst sink 0.190 ns off the top's mean, 13 leaves over 0.150 ns
   clock round 1: 5 changes kept, 13 undone, worst sink 0.185 ns after routing, was 0.190
   clock round 2: worst sink 0.185 ns off the top's mean, 12 leaves over 0.150 ns
   clock round 2: 2 changes kept, 15 undone, worst sink 0.180 ns after routing, was 0.185
   clock round 3: worst sink 0.180 ns off the top's mean, 7 leaves over 0.150 ns
   clock round 3: 1 changes kept, 10 undone, worst sink 0.177 ns after routing, was 0.180
   clock round 4: worst sink 0.177 ns off the top's mean, 2 leaves over 0.150 ns
   clock round 4: 0 changes kept, 4 undone, worst sink 0.177 ns after routing, was 0.177
   clock rounds: worst sink 0.177 ns off the top's mean after 3 rounds

Two first forms judged the changes on the round's extracted wires before
routing, as the plan describes, and routed the round once at its end. One
kept a change only if it brought the level's worst sink nearer, and the
other if it brought its own branch's worst sink nearer without moving the
level's worst out. Both kept the re-sized parent of the late merger SRAM
registers (``clkbuf_3_3__f_clock_top6484``, its branch from 0.190 to
0.043 ns) and expected 0.188 and 0.189 ns, but after routing the round the
status mirror's bank (``u_status_mirror.u_handshake.held_data``, behind
``clkbuf_leaf_14__00390_``) read 0.194 ns. The re-centred branch had pulled
the top's mean 2.8 ps earlier, and the new routes had moved that bank
later, which no estimate on the old wires shows. Both forms took round 1
back and ended at the ECO's 0.190 ns. Judged on its own routed wires, the
same parent change is undone in round 1 and kept in round 2, after the
status mirror's leaves have come nearer. A branch that keeps its sizes is
routed again as well, since a new route alone moved late branches by up
to 5 ps.

Results
-------

The clock report and flat timing were run on each top with the same lane,
from the project's own extraction of both levels (no sign-off run, so the
figures differ from the release record's, which used sign-off's
parasitics: 0.158 ns there against 0.150 ns here for release 1.5's top).

=============================================  =============  ==============
Figure                                         Release 1.5    Keep mode
=============================================  =============  ==============
rounds                                         3 (fixed)      3, a fourth
                                                              kept nothing
worst top sink off the mean, stage (ns)        0.170          0.177
clock report, sink off its level's mean (ns)   0.150          0.127
clock report, skew, with derates (ns)          0.248, 0.522   0.241, 0.513
clock report, insertion (ns)                   3.013          2.990
flat setup / hold (ns)                         +0.461 /       +0.461 /
                                               +0.043         +0.032
stage setup / hold (ns)                        +0.067 /       +0.053 /
                                               +0.029         +0.018
hold cells                                     837, 2.47%     837, 2.47%
router markers, antenna violations             0, 0           0, 0
stage time on 4 threads                        28 s           3 min 15 s
=============================================  =============  ==============

The stage's own measure ends 7 ps worse than release 1.5's luckiest round,
but every round brings it nearer and the fourth finds nothing left to
keep. The clock report, over both levels, puts the keep mode's worst top
sink 23 ps nearer its mean than release 1.5's. Two runs gave the same log
and clock report, and the second's DEF is ``eb90728e...``.

With the mode off, the stage reruns release 1.5's rounds command for
command: ``make top-clock VARIANT=low_power`` with the changed script gave
``10_clock.def`` ``1e43dc9a...`` and the same ``10_clock.odb`` as the
release build, byte for byte.

Not checked
-----------

* Sign-off of the keep mode's top, and the clock report on sign-off's
  parasitics.
* Release 1.6's own top, which is not laid out yet. Its rounds will start
  from another ECO result.
* The scan shift and the hand-off on the new top.

Release 1.6
-----------

The keep mode builds release 1.6's top. On the variant's first tops the
rounds started from a worst sink 0.607 ns off the top's mean and ended at
0.173 to 0.185 ns, with 60 and 58 changes kept in the first round: each
SRAM's BIST clock pin had a leaf of its own, and the merger's BIST pin
came 0.19 ns late, which no round could move. Once both levels put the BIST
pin back on its functional clock net (the plan, section Memory test), the
rounds of run ``release_1_6`` began at 0.178 ns, kept 3 changes and undid 5
in the first round, reached 0.142 ns, and found no leaf over 0.150 ns in
the second. The level offset step that follows them in keep mode brought
the lanes from 0.070 to 0.012 ns off the top's mean. The clock report of
the release reads 0.123 ns and 0.030 ns on sign-off's parasitics.
