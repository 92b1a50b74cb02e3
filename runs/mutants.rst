Mutant runs
===========

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, and runs every testbench run on each. A run that fails or
hangs catches the mutant. The lane level draws its mutants from the lane's
RTL and runs the same top-level testbench, with the lane in place in all
four lane instances. From the third lane run on, the lane's configuration
also lists the lane bank testbench as an extra bench, which drives the lane
alone. An extra bench counts for the coverage and mutants checks but not at
a release, where the lane is judged by the top-level testbench alone. Every
other new check below is in the top-level testbench.

The first two runs of each level were made with these commands, each with
its own output folder::

   signoff run signoff/sad_top.toml --only lock,design,bench,mutants -j 4 --out OUT
   signoff run signoff/sad_lane.toml --only lock,design,bench,mutants -j 4 --out OUT

The third runs added coverage and left out the lock and design checks::

   signoff run signoff/sad_lane.toml --only bench,coverage,mutants -j 3 --out OUT
   signoff run signoff/sad_top.toml --only bench,coverage,mutants -j 3 --out OUT

Results
-------

=========  =========================  ===========  ===============  =======================
Level      Commit (testbench)         Caught, all  Caught, control  Survivors
=========  =========================  ===========  ===============  =======================
sad_top    f660b3c                    28 of 30     16 of 20         16, 32, 90, 97, 103, 105
sad_top    c78b4e3                    30 of 30     19 of 20         90
sad_top    working tree at fcf094f    30 of 30     19 of 20         90
sad_top    1f5ef03 (release 1.0)      30 of 30     19 of 20         90
sad_top    a7488f2 (release 1.1)      30 of 30     19 of 20         90
sad_top    1c38f18 (first ECO)        30 of 30     19 of 20         90
sad_top    6d8ef32 (release 1.4)      30 of 30     18 of 20         90, 94 (94 proved, below)
sad_top    1ea808f (release 1.5)      30 of 30     18 of 20         90, 94 (as release 1.4)
sad_top    release 1.6, top draw      29 of 30     16 of 20         27, 90, 91, 95, 103 (settled below)
sad_lane   f660b3c                    26 of 30     18 of 20         3, 4, 6, 13, 92, 110
sad_lane   c78b4e3                    29 of 30     19 of 20         3, 92
sad_lane   working tree at a18461f    29 of 30     20 of 20         3
sad_lane   1f5ef03 (release 1.0)      29 of 30     19 of 20         3, 92
sad_lane   a7488f2 (release 1.1)      29 of 30     19 of 20         3, 92
sad_lane   working tree at 1ea808f    30 of 30     20 of 20         none (5 set aside, below)
sad_lane   1ea808f (release 1.5)      30 of 30     19 of 20         92 (5 set aside, below)
=========  =========================  ===========  ===============  =======================

Mutants that the check set aside by rule, or proved equivalent, were redrawn
and are not counted. The skid buffer, which both levels contain, changed
between the two runs of each level (its last flags are now reset), so the
second draw is not the same as the first. At the top, mutant 32 of the
first draw is no longer drawn. At the lane, mutants 4 and 110 are no longer
drawn, and the numbers of the others moved. From the second runs::

   PASS  mutants      2 of 2 items passed, 140 s
           note: survivor 3 (all): rtl/common/sram_256x48.sv:17: '~write' stuck at 1, in the logic of g_bank[0].u_reference.macro_dout
           note: survivor 92 (control): rtl/lane/sad_lane.sv:87: 'bank_full[load_bank]' stuck at 0, in the logic of can_write

   FAIL  mutants      2 of 3 items passed, 351 s
           fail pending/*: nothing fails under the pending row sad_top:mutants: remove the row
           note: survivor 90 (control): rtl/top/sad_top.sv:361: result_out is never reset

The top's failure is the stale row in the pending list, not a miss of the
check. The first draw's mutants that left the draw were checked by
rebuilding the testbench of c78b4e3 against each first run's mutated RTL and
running all twelve runs with the mutant selected. The quoted failures below
come from those runs, except for lane 92. Top 16, 32, 97, 103 and 105 each
fail exactly the run named with them, and top 90 and lane 3, 4, 92 and 110
fail none. Lane 6 and 13 fail the ``limit`` run.

The third runs drew the same mutants as the second at both levels, since
the RTL has not changed. Their working trees differ from the commits named
in the table by the lane's extra bench and by files that no sign-off run
reads. Every verdict is the same as in the second runs, except that lane 92
is now caught and top 19 and 110 now fail the ``lengths`` run where they
hung before (both count as caught). Lane 92 is caught by the lane bank
testbench alone, so at a release the lane's control count is 19 of 20 again,
which still meets the bar. From the third runs::

   PASS  mutants      2 of 2 items passed, 197 s
           note: survivor 3 (all): rtl/common/sram_256x48.sv:17: '~write' stuck at 1, in the logic of g_bank[0].u_reference.macro_dout
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

   PASS  mutants      2 of 2 items passed, 374 s
           note: survivor 90 (control): rtl/top/sad_top.sv:361: result_out is never reset

New checks
----------

* **Top 16**, ``cdc_handshake`` line 94. The acknowledge's hold value is
  inverted, so the acknowledge toggles while the request is still seen, and
  the AHB side can start a second transfer before the first one's
  acknowledge has fallen. The core copy still ends equal to CTRL, so only
  the timing of STATUS.config_pending shows it. The ``ctrl_midline`` run now
  reads STATUS in every cycle after a lone CTRL write and after each pair of
  overlapping writes. A four-phase handshake must complete the first
  transfer before the second starts, which adds four synchronizer crossings
  (at least 2 x 7.5 ns and 2 x 10 ns twice over, 70 ns or 7 ``clk_ahb``
  cycles) to the lone transfer. We allow one cycle for the phase. The lone
  transfer took 7 cycles, and with the second write 1 to 9 cycles after the
  first, config_pending fell 16 cycles after the first write. The mutant
  cleared it after 9 or 10::

     BENCH FAIL at 108953.1 ns: second CTRL write 1 cycles after the first: config_pending fell 10 clk_ahb cycles after the first write, a lone transfer takes 7

* **Top 32, lane 6 and lane 13**, ``sad_lane`` lines 396 and 417. Each moves
  the threshold at which the next center is clamped to the limit by one or
  two lags, at some window bases only, and the earlier lines never put the
  minimum exactly there. The ``limit`` run now plays lines that are a ramp up
  to sample limit + 7 and flat after it, shifted by limit - 1 to limit + 2,
  at every limit from 0 to 15, four lines each so that every lane gets each
  case. Depth 0 finds the shift. From depth 1 the window is flat, every lag
  ties, and the tie goes to the lag nearest the center, so the displacement
  shows the center that depth 0 left::

     BENCH FAIL at 52046.2 ns: line 28 word 1: expected 0_01000000 (limit 1), seen 0_02000000

* **Top 97**, ``rf_ingress`` line 92. The input register's head no longer
  loads while it is empty and the lane whose turn it is takes nothing, so
  it passes on a stale beat. The ``backpressure`` run now ends with 16 lines
  of 64 beats, which take longer to process than to load, each with two
  idle cycles before its third beat. A line that waits for its lane fills
  that lane's load skid buffer with two beats, the head empties in the gap,
  and the third beat arrives while the lane takes nothing. The mutant sends
  the lines to the wrong lanes::

     BENCH FAIL at 115271.2 ns: line 36 word 0: expected 0_0335ffff (limit 32), seen 0_0bdcffff

* **Top 103**, ``sad_lane`` line 570 in ``u_lane2``. The lane waits a cycle
  after every result even when the result path can take it, so a depth
  takes 30 cycles instead of 29. The ``shift`` run now sends one line alone
  to each lane with the output always ready, and checks that its words come
  exactly one depth period apart (29 cycles at 17 lags)::

     BENCH FAIL at 51071.2 ns: lone line: words 0 and 1 of line 6 are 30 cycles apart, expected 29

* **Top 105**, ``fit_divider`` line 25. The divider no longer takes a new
  divide in its last cycle, so it starts one every 7 cycles instead of 6,
  which still keeps up with four lanes. The ``shift`` run now also sends a
  line of 160 beats and then one of 58 beats, so that the second lane starts
  exactly two depth periods after the first and both lanes' results reach
  the fit arbiter in the same cycle. Round robin serves the second lane
  first, and the first line's words slip by exactly one divide (6 cycles)
  once and come back when the second line ends. This is repeated with the
  first line on each lane::

     BENCH FAIL at 60828.8 ns: line with a neighbour in step: words 1 and 2 of line 10 are 36 cycles apart, expected 29 or one slip of 6

* **Lane 92**, ``sad_lane`` line 87, ``can_write`` without its bank check.
  The lane then writes a beat into a full bank instead of holding it. Since
  ``ld_ready`` is registered from the next state, one beat can arrive in the
  cycle after a kept line's last beat, and it must wait while both banks
  hold lines. The top sends consecutive kept lines to different lanes, and
  beats past the 256th of a long line never leave ``rf_ingress``, so no run
  of the top-level testbench reaches that state. The lane bank testbench
  (``lane_bank_tb``) drives the lane alone and sends lines from the
  committed cases back to back. It compares every word with the model's
  lane words and checks at the ports that ``ld_ready`` is low while both
  banks surely hold lines and high while at most one may, that ``sts_busy``
  is high while a line is held, and that ``sts_error`` follows each line
  end. Seen from the ports, a bank is surely held from the second edge
  after its line's last beat until the line's fifth-last word has left,
  because up to three finished words can wait in the result path, and
  surely free once the last word has left. A run fails when no beat arrived
  in the cycle after a kept line ended with the other bank held. Its six
  runs are:

  ================  =====================================================
  Run               Lines
  ================  =====================================================
  ``back_to_back``  six lines of 256 beats, no gaps
  ``mixed``         16 lines of 33 to 235 beats at limits 0 to 100
  ``short``         100, 256, 10, 32, 31, 33 and 256 beats, so that the
                    first beat of each short line waits for a bank
  ``no_last``       five lines of 256 beats without ``ld_last``
  ``hold``          six lines, ``res_ready`` low for up to 1,500 cycles,
                    20% load gaps
  ``jitter``        eight lines, ``res_ready`` low for up to 12 cycles,
                    30% load gaps
  ================  =====================================================

  All six fail on a copy of the RTL with the mutant applied by hand. The
  third lane run catches it in the ``short`` run::

     BENCH FAIL at 2756.2 ns: ld_ready high while both banks hold lines (line 0 has given 8 of 22 words)

  The written beats also overwrite the line in process, so its words
  differ as well. With the lane's own assertions left out, the hand-made
  copy shows it in the ``jitter`` run::

     BENCH FAIL at 5793.8 ns: line 0 word 12: expected 00cb1c00000cd980e, seen 00d02c07e80e9a80e

  The lane unit testbench's ``workload`` runs send lines back to back too
  and fail on the same copy, but that testbench reads its vectors by
  plusarg and is not a sign-off bench.

Survivors left
--------------

* **Top 90**, ``sad_top`` line 361, ``result_out`` without its reset. The
  flag is registered from ``disp_valid && disp_ready`` at every edge, and
  ``disp_valid`` is low from the start of a core reset. A core reset is held
  for at least 4 cycles with ``clk_core`` running (the specification,
  section Resets), and the release synchronizer keeps the internal reset low
  for two more edges, so the flag is 0 before the RESULTS counter leaves its
  reset. The mutant shows only after a reset that spans no clock edge, which
  is not a legal input. We take it as equivalent.
* **Lane 3**, ``sram_256x48`` line 17, read enable held high in
  ``g_bank[0].u_reference``. The macro then writes through, and its output
  register holds the written word after a write. The lane never reads and
  writes one bank in the same cycle, and uses the output register only in
  the cycle after a read, so no port changes. The six runs of the lane bank
  testbench, which load one bank while the other is read and hold beats
  while both are full, also pass with it, and the lane's assertion that no
  bank is written and read in one cycle holds in every run of both
  testbenches. We take it as equivalent.

The first lane draw had two more that left the draw. Both still pass every
run of the top-level testbench.


* **Lane 4**, ``skid_buffer`` line 58, bit 9 of the lane result held at 1.
  That bit is ``lag[8]``, the sign extension of a lag that stays within
  -127 to 127, and the top uses only ``lag[7:0]``. It changes a lane port
  but no top port. The lane bank testbench compares whole lane words, and a
  copy of the RTL with ``lag[8]`` held at 1 fails all six of its runs::

     BENCH FAIL at 2231.2 ns: line 0 word 0: expected 00a7580db804a2402, seen 00a7580db804a2602
* **Lane 110**, ``sad_lane`` line 165. Bank 1's line length and limit are
  also loaded when a line ends in bank 0. A line waiting in bank 1 starts 7
  edges after bank 0 is released (the update delay at 17 lags), and bank 0
  needs at least 32 beats to fill again, so bank 1's fields have always
  been copied to the line registers before they are overwritten. A copy of
  the RTL with this change passes all six runs of the lane bank testbench,
  where lines wait in bank 1 behind a held beat. We take it as equivalent.

Not checked
-----------

The timing checks use the depth period, the divide interval and the
synchronizer crossings at 17 lags and the sign-off clock periods. At
another ``LANE_LAGS`` the bench takes the period from the specification's
table, but the runs were made at 17 lags only. The lane bank testbench runs
at the RTL's ``LANE_LAGS`` alone, because the committed lane words are made
at 17 lags and sign-off overrides no parameter.

Coverage was run in the third runs only, and passed at both levels. Gate-level
simulation was not run with either new testbench. Every check of the lane
bank testbench was seen to fail on a hand-made fault in a copy of the RTL or
on altered vectors, except the one for a word beyond the expected ones.

Release run
-----------

The release run (``release_1_0``, commit ``1f5ef03``, where the lane bank
testbench is committed as of ``8cb4f63``) drew the same mutants again. At a
release sign-off leaves the extra testbench out, so lane 92 survives there
as the row above shows, and is caught whenever that testbench counts. The
survivors are otherwise the same: lane 3 and top 90, both explained above.

The release run of the compact outline (``release_1_1``, commit
``a7488f2``) judged the same RTL and testbenches under the compact
configurations and left the same survivors. Its
lane run before the release, with the lane bank testbench counted, caught
29 of 30 and 20 of 20.


The first ECO's row judges the patched copy of the sources with the
default draw, as recorded in First ECO, RTL and function, section
Sign-off's function checks, which also gives a second draw (seed 2).

Release 1.4
-----------

Release 1.4's run (``release_1_4``, commit ``6d8ef32``) drew the top's
mutants from the twice-patched copy, so the draw changed with the RTL. The
top caught 30 of 30 and 18 of 20, against bars of 26 and 14. The one
mutant in the change (``previous_high``'s next value inverted) was caught.
The survivors are 90, as in every release, and 94, new in this draw.

* **Top 94**, ``merger`` line 132, ``drain_buffer == 1'(b)`` held at 1 in
  buffer 0's ``take_read``, so buffer 0 is also read while buffer 1
  drains. It was first taken as equivalent by reading the RTL. It is now
  proved equivalent at the merger's ports by the model checker, run
  ``mutant_94`` (``make mutant-94-proof``, 17 minutes): every output in
  every step from reset, for all inputs with ``test_enable`` low, with the
  SRAM as the wrapper's single-port macro and its array abstracted. The
  same harness finds a counterexample on a mutant that inverts the read
  data select. With ``test_enable`` free the two copies part, because the
  open clock gates copy buffer 0's wrapper register into the FIFO at every
  edge. ``test_enable`` is the top's ``scan_en``, high only while a chain
  shifts, so this is not a functional input.

Release 1.5
-----------

Release 1.5's lane (``sad_lane_low_power``, run ``low_power_1`` in the
working copy at ``1ea808f``) drew its mutants from the copy with the
low-power patch, so the lane's draw changed with the RTL. It caught 30 of
30 and 20 of 20, with the lane bank testbench counted, and at the release
(``release_1_5``), which leaves that testbench out, 30 of 30 and 19 of 20
with survivor 92 as at every release. The check proved
mutant 104 equivalent (``beat_offered`` held at 1 under ``!stall``) and set
five aside, not as proved, by its rule for changes that reach only a RAM's
idle pins or reads that no output uses:

=======  ==================================  =============================  ===============================
Mutant   Change                              Lockstep (run ``lockstep_2``)  Proof (run ``mutant_0_2``)
=======  ==================================  =============================  ===============================
0        ``read_fire`` held at 1 in          lives                          equivalent with ``scan_en``
         ``last_read``                                                      low, parts at ``res_valid``
                                                                            with it free
2        an SRAM's ``~write`` held at 1      lives                          equivalent at the wrapper with
         (``A_REN`` high during writes)                                     ``test_enable`` low, parts at
                                                                            ``res_data`` with ``scan_en``
                                                                            free
5, 101   a lag unit's ``difference_load``    killed by the gate check,      not run
         held at 1                           12 of 12
98       a wrapper's read marker also set    killed by the gate check,      not run
         on writes                           11 of 12
=======  ==================================  =============================  ===============================

Mutants 5, 98 and 101 open a new gate more often than needed. They change
no value that any register reads, and only the lockstep's check that a
gated clock stays shut where release 1.4's markers say the group is not
read stops them (``make lockstep-mutants VARIANT=low_power``).

Mutants 0 and 2 change no value and no gate, and were first judged
equivalent by reading the RTL. Run ``mutant_0_2`` now proves both with
``scan_en`` low, the lane's functional mode, in which every lane input but
``scan_en`` is free:

* **Mutant 0** (``make mutant-0-proof VARIANT=low_power``, 1 s). In the
  released lane ``last_read`` equals ``read_count == READS - 1`` in every
  step from reset, since ``read_count`` reaches ``READS - 1`` only in
  ``SEQ_READ``, where ``read_fire`` is always 1. The mutant therefore takes
  the lane's steps.
* **Mutant 2** (``make mutant-2-proof VARIANT=low_power``, 1 s). The
  mutated ``sram_256x48`` drives the same ``read_data`` as the released one
  in every step, for every input sequence, with the macro's array
  abstracted soundly. The register loads only on the edge after a read,
  and the read replaces the written word on the macro's output first.

With ``scan_en`` free both mutants part from the lane at a port
(``make mutant-0-scan-enable`` and ``make mutant-2-scan-enable``), because
the open gates let ``read_count`` count in ``SEQ_IDLE`` and let the wrapper
register take the written word. ``scan_en`` is high only while a chain
shifts, so this is not a functional input. No test was added, since in
functional mode no run can tell either mutant from the lane.

The top's run caught 30 of 30, two more proved equivalent, and 18
of 20, with the survivors 90 and 94 of release 1.4's draw (section Release
1.4), since the top's own RTL is release 1.4's.


Release 1.6
-----------

Release 1.6's lane (``sad_lane_mbist``, run ``signoff_lane_full``,
``VARIANT=mbist``) drew its mutants from the copy with the memory test
patch. It caught 27 of 30 and 18 of 20, against bars of 85% and 70%, with
the lane bank testbench counted. At a release, which leaves that testbench
out, control is 17 of 20 (85%), because lane 92 is caught by it alone. The
check proved mutants 15, 22 and 107 equivalent and set 0, 6, 103, 105 and
109 aside by its rule. Mutants 9 and 29, and 101 and 111 in control, hung
the ``resets`` run, which counts as caught.

The five survivors are settled in run ``mutants_1_6``:

======  ==========================================  ===============================  ==============================
Mutant  Change                                      Run or target                    Verdict
======  ==========================================  ===============================  ==============================
12      ``bist_fail <= 1'b1`` inverted in bank 0's  ``make mbist-fault-mutants``     killed, 32 of 147 fault runs
        reference wrapper                                                            fail
20      ``A_REN`` held high during functional       ``make mutant-20-proof``         equivalent at the wrapper's
        writes                                                                       ports, under the port rule
24      ``A_BIST_REN`` held high during BIST        ``make mutant-24-proof``         equivalent at the wrapper's
        writes                                                                       ports, under the port rule
96      ``test_start`` without its reset            ``make mutant-96-proof``         equivalent on the lane pair,
                                                                                     under the reset rule
112     ``A_BIST_EN`` low in the setup cycle and    ``make mbist-fault-mutants``     killed by the wrappers'
        rising with the first access                                                 ``A_BIST_EN`` check, 147 of 147
======  ==========================================  ===============================  ==============================

The top's draw (run ``signoff_top_full``) caught 29 of 30 and 16 of 20,
with mutants 17 and 102 proved equivalent by the check. Its five survivors
are settled in the same run:

======  ==========================================  ===============================  ==============================
Mutant  Change                                      Run or target                    Verdict
======  ==========================================  ===============================  ==============================
27      element 5 decoded by a compare with 7       ``make mutant-27-proof``         equivalent at the controller's
                                                                                     ports, every input free
90      ``result_out`` without its reset            none                             equivalent by reading, as in
                                                                                     every release
91      lane 0's controller ends after the solid    ``make mbist-fault-mutants``     killed, 6 of 147 fault runs
        pass                                                                         fail
95      buffer 0 also read while buffer 1 drains    ``make mutant-95-proof``         equivalent at the merger's
        (release 1.4's 94)                                                           ports, ``test_enable`` low,
                                                                                     BIST port off
103     a start that the crossing cannot take at    ``make mbist-unit-mutants``      killed by the AHB unit bench,
        once is dropped                                                              not by the top-level testbench
======  ==========================================  ===============================  ==============================

Every target needs ``VARIANT=mbist``. The port rule is that a BIST access
is made only with the BIST enable high, which the lane's controller is
proved to keep, and a functional access only with it low, which rests on
the top's rule that a test starts only with the block idle. The reset rule
is that every core reset spans a clock edge and holds ``mbist_start`` low,
as the top's spine register does. Each target was seen to fail on a
doctored input.
