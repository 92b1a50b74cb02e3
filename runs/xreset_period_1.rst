Reset simulation at each release's core period
===============================================

The four-state reset simulation runs the top from X through both resets,
idle and with one line pair, and fails when a control output is unknown
after its reset. Its bench declares the core period as
``localparam time CORE_PERIOD = 7.5ns``. A ``time`` is an integer in the
bench's unit of 1 ns, so the simulator stored 8, and the bench ran
``clk_core`` at 8 ns with half periods of 4 ns. Releases 1.0 to 1.3 ran it
so: every released log reaches its idle line at 3244.0 ns, which is 400
cycles of 8 ns after the resets, and a copy of the committed bench with a
line added to print the time between two rising ``clk_core`` edges (not
kept) read 8.000 ns. Release 1.3's record states 7.5 ns, and release 1.3's
own period is 6.666 ns. Release 1.4's copy of the bench, changed by the
second ECO's patch, declares the period as ``realtime`` and ran at
6.666 ns.

The bench's comment that the two clocks never share an edge is wrong too.
The same copy, with lines added to report a change of both clocks in one
time step (not kept), found these shared edges in a whole run:

==========  ============  =====================================================
clk_core    Shared edges  Which
==========  ============  =====================================================
8 ns        795           every 20 ns, a falling ``clk_ahb`` edge with a rising
                          and a falling ``clk_core`` edge in turn
7.5 ns      995           every 15 ns, every second falling ``clk_core`` edge
                          with a ``clk_ahb`` edge
6.666 ns    1             both falling, at 11,118.888 ns
==========  ============  =====================================================

No two rising edges meet at any of the three periods. Every output is
sampled at a falling edge of its own clock, and the check passed at 8 ns
as it does below.

The fix
-------

``tb/`` and ``eco/`` hold the locked testbench, so the fix is the patch
``tb/xreset_period.patch``, made by ``git diff`` from the project root and
not applied (commit ``0c114d9``). It changes ``tb/xreset/xreset_tb.sv`` and
the sections of that file in ``eco/eco1.patch`` and ``eco/eco2.patch``,
and nothing else:

* The core period is a ``realtime`` taken from ``+period_ns``, which the
  main testbench reads too, and is 7.5 ns without it. The time scale is
  1 ns/1 ps, as in the second ECO's copy.
* A period whose half is not a whole number of the bench's time steps is
  refused before the clocks start, with no verdict.
* The bench measures the time between its first two rising ``clk_core``
  edges, prints it, and fails if it differs from the period asked.
* The clock comment states which edges the clocks share at 7.5 and
  6.666 ns.
* The first ECO's two hunks move down 29 lines. The second ECO's first
  hunk only sets the default to 6.666 ns, since the time scale and the
  ``realtime`` declarations are now in the released bench, and its ID
  hunk moves down 29 lines.

After the patch, ``eco1.patch`` and then ``eco2.patch`` apply to a copy
without offset or fuzz, and every byte of both outside the reset
simulation's section is unchanged. ``check-xreset`` now passes the
release's core period as ``+period_ns`` (commit ``8784f04``: 6.666 ns with
``VARIANT=150mhz`` or ``eco2``, 7.5 ns otherwise). The committed bench does
not read it, so ``make check-xreset`` on the RTL in this clone still ran
at 8 ns, with its idle line at 3244.0 ns.

Runs
----

``make xreset-periods`` (commit ``8825972``) copies the files committed at
``8825972``, applies the patch and each release's ECO patches after it,
checks the scope, and runs the reset simulation of each release on its RTL
and on the netlists that its release run's ``check-xreset`` read: the top's
netlist written from the final DEF and the lane's hand-off netlist. We
gave it the simulation folders of the five release builds made at
``6d8ef32``. The top DEF beside each netlist is the released one
(``00501998``, ``948456bd``, ``6fcd7cde``, ``52bd4798``, ``9724d91a`` for
1.0 to 1.4). All 11 runs went as expected, in 8.3 s::

    scope: the patch changes eco/eco1.patch, eco/eco2.patch, tb/xreset/xreset_tb.sv; each release's rtl, model, tests/cases and tb outside tb/xreset are the same with and without it
    == release 1.3, clk_core 6.666 ns
    netlist: clk_core period 6.666 ns, measured between the rising edges at 9.999 and 16.665 ns
    netlist: 2710.0 ns idle for 400 cycles, rf_ready 1
    netlist: ID 5ad00100, STATUS 00000020, SAD_LIMIT 0000ffff, 5 result words
    CHECK xreset PASS rtl=PASS netlist=PASS
    xreset periods: all 11 runs as expected

Each release before (its release run at ``6d8ef32``) and after (this run).
Samples are those of ``clk_core`` and ``clk_ahb``:

=======  ========  ==================  ==================  ===========  ===========  =======
Release  Level     clk_core before     clk_core after      Samples      Samples      Verdict
                                       (measured)          before       after        after
=======  ========  ==================  ==================  ===========  ===========  =======
1.0      RTL       8 ns                7.500 ns            1988, 1590   1989, 1491   PASS
1.0      netlist   8 ns                7.500 ns            1988, 1590   1989, 1491   PASS
1.1      RTL       8 ns                7.500 ns            1988, 1590   1989, 1491   PASS
1.1      netlist   8 ns                7.500 ns            1988, 1590   1989, 1491   PASS
1.2      RTL       8 ns                7.500 ns            1991, 1592   1992, 1493   PASS
1.2      netlist   8 ns                7.500 ns            1991, 1592   1992, 1493   PASS
1.3      RTL       8 ns                6.666 ns            1991, 1592   1994, 1328   PASS
1.3      netlist   8 ns                6.666 ns            1991, 1592   1994, 1328   PASS
1.4      RTL       6.666 ns            6.666 ns            1994, 1328   1994, 1328   PASS
1.4      netlist   6.666 ns            6.666 ns            1994, 1328   1994, 1328   PASS
=======  ========  ==================  ==================  ===========  ===========  =======

Every run after the change ended ``unknowns=0 data_unknowns=0 results=5``,
for example release 1.0's netlist::

    clk_core period 7.500 ns, measured between the rising edges at 11.250 and 18.750 ns
    3041.0 ns idle for 400 cycles, rf_ready 1
    ID 5ad00100, STATUS 00000020, 5 result words
    XRESET PASS samples=1989,1491 unknowns=0 data_unknowns=0 results=5

Releases 1.0 to 1.3 read ID 5AD0_0100 and release 1.4 5AD0_0101, and
releases 1.2 to 1.4 read SAD_LIMIT 0000_FFFF. Release 1.4's netlist log
equals its release run's line for line but for the new period line.

The eleventh run gives release 1.3's RTL a period of 6.667 ns, whose half
of 3.3335 ns the 1 ps steps cannot hold. The bench stopped at time 0 with
no verdict, and the run counts as refused, as expected::

    clk_core period 6.667 ns refused: its half period of 3.3335 ns is not a whole number of 0.001 ns time steps
    CHECK xreset FAIL rtl=FAIL(no verdict)

The target's own failures on bad inputs are in ``runs/checks.rst``,
section Reset simulation at each release's period.

Not done
--------

* The patch is not applied to ``tb/``, so ``check-xreset`` of releases 1.0
  to 1.3 still simulates at 8 ns. Once it is applied, the next release run
  of each variant must repeat its reset simulation.
* The target calls the check's script with the commands that make builds
  for ``check-xreset``, but does not write the top's netlist from the DEF
  again, since it reads the files of the release builds. ``make
  check-xreset`` with the patch applied was not run.
* The bench's second guard, which fails a measured period that differs
  from the period asked, never fired: any period that passes the first
  guard runs as asked, so it is unexercised.
* Only seed 1 was run. ``eco1-test-xreset`` and ``eco2-test-xreset``, which
  give no ``+period_ns`` and so take the default of their copy (7.5 and
  6.666 ns), were not run with the patch.
* The start of ``clk_ahb`` and the release of ``rst_core_n`` lie a third of
  a core period after a ``clk_core`` edge. At a period such as 7.0 ns that
  third is rounded to 1 ps, which moves a phase, not a period. At 7.5 and
  6.666 ns it is whole (2.5 and 2.222 ns).

The change applied
------------------

The change now stands in the sources: commit ``0f72250`` holds
``tb/xreset/xreset_tb.sv``, ``eco/eco1.patch`` and ``eco/eco2.patch``
as ``git apply tb/xreset_period.patch`` made them of the files before it
(compared as diffs against a clean tree, equal), and deletes the patch,
which stood from ``0c114d9`` to ``83800b0``. ``check-xreset`` of a
patched release (``eco1``, ``150mhz``, ``eco2``, ``low_power``) now
builds the release's source copy first, so that it runs the patched bench
of the copy, and ``eco1-test-xreset`` and ``eco2-test-xreset`` pass the
release's period as well (commit ``a7758d5``). ``make xreset-periods``
no longer applies a patch and runs release 1.5 too.

Each release's ``make check-xreset VARIANT=...`` ran at ``a7758d5``, in a
clone whose build folder was that release's build from its rebuild at
``1ea808f``, with an empty HOME. The top DEF that each read is the
released one:

=======  ==============  ==========  ===========  =============  ===============================  ========
Release  VARIANT         Top DEF     clk_core     Idle line      Samples (clk_core, clk_ahb)      Verdict
=======  ==============  ==========  ===========  =============  ===============================  ========
1.0      (none)          00501998    7.500 ns     3041.0 ns      1989, 1491                       PASS
1.1      ``compact``     948456bd    7.500 ns     3041.0 ns      1989, 1491                       PASS
1.2      ``eco1``        6fcd7cde    7.500 ns     3041.0 ns      1992, 1493                       PASS
1.3      ``150mhz``      52bd4798    6.666 ns     2710.0 ns      1994, 1328                       PASS
1.4      ``eco2``        9724d91a    6.666 ns     2710.0 ns      1994, 1328                       PASS
1.5      ``low_power``   1e43dc9a    6.666 ns     2710.0 ns      1994, 1328                       PASS
=======  ==============  ==========  ===========  =============  ===============================  ========

Each row holds for the RTL and the netlist alike, with
``unknowns=0 data_unknowns=0 results=5``. Release 1.5's lines::

    rtl: clk_core period 6.666 ns, measured between the rising edges at 9.999 and 16.665 ns
    rtl: 2710.0 ns idle for 400 cycles, rf_ready 1
    netlist: clk_core period 6.666 ns, measured between the rising edges at 9.999 and 16.665 ns
    netlist: 2710.0 ns idle for 400 cycles, rf_ready 1
    netlist: ID 5ad00101, STATUS 00000020, SAD_LIMIT 0000ffff, 5 result words
    CHECK xreset PASS rtl=PASS netlist=PASS

``make eco1-test-xreset VARIANT=eco1`` (release 1.2's copy, 7.500 ns,
idle line at 3041.0 ns) and ``make eco2-test-xreset VARIANT=eco2``
(release 1.4's copy, 6.666 ns, 2710.0 ns) passed on the RTL.
``make xreset-periods`` at ``a7758d5``, given the six release builds'
simulation folders, ran 13 runs, all as expected: the twelve above at
each release's period, and release 1.3's RTL at 6.667 ns, refused.

The released commits stay as they are, so their own release runs
simulated at the periods stated above the change (8 ns for 1.0 to 1.3).
``0f72250`` is the first commit whose bench runs every release's reset
simulation at its own period, and every release run from it on repeats
it so.
