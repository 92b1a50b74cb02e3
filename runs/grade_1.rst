150 MHz grade, first runs
=========================

The first runs of ``VARIANT=150mhz`` in the working copy before release
1.3: both levels from the patched copy of release 1.2's sources at a
``clk_core`` of 6.666 ns, judged by the flow's own reports and by full
sign-off runs. Each level takes about 40 s from synthesis to GDS on 4
threads.

Flow runs
---------

* Run 1 had neither decap nor spare cells. Both levels met the new period
  at once: the lane's worst path, the compare tree from ``lag_rank`` into
  ``u_compare.node_key``, kept +0.282 ns, and the top's, the fit arbiter into
  a result skid's clock gate, +0.103 ns. The lane's ``res_ready`` path and
  the SRAM reads came out above +0.4 ns under the lane's new port budget of
  4.333 ns.
* Run 2 added the spare groups after the scan chains and the decap before
  detailed routing, with the decap valued at its bare oxide capacitance
  (44 fF a ``decap_8``). Neither moved the timing by more than the flow's
  own noise. Every spare cell stayed through the repairs, and the ECO
  stages kept every decap cell.
* Run 3 took the device model's 35.5 fF (design review, item G6), so the
  same capacitance needed more cells.

==========================  =======  =======  =======  =======  =======  =======
Flow's report after the     lane 1   lane 2   lane 3   top 1    top 2    top 3
ECO stage
==========================  =======  =======  =======  =======  =======  =======
setup, slow (ns)            +0.282   +0.230   +0.227   +0.103   +0.344   +0.276
hold, fast (ns)             +0.091   +0.098   +0.098   +0.057   +0.065   +0.067
decap cells                 0        3,464    4,293    0        2,036    2,562
decap area (um2)            0        40,425   50,094   0        25,217   31,320
spare groups / cells        0        29/551   29/551   0        23/437   23/437
router markers              0        0        0        0        0        0
==========================  =======  =======  =======  =======  =======  =======

The build of release 1.2's routed top for the frozen check, after the
constraints took the core period as a variable and the layout scripts
gained the decap and spare steps, gave the released DEF byte for byte
(sha256 6fcd7cde), and so did release 1.1's lane (0d6f2a7e) and top
(948456bd) on the way.

Sign-off
--------

* Lane, run 1's layout: 25 checks passed, setup +0.365 ns and hold
  +0.089 ns. It failed ``bench``, ``gatesim``, ``coverage`` and
  ``mutants``, all on the testbench's run ``test=regs`` (below), and
  ``record``, which wanted a first row in ``runs/signoff.csv``.
* Lane, run 3's layout, first try: ``rtl``, ``structure``, ``equiv`` and
  ``crossings`` stopped on the netlist, because each tie cell of a spare
  group drove a net of its own name, which Verilog does not allow::

    ERROR: Cannot add cell `\spare_control_00_tie_high_0' because a signal
    with the same name was already created

  The tie nets are now ``spare_<region>_<nn>_low_<k>`` and ``_high_<k>``.
* Lane, run 3's layout, second try: 25 checks passed, setup +0.326 ns and
  hold +0.096 ns, DRC clean with 4,293 decap cells (rule M1.b included),
  equivalence and structure clean with the spares in the netlist. The same
  four checks failed on run ``test=regs``.
* Run 6's layouts, with ``tb/pending`` in place: ``SIGNOFF OPEN`` at both
  levels, the lane with 25 checks passed (setup +0.353 ns, hold
  +0.095 ns), the top with 26 (setup +0.177 ns, hold +0.031 ns, frozen
  check passed against release 1.2's routed top), open only on the rows of
  ``tb/pending``. Run 6 has 4,294 decap cells in each lane and 2,505 in the
  top. The release run repeated these layouts byte for byte
  (``runs/release_1_3.rst``).

Clock closure
-------------

The project checks on run 3's sign-off parasitics failed flat hold by
23 ps, on ``u_iq_east.q`` into ``iq_out`` at the fast corner. The output's
minimum delay counts from the mean clock arrival over both levels, and the
lanes came 0.077 ns (slow) and 0.106 ns (fast) after the top's mean, so the
east IQ registers sat early against that mean. The lane's own latency was
1.641 ns at the slow corner, against the 1.6 ns that the top's tree is
built for.

* Run 4: the lane's ECO had sized its latency trunk to 1.597 ns on the
  extracted wires of the fill stage, with a ``sg13g2_buf_2`` last on the
  trunk, driving the tree's root net. The ECO then routes the nets of every
  resized cell again, and the root net's new route moved the latency to
  1.641 ns. The grade's trunk now keeps to ``buf_4``, ``buf_8`` and
  ``buf_16``, and the lane came out at 1.574 ns before and after the route.
  The top built on it had a new tree, in which routing left the fit unit's
  write bank, below its clock gate, 0.203 ns after the top's mean in the
  flow's report (0.176 ns in the check's extraction, over the 0.175 ns
  budget).
* Run 5: the top's ECO, given a limit of 0.1 ns in the grade's settings,
  sizes the buffers above every sink further than that from the mean, from
  the root of each branch down, to bring the mean of the sinks below each
  nearest the top's mean. That left 0.186 ns, because the gate
  (``sg13g2_slgcp_1``, the only size) and its two levels of buffers remain.
  A gate whose bank stays late then takes its clock from the net one level
  higher in the top's tree, if that brings the bank nearer the mean. The
  write bank's gate moved up and its bank went from +0.102 to -0.062 ns.
  The choice rests on estimated parasitics of the changed net, since its
  extracted ones lack the new pin, so the final clock report judges the
  routed result.

=================================  =======  =======  =======
Clock, slow corner (ns)            run 3    run 4    run 5
=================================  =======  =======  =======
lane latency, flow's ECO report    1.641    1.574    1.574
worst top sink off the top's mean  0.126    0.176    0.109
lane mean off the top's mean       0.077    0.045    0.018
skew over both levels              0.238    0.284    0.190
skew with derates                  0.504    0.561    0.465
flat hold, fast corner             -0.023   +0.046   +0.063
=================================  =======  =======  =======

Run 3's column comes from sign-off's parasitics, runs 4 and 5 from the
checks' own extraction of the flow's layouts (``make checks
CHECK_BUILD=build/150mhz/checks_own``), before sign-off ran on them.

Global routing of the top
-------------------------

Run 5's top ended global routing 106 tracks over (compact top of release
1.1: 2), on 92 gcell edges in a stripe from x = 1,550 to 1,600 um and
y = 750 to 1,000 um, 60 um east of the die's middle across the lower half
of the spine: 77 edges of horizontal congestion (Metal3, Metal5), where the
IQ bus and the spine's east-west traffic cross, and 15 vertical. The
detailed router left no marker, but a top that ends global routing that far
over is a risk in any later change. Each try below ran the grade's top
through global routing from the same lane:

==============================================  ==================
Try                                             Overflow (tracks)
==============================================  ==================
run 5 as built                                  106
no spare cells                                  94
placement density 0.50 (0.55)                   88
Metal3 0.05 (0.1), Metal5 0 (0.05)              19
and Metal4 0.05 (0.1)                           5
==============================================  ==================

The spares are not the cause, and spreading the cells barely helps. The
grade's top now gives global routing more of Metal3, Metal4 and Metal5
(run 6), and the detailed router still leaves no marker. Run 6's flow
figures: setup +0.178 ns, hold +0.035 ns at the fast corner (``rf_data``
into ``u_ingress.spare_beat``, as in release 1.2), worst top sink 0.112 ns
off the mean and lanes 0.042 ns off it in the check's extraction.

The bench run test=regs
-----------------------

The run's W1C trials reset both domains at what the testbench takes for
one phase of the two clocks, find the edge at which an event sets its
INT_STATUS bit, and then repeat the same traffic with a W1C write issued in
each cycle around that edge. At 7.5 ns against 10 ns the clocks come back
to one phase every 30 ns, so each trial repeats the first cycle for cycle.
At 6.666 ns they never do in a simulator with 1 ps steps: the edges drift by
2 ps every 20 ns, and the synchronizers of the status mirror take an event
one ``clk_ahb`` edge later in some trials than in the first::

    BENCH FAIL at 47745.2 ns: W1C race: trial not repeatable, event at edge 76 against 75
    W1C race: line_error set at edge 75, clear issued at 74 takes effect at 76, INT_STATUS 00000001
    BENCH FAIL at 53564.6 ns: W1C race: clear at edge 76, after the line_error event of edge 75, left the bit set
    BENCH FAIL at 193130.7 ns: W1C race: trial not repeatable, event at edge 228 against 227

Read trial by trial, every clear gives the outcome that the event edge of
its own trial calls for. With line_error at edge 76, clears that take
effect at edges 73 to 76 leave the bit set and those at 77 and 78 clear it.
With sad_high at edge 228 (227 in one trial), clears at 225 to 227 leave it
set and those at 228 (in the trial that saw 227), 229 and 230 clear it. A
one-cycle spread in a crossing's latency is what asynchronous clocks give.

The same bench binary, built by sign-off, passes the run at 7.5 ns and at
6.0 ns, where the phases repeat every 30 ns, and fails it at 7.0 ns and
6.666 ns, where they do not:

==========  ===========================
period      run test=regs,sad_high
==========  ===========================
7.5 ns      pass
7.0 ns      3 failures
6.666 ns    12 failures
6.0 ns      pass
==========  ===========================

The grade keeps release 1.2's testbench unchanged, as its terms require, so
the run stays a listed miss in ``tb/pending`` at both levels, with the
gate-level runs of the same test and the coverage and mutant checks, which
need every run to pass. Release 1.3 is therefore not signed off. A
testbench that repeats each trial until it meets the first trial's phase,
or judges each clear against the event edge of its own trial, would remove
the miss. That is a change to the locked testbench and is left to its
owner.
