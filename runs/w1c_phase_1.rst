W1C trials at any clock ratio
=============================

Release 1.3 fails sign-off only on the testbench's run ``test=regs`` and
the checks that need it (``runs/grade_1.rst``). The run's W1C race trials
took the event edge of a first trial and expected every later trial to
repeat it, which holds only where the two clocks come back to one phase
(7.5 and 6.0 ns against 10 ns, not 7.0 or 6.666 ns). Every clear gave the
outcome that its own trial's edge called for, so the fault lies in the
testbench.

We wrote the change as ``tb/w1c_phase.patch``, made by ``git diff`` from the
project root. It changes ``tb/sad_tb.sv`` and the testbench hunk of
``eco/eco1.patch`` and nothing else, and it is not applied, since ``tb/``
and ``eco/`` hold the locked testbench. The runs below apply it to scratch
copies of the committed files (``make w1c-phase-bench``, ``make
w1c-phase-signoff``, ``make w1c-phase-signoff-before``, ``make
w1c-phase-mirror``). The bench matrix and the sign-off set ran at commit
949f465 in a fresh clone, the sign-off set without the patch at 741bcbe
and the mirror bench at ce6c26a. The first two had run at 514e7d9 too,
before the reset phase guard was narrowed to leave a call before a clock's
first edge alone, with the same verdicts, figures and messages.

The change went into the testbench at ``1667d64``, and release 1.3 was
signed off there (``runs/release_1_3.rst``). The targets above that
worked on copies are gone. The bench at other core periods and the mirror
bench stay as ``make bench-periods`` and ``make mirror-latency``
(``runs/checks.rst``, section Other clock ratios).

The change
----------

* Each trial is judged against its own event edge S, read from the first
  ``clk_ahb`` edge that samples ``irq`` high (S+2). The clear under test
  cannot move that edge, because the event wins a tie and a clear before S
  leaves the bit to the event. The outcome rule is the interface's: the bit
  ends set when the clear takes effect on or before S.
* Every trial must see its event, and must see it within 32 ``clk_ahb``
  cycles of the port transfer behind it (the short line's last beat, or the
  word above the SAD limit), as the interface specification states.
* A trial's S may differ from the first trial's by at most the status
  mirror's spread, 6 + ceil(6 Tc / Ta) edges (below).
* The sweep issues clears from two edges before the first trial's S to
  three after it, as before, and then adds trials, each aimed at an edge
  drawn from those seen, until clears at -2, -1, 0 (the tie), +1 and +2
  edges from a trial's own S have all been seen. It fails after 24 added
  trials. Trials now start at any ``clk_ahb`` edge instead of every third.

The search for other assumptions about the ratio in ``tb/`` found three
that go wrong between 6.0 and 7.5 ns, and one fault that is not about the
ratio. The patch fixes all four:

* ``start_up`` released ``rst_ahb_n`` after four ``clk_core`` cycles, which
  below 6.23 ns is only three ``clk_ahb`` edges. It now waits for the third
  ``clk_ahb`` edge, so that reset_min starts from four edges at any period.
* reset_min's core-reset sweep converted ``clk_ahb`` cycles to ``clk_core``
  cycles with 4/3, the ratio at 7.5 ns only, and ended before the
  handshake's last core-side phase at 6.0 ns. It now uses the periods.
* A random reset phase drawn from an edge of the other clock can land
  exactly on an edge of its own clock on the 1 ps grid, where the order of
  processes decides what that edge sees. Counted over every phase draw and
  start edge, not simulated, that is 1.3e-4 of such core resets at
  6.666 ns and 0.4% of such AHB resets at 7.0 ns. Such a phase is now moved
  0.1 ns.
* ``release_ahb_reset`` set the release in the time step of the bus
  model's edge, and the bus model took it on that edge, so every AHB reset
  of reset_min held 3 ``clk_ahb`` edges, below the minimum of 4, at every
  period. The release is now set 0.1 ns after the edge.

A bench with counting lines added (not kept) showed that at 7.5 ns the
first three fixes change no stimulus: the phase guard never moved a reset
in the 12 runs at the four periods, the start-up wait ran only at 6.0 ns,
and the sweep's steps are the same at 7.5 ns. reset_min's AHB resets went
from 3 edges to 4 at every period, and the start-up reset at 6.0 ns from 3
to 4.

These stay as they are, since the patch may change only ``tb/sad_tb.sv``:

* ``tb/run.sh`` runs the bench at 7.5 ns only. The bench matrix below runs
  it at the other periods.
* ``tb/top_units/tb_cdc.sv`` runs ``clk_core`` at 7.5 ns and draws the AHB
  period from 8 to 12 ns, so periods from 6.0 to 6.25 ns against 10 ns are
  not covered there. The grade's 6.666 ns is.
* ``tb/xreset/xreset_tb.sv`` runs at 7.5 ns, where no rising edges of the
  two clocks meet. At 6.0 ns they would, every 30 ns.
  Correction: it ran at 8 ns, where no rising edges meet either, as run
  ``runs/xreset_period_1.rst`` (at ``8825972``) read.
* The comment of the CTRL overlap check derived its bound from 7.5 ns. The
  bound holds with at least one cycle to spare for any ``clk_core`` period
  from 5 to 10 ns, and the patch rewrites the comment in cycles.

The status mirror's spread
--------------------------

The interface specification (section Status mirror latency) derives
3 Ta + Tc < S - E <= 10 Ta + 6 Tc from the mirror's handshake, where E is
the ``clk_core`` edge that registers the event. A trial queues its line at
a fixed ``clk_ahb`` edge, so E moves by up to one core period between
trials, and S by at most 6 + ceil(6 Tc / Ta) edges: 10 at 6.0 and
6.666 ns, 11 at 7.0 and 7.5 ns.

``make w1c-phase-mirror`` simulates the mirror alone in the team's
simulator with 20,000 events at random core edges, at three ``clk_ahb``
phases for each period, and fails outside the derived bounds. The widest
of the three phases:

==========  ====================  ====================  ==============  =============
clk_core    S - E measured (ns)   S - E derived (ns)    edges measured  edges derived
==========  ====================  ====================  ==============  =============
6.0 ns      38.100 to 117.500     36.000 to 136.000     4 to 12         4 to 14
6.666 ns    36.669 to 116.667     36.666 to 139.996     4 to 12         4 to 14
7.0 ns      37.200 to 131.000     37.000 to 142.000     4 to 14         4 to 15
7.5 ns      41.450 to 129.350     37.500 to 145.000     5 to 13         4 to 15
==========  ====================  ====================  ==============  =============

The lower bound is met within 3 ps at 6.666 ns. The upper bound is not
reached, because the four waits of a handshake are not all at their
longest at once. In the testbench's trials S moved by at most one edge.

Bench at four periods
---------------------

``make w1c-phase-bench`` lays a copy of the committed files and one with
the patch, makes the first ECO's patched copy in each (the bench of
``sad_top_eco1`` and the grade), builds both benches of both copies as
sign-off builds them, and runs them. It also checks that ``rtl/``,
``model/`` and ``tests/cases/`` are the same byte for byte in both copies
and in both patched copies, and that the patch changes only the two files.
72 runs, 28 min 43 s with four jobs beside a CI run, every one as
expected::

    scope: the patch changes eco/eco1.patch, tb/sad_tb.sv; rtl, model, tests/cases are the same in both copies and both patched copies
    before/own                               test=regs                             6.666  FAIL  FAIL  ok  7 failures, first: BENCH FAIL at 47745.2 ns: W1C race: trial not repeatable, event at edge 76 against 75
    after/patched                            test=regs,sad_high                    6.666  PASS  PASS  ok  line_error 6 trials, 1 on the tie, spread 10; sad_high 6 trials, 1 on the tie, spread 10
    bench matrix: all 72 runs as expected

Run ``test=regs`` (``test=regs,sad_high`` in the patched bench), before and
after the change:

==========  ===============  ===============  ====================  ====================
clk_core    own, before      own, after       patched, before       patched, after
==========  ===============  ===============  ====================  ====================
6.0 ns      pass             pass, 9 trials   pass                  pass, 6 and 16
6.666 ns    7 errors         pass, 6          12 errors             pass, 6 and 6
7.0 ns      1 error          pass, 9          3 errors              pass, 7 and 8
7.5 ns      pass             pass, 6          pass                  pass, 6 and 6
==========  ===============  ===============  ====================  ====================

"Own" is the testbench in ``tb/`` (configurations ``sad_lane``,
``sad_top`` and the compact ones), "patched" the first ECO's copy of it
(``sad_top_eco1`` and the grade). The trial counts are those of the sweep, for
line_error and then sad_high; every event had at least one trial on the
tie. The other eleven runs of each bench pass at 6.666 and 7.5 ns after the
change.

Sign-off on the patched copy
----------------------------

``make w1c-phase-signoff`` builds what the configurations read (the tops'
power grid stages for their supply sources, the first ECO's patched copy,
the grade at both levels) in a copy with the patch, removes the six rows of
``tb/pending`` that name the patch, and runs sign-off's design, bench,
coverage and mutant groups of every configuration whose bench changes, with
the gate-level group for the grade, on the grade's own netlists. The
grade's layouts in that copy are release 1.3's byte for byte (lane DEF
``171cbd12``, GDS ``2580e8db``, top DEF ``52bd4798``, GDS ``b118fa98``).
17 min 53 s, 7 of 7 configurations pass every group.
``make w1c-phase-signoff-before`` runs the same set on a copy without the
patch.

=================  ====================  ==============  ================  =============  ======================
Configuration      Without the patch     With the patch  Lines / branches  Mutants all /  Release run
                                                                           control
=================  ====================  ==============  ================  =============  ======================
sad_lane           all pass              all pass        99.2% / 99.1%     29 / 20        99.2 / 98.2, 29 / 19
sad_top            all pass              all pass        99.7% / 98.8%     30 / 19        99.7 / 98.8, 30 / 19
sad_lane_compact   all pass              all pass        99.2% / 99.1%     29 / 20        99.2 / 98.2, 29 / 19
sad_top_compact    all pass              all pass        99.7% / 98.8%     30 / 19        99.7 / 98.8, 30 / 19
sad_top_eco1       all pass              all pass        99.7% / 98.9%     30 / 19        99.7 / 98.9, 30 / 19
sad_lane_150mhz    design only, 4 open   all 5 pass      99.2% / 99.1%     29 / 20        not measured
sad_top_150mhz     design only, 4 open   all 5 pass      99.7% / 98.9%     30 / 19        not measured
=================  ====================  ==============  ================  =============  ======================

Without the patch (``make w1c-phase-signoff-before``, 14 min 17 s) the five
configurations at 7.5 ns give the same figures, the same uncovered lines
and branches, and the same mutants caught. Two of the top's mutants are
caught another way with the patch: 19 fails ``test=lengths`` where it hung
before, and 32 fails ``test=reset_min`` where ``test=backpressure`` caught
it before. The grade's two configurations stand open in bench, coverage,
mutants and gatesim on run ``test=regs``, as ``tb/pending`` lists them. The
change therefore keeps every score and closes the grade's open rows.

The release column comes from the release runs of releases 1.0 to 1.2
rebuilt at 9d47e0d: ``sad_lane`` and ``sad_top`` from 1.0, the compact pair
from 1.1, and ``sad_top_eco1`` from 1.2, whose lane is the compact one. A
release run leaves out the lane's own bench (``lane_bank_tb``), which alone
catches lane mutant 92 and reaches the lane's branches that are missing
there, so the lane's 20 of 20 and 99.1% are not a gain of the change. The
survivors are the releases' own: lane mutant 3 (an SRAM wrapper's write
enable stuck at 1) and top mutant 90 (``result_out`` without a reset). All
runs of a bench take 2.4 to 3.9 s of simulation together.

Seeded faults
-------------

The bench matrix replaces the INT_STATUS update of ``ahb_regs.sv`` in a
copy of each bench's RTL, on the side with the patch, and runs
``test=regs`` at 6.666 and 7.5 ns. Each fault is killed by the W1C trials
in all four of its runs (two benches, two periods):

======================  ================================================  ==========================================
Fault                   Change                                            First failure
======================  ================================================  ==========================================
clear wins the tie      ``(int_status | events) & ~clear``                line_error not seen with the clear issued
                                                                          at 74 (6.666 ns) and 73 (7.5 ns)
clear one edge late     the clear is registered once before it applies    clear at edge 76 lost the line_error event
                                                                          of edge 76 (75 at 7.5 ns)
event dropped in clear  events are dropped during an INT_STATUS write's   line_error not seen with the clear issued
                        data phase                                        at 74 (73 at 7.5 ns)
======================  ================================================  ==========================================

In the patched bench the sad_high trials fail as well wherever the run
reaches them; at 7.5 ns the bench's error limit ends two of the runs in the
line_error trials.

Seen to fail
------------

* The bench matrix with a patch that only rewords a failure message, so
  that the trials stay as they were: 4 unexpected of 72, run ``test=regs``
  at 6.666 and 7.0 ns in both benches.
* Its scope check with a patch that also rewords the first line of
  ``rtl/lane/lag_unit.sv``: ``rtl/`` differs in both pairs of copies, and
  the patch changes three files.
* The sign-off set, twice: in a first run on the patched copy the
  grade's groups failed on the open rows that the change had made stale
  (``nothing fails under the pending row ...: remove the row``), which led
  to removing the rows that name the patch in the copy; without the patch
  the grade's groups stand open on run ``test=regs`` and the set ends
  ``5 of 7 configurations pass every group``.
* The comparison of the grade's layouts with ``--layouts-only`` on a copy
  whose top DEF had one line added: ``9_eco.def: sha256 2b80d56a, NOT as
  release 1.3``.
* ``make w1c-phase-mirror`` on a mirror that presents events one
  ``clk_ahb`` edge early: S - E from 31.45 ns against the bound of 37.5 ns
  at 7.5 ns, ``MIRROR FAIL``.

Not done
--------

* The patch is not applied to ``tb/``. Release 1.3 stays not signed off
  until the testbench's lock holds it, and its sign-off then needs the full
  run of both levels with ``--release``. The rows in ``tb/pending`` name the
  patch.
* A whole sign-off of the grade with the patch was not run, only the groups
  above. The patch changes no RTL, constraint or script, and the grade's
  layouts in the patched copy are release 1.3's byte for byte, so the other
  checks judge the same files as release 1.3's run did.
* The mirror bench covers one event at a time. The testbench's trials
  cover events that meet a clear, and the interface's other rows where
  requests meet are unchanged.
