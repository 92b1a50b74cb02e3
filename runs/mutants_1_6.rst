Mutants of release 1.6
======================

Release 1.6 gives each lane a memory test controller (``mbist_controller``)
that drives the BIST ports of the lane's four SRAM wrappers with access
codes. Each ``sram_256x48`` wrapper selects the macro's BIST port with
``A_BIST_EN`` (the controller's enable unless ``test_mode`` is 1), loads its
output register on the edge after a functional or a BIST read, and compares
the register with the expected word two cycles after a BIST read. A
mismatch sets the wrapper's ``bist_fail``, which holds until the next start
or a core reset. The lane takes ``mbist_start`` into ``test_start``, a
register next to its pin, and the controller reads nothing else of the lane.

Sign-off's lane draw of release 1.6 (run ``signoff_lane_full``,
``VARIANT=mbist``) left five survivors, three in the draw over all modules
and two in control logic. This record settles each of them. The RTL is the
copy that ``make build/mbist/src/design.json VARIANT=mbist`` builds, whose
21 RTL files have the same SHA-256 as the inputs of sign-off's report.

Survivors
---------

======  =======  =========================  ================================================
Mutant  Draw     Line                       Change
======  =======  =========================  ================================================
12      all      ``sram_256x48`` 110        ``bist_fail <= 1'b1`` inverted in
                                            ``g_bank[0].u_reference``, so a mismatch never
                                            sets the flag
20      all      ``sram_256x48`` 45         ``~write`` held at 1, so ``A_REN`` is high
                                            during functional writes (write-through)
24      all      ``sram_256x48`` 55         ``!bist_write`` held at 1, so ``A_BIST_REN`` is
                                            high during BIST writes
96      control  ``sad_lane`` 469           ``test_start`` without its reset
112     control  ``mbist_controller`` 187   ``phase == PHASE_SETUP`` held at 0 in
                                            ``bist_enable``, so ``A_BIST_EN`` falls after
                                            the start cycle and rises again with the first
                                            BIST access
======  =======  =========================  ================================================

Sign-off's mutant runs read the RTL without assertions, so the wrapper's
check on ``A_BIST_EN`` could not stop 112 there. No run of the project's
testbench has a faulty macro, so none can see 12.

Fault runs
----------

``make mbist-fault-mutants VARIANT=mbist`` makes each mutant of
``flow/mbist/fault/mutants.csv`` from a fresh copy of ``build/mbist/src``
and runs the memory test fault runs (run ``mbist_faults_1``) on it, with
assertions on. Every edit names its line as it must read, so a moved or
changed line stops the run. As in the lockstep's list, a wrapper or
controller copy takes a ``MUTANT`` parameter and the lane sets it in the
instance that sign-off names, so mutant 12 acts on bank 0's reference
wrapper of each lane and 112 on the lanes' controllers and not the top's.
An unedited copy runs first and must pass 147 of 147.

A mutant listed as killed must fail the fault runs, and at least one
failing run must show the row's sign (``fail 00000, expected`` for 12, the
wrapper's message for 112), so that a broken copy or bench cannot pass for
a kill::

   copy   listed lives  seen lives  as listed PASS 147 of 147 runs: 8 fault classes on 18 macros, no fault on the fault model and on the kit's model
   12     listed killed seen killed as listed 32 of 147 runs failed, 32 with 'fail 00000, expected', first sa0_u_lane0.g_bank[0].u_reference
   112    listed killed seen killed as listed 147 of 147 runs failed, 147 with 'A_BIST_EN changed next to an SRAM access', first sa0_u_lane0.g_bank[0].u_reference
   CHECK mbist_fault_mutants PASS 3 of 3 as listed, the plain copy included

Mutant 12 fails exactly the 32 runs whose fault sits in bank 0's reference
macro of a lane (8 classes on 4 lanes), for example
``fail 00000, expected 00001``. Mutant 112 fails every run, the clean ones
too, at the first cycle of the test::

   [377000] %Error: sram_256x48.sv:139: Assertion failed in fault_tb.dut.u_lane0.g_bank[0].u_reference: A_BIST_EN changed next to an SRAM access

The four-state run of the kit's model went on to the end and still read
``fail 00000``, so the assertion is the only thing that stops 112. The
target took 110 s on 4 jobs for the three copies.

With 12 listed as ``lives`` in a scratch copy of the list, the target failed
as it must::

   12     listed lives  seen killed MISSED    32 of 147 runs failed, 32 with 'fail 00000, expected', first sa0_u_lane0.g_bank[0].u_reference
   CHECK mbist_fault_mutants FAIL 1 of 2 as listed, the plain copy included

Mutants 20 and 24
-----------------

Both mutants change only a read enable of the macro, which the kit's model
does not use to write the array. A write with the read enable high puts the
written word, merged under the mask, on the macro output. The wrapper's
register loads only on the edge after a read, and a read replaces the word
on the output first, so the written word never reaches ``read_data``. This
holds only while each read marker meets a read on the selected port. With
the inputs free it does not. A BIST read while ``A_BIST_EN`` is low, or a
functional read while it is high, loads the register with whatever the
macro output holds, and the copies then part at ``read_data`` (the
``any_port`` runs below).

``flow/proofs/sram_bist_miter.sv`` holds the released wrapper beside the
mutated copy on the same inputs and asserts that ``read_data`` and
``bist_fail`` are equal in every step. The assumptions:

=========================  ================================================
Item                       Model or assumption
=========================  ================================================
SRAM macro                 the kit's port behaviour with both ports:
                           ``A_BIST_EN`` selects the pins, a read loads the
                           array's word, a write with the read enable high
                           loads the written word merged under the mask,
                           otherwise the output holds
                           (``flow/proofs/mbist_models.sv``).
SRAM array                 not modelled. A free word at each step stands for
                           the array's word at the selected address, the same
                           in both copies, since both write their arrays
                           alike.
Power-up                   both copies start alike at free values.
``test_enable``            low (functional mode).
``test_mode``              low. It is 1 only in the scan modes.
Port rule                  a BIST access only with ``bist_enable`` high, and a
                           functional access only with it low.
The wrapper's own check    removed, not assumed.
=========================  ================================================

The first half of the port rule is a property of the lane's controller,
proved by ``mutant-96-proof`` (below) in every step from reset, with
``mbist_start`` free outside resets. The second half is not a property of the lane alone, which
would let a start arrive while it processes a line. The top gives it,
because it takes a start only with the block idle and holds ``rf_ready`` low
until the test ends (the interface specification, section Memory test).
The test itself needs the same rule, since a functional access during it
would disturb the words under test.

* **Mutant 20** (``make mutant-20-proof VARIANT=mbist``, 1 s): proved.
* **Mutant 24** (``make mutant-24-proof VARIANT=mbist``, 2 s): proved.

After Yosys drops what the assertions do not read, each AIG has 348
inputs, 431 latches and 3,367 AND gates. ABC's pdr proved both, and z3
replays counterexamples.

With ``test_enable`` free the register loads at every edge and takes the
written word, and without the port rule a read marker of one port meets a
write on the other. ``make mutant-20-scan-enable`` and
``make mutant-24-scan-enable`` run both and require counterexamples, which
came at step 3 in all four runs. Neither input is functional, so no test
was added.

Mutant 96
---------

The released ``test_start`` is cleared by ``rst_core_n`` and otherwise takes
``mbist_start`` at every edge. The mutant takes ``mbist_start`` at every
edge, in reset too. Its only reader is the controller, which is itself
held in reset, and whose gate is open in reset whatever ``start`` is. The
two differ at the release only if the reset spanned no clock edge or
``mbist_start`` was 1 at its last edge. In the top, ``mbist_start`` comes
from a spine register that ``core_rst_n`` clears, the net that also resets
the lanes, so it is 0 through every reset. A reset must last at least 4
cycles with the clock running (the specification, section Resets).

``flow/proofs/lane_start_miter.sv`` puts the released lane beside the
mutated one, made by checked edits that move ``test_start`` into a block of
its own without reset. It asserts that the controller's outputs and
``mbist_busy`` are equal in every step. These are all that ``test_start``
reaches. The assumptions are ``rst_core_n`` low in the first step,
``scan_en`` and ``test_mode`` low, every core reset spanning at least one
rising edge of ``clk_core`` (``flow/proofs/reset_edge.v``), and
``mbist_start`` low while ``rst_core_n`` is low. Every other lane input is
free.

``make mutant-96-proof VARIANT=mbist`` proves the pair equal (9 s) and, on
the released lane, that the controller makes a BIST access only with its
enable high (1 s). Its third run must reach a BIST access under the same
assumptions, which it did at step 10. The AIG of the pair has 393 inputs,
174 latches and 1,971 AND gates. ``make mutant-96-proof-bad`` drops one
reset assumption at a time, and both runs end in a counterexample: a start
at the last edge of a reset (step 3), and a reset with no edge, which keeps
the register's power-up value (step 2). We take 96 as equivalent for the
lane in the top, under these two stated reset conditions.

Failing runs
------------

Each proof target was also run once with a doctored edit in place of its
mutant's, given on the make command line, and failed:

=====================  ===========================================  ==========================
Target                 Edit                                         Result
=====================  ===========================================  ==========================
``mutant-20-proof``    functional read marker also set on writes    ``CHECK mutant_20 FAIL``
``mutant-24-proof``    BIST read marker also set on BIST writes     ``CHECK mutant_24 FAIL``
``mutant-96-proof``    ``test_start`` loads ``mbist_start`` or the  ``CHECK mutant_96 FAIL``
                       reset at every edge
=====================  ===========================================  ==========================

The targets ``mutant-20-proof-bad`` and ``mutant-24-proof-bad`` run each
harness on the mutant with its port's read marker also set on writes,
under the same assumptions, and both end in a counterexample at step 3::

   functional_marker: step 3: assert (released_read_data == mutant_read_data);
   CHECK functional_marker PASS counterexample at step 3
   bist_marker: step 3: assert (released_read_data == mutant_read_data);
   CHECK bist_marker PASS counterexample at step 3

Runs
----

==============================  ====================================  ======
Run                             Result                                Time
==============================  ====================================  ======
``mbist-fault-mutants``         12 and 112 killed, plain copy passes  110 s
``mutant_20``                   proved (abc pdr)                      1 s
``functional_marker``           counterexample, step 3                1 s
``mutant_20_scan_enable``       counterexample, step 3                1 s
``mutant_20_any_port``          counterexample, step 3                1 s
``mutant_24``                   proved (abc pdr)                      2 s
``bist_marker``                 counterexample, step 3                1 s
``mutant_24_scan_enable``       counterexample, step 3                1 s
``mutant_24_any_port``          counterexample, step 3                1 s
``mutant_96`` pair              proved (abc pdr)                      9 s
``mutant_96`` port rule         proved (abc pdr)                      1 s
``mutant_96`` reach             BIST access reached, step 10          2 s
``mutant_96_bad`` start         counterexample, step 3                1 s
``mutant_96_bad`` no edge       counterexample, step 2                1 s
==============================  ====================================  ======

The model checker is SymbiYosys 0.68 on Yosys 0.69 with the built-in
SystemVerilog reader, with ``multiclock on``. No proof came near its limit
of 900 s.

The top
-------

Sign-off's top draw of release 1.6 (run ``signoff_top_full``,
``VARIANT=mbist``) caught 29 of 30 over all modules and 16 of 20 in control
logic, with one mutant of each proved equivalent. It left five survivors.
Line numbers refer to the same copy in ``build/mbist/src``.

======  =======  ==========================  ===============================================
Mutant  Draw     Line                        Change
======  =======  ==========================  ===============================================
27      all      ``mbist_controller`` 71     ``element == 3'd5`` compared with 7, in
                                             ``operation_write`` of ``u_lane0``'s controller
90      control  ``sad_top`` 464             ``result_out`` without its reset
91      control  ``mbist_controller`` 108    ``last_pass`` held at 1 in ``u_lane0``'s
                                             controller
95      control  ``merger`` 145              ``drain_buffer == 1'(b)`` held at 1 in buffer
                                             0's ``take_read``
103     control  ``ahb_regs`` 95             ``!mbist_start`` held at 0 in
                                             ``mbist_pending_next``
======  =======  ==========================  ===============================================

Mutant 91
~~~~~~~~~

With ``last_pass`` at 1 the controller leaves for the drain after the
solid pass, so lane 0 skips the mask and checkerboard passes while the other
lanes and the merger run the whole test. The test still ends and the top
still reports ``done``. The fault list now has 91 as killed. Its edits give
``sad_lane`` a ``MUTANT`` parameter that it passes to its controller, and
``sad_top`` sets it on ``u_lane0`` alone, the instance that sign-off names.
``make mbist-fault-mutants VARIANT=mbist MBIST_MUTANTS="91 27"`` failed 6
of 147 runs, all on lane 0's macros. These were the four mask faults, which
only the mask pass finds, and the two idempotent coupling faults of bank 0,
which the solid pass does not find at their places::

   mask_u_lane0.g_bank[0].u_reference       FAIL   0.4 s  address 170 bit 0, 6175 cycles; fail 00000, expected 00001
   cf_idem_u_lane0.g_bank[0].u_tracking     FAIL   0.3 s  address 170 bit 29 fall to 28 = 0, 6175 cycles; fail 00000, expected 00002
   91     listed killed seen killed as listed 6 of 147 runs failed, 6 with 'fail [0-9a-f]{5}, expected', first cf_idem_u_lane0.g_bank[0].u_reference

Mutant 27
~~~~~~~~~

The march elements run from 0 to 5 and the mask pass uses elements 0 and 1,
so ``element`` never reaches 7. In the mutant, element 5 falls through to
the last branch, where ``operation_write`` is ``second``. Element 5 holds a
single operation, so ``last_operation`` is 1 in it, and ``second`` is cleared
at the last operation of every element. ``second`` is therefore 0 all
through element 5, and the read is decoded as before. The fault runs cannot
tell the two apart. The list carries 27 as ``lives``, with the edit in every
controller (the four lanes' and the top's), and it passed 147 of 147.

``make mutant-27-proof VARIANT=mbist`` proves it instead.
``flow/proofs/controller_miter.sv`` holds the released controller beside
the mutated copy on the same inputs and asserts that all ten outputs are
equal in every step. ``rst_n`` is low in the first step and free after it,
and ``start`` and ``test_enable`` are free throughout. Every register has a
reset, and only the gate latch starts free, alike in both copies. The proof
holds at the module's ports for any input sequence, so it covers every
instance. It took 44 s (abc pdr, AIG of 88 inputs, 168 latches and 1,943
AND gates). ``make mutant-27-proof-bad`` decodes element 0 as a read and
ends in a counterexample at step 6 on ``write`` and ``compare``.

Mutant 95
~~~~~~~~~

This is release 1.4's mutant 94 (record Mutant 94 of release 1.4) in the
merger of release 1.6, which gained the BIST ports of its two wrappers, the
``bist_fail`` outputs and the ``empty`` flag. The reasoning is unchanged.
Buffer 0 is also read while buffer 1 drains. Only buffer 0's macro output
and the wrapper register behind it differ, and the FIFO takes that register
only after a read of buffer 0, which both copies make alike.

The merger harness takes ``MBIST_PORTS`` for this release. It connects the
new ports, asserts ``bist_fail`` and ``empty`` equal as well, and holds
``test_mode``, ``bist_enable`` and ``bist_access`` low, with the other BIST
inputs free. The SRAM model, power-up rule and write checks are those of
mutant 94, and the wrappers' ``A_BIST_EN`` checks are removed with the
merger's own. Run on the plain harness with ``test_enable`` low, the model
checker reached its 600 s limit with no answer, as mutant 94 needed 17
minutes on release 1.4. We then asserted every other register and gate
latch of the two copies equal, and each macro word and wrapper register
equal while a read of its buffer is in the matching return stage. These
lemmas are assertions, so they cannot make the proof pass, and with them
it closed:

==========================  ================================  ======
Run                         Result                            Time
==========================  ================================  ======
``mutant_95``, plain        undecided, limit reached          600 s
``mutant_95``, lemmas       proved, 37 assertions             194 s
``select_inverted``         counterexample at ``out_data``,   19 s
                            step 10
``mutant_95_scan_enable``   counterexample at ``bist_fail``,  329 s
                            step 28
==========================  ================================  ======

``make mutant-95-proof VARIANT=mbist`` runs the lemma task. Its AIG has
1,236 inputs, 1,622 latches and 12,501 AND gates. ``make
mutant-95-proof-bad`` runs the plain task on a copy whose FIFO takes the
other buffer's word, and it fails as required. It runs without the lemmas,
because a port difference breaks a FIFO lemma before it reaches a port, and
it shows that the assumptions allow runs in which the ports part. With
``test_enable`` free (``make mutant-95-scan-enable``) the copies part at
``bist_fail``. The wrappers' compare gates are then open at every edge, so
the compare stages load ``bist_compare`` outside a test and judge buffer 0's
register, which in the mutant holds the word of its extra read.
``test_enable`` is the top's ``scan_en``, so this is not a functional input.

Mutant 103
~~~~~~~~~~

The AHB side holds ``mbist_pending`` until the crossing takes the request
(``src_start``). The crossing can take it only while its acknowledge is
seen low. The mutant clears the flag after one cycle, so a start written
while that acknowledge is still high is lost. This happens when the key is
written after the crossing has dropped the previous request and before the
acknowledge's fall has passed back. The released block then delivers the
start late, and the core refuses it if a test runs. The mutant sends
nothing, and ``MBIST_CTRL`` reads 0 as soon as its one-cycle flag clears.

The top's AHB unit bench models the pending flag and takes ``mbist_start``
at random, but sign-off runs only the top-level testbench.
``make mbist-unit-mutants VARIANT=mbist`` runs the top's unit tests on an
unedited copy, which must pass, and on the mutant, which must fail the AHB
bench on ``mbist_send`` and pass the other three::

   3286000 ERROR mbist_send
   FAIL ahb, see .../build/mbist/unit_mutants/103/units/ahb.log
   CHECK mbist_unit_mutants PASS 103 killed by the AHB bench, the unedited copy passes

The mutant logged 19 ``mbist_send`` errors. The target took 205 s. Given a
harmless edit in place of the mutant's (``!(mbist_start)``), it failed as
required after 275 s::

   CHECK mbist_unit_mutants FAIL mutant 103 passes the AHB bench; mutant 103 fails without the mbist_send sign

The top-level testbench still lacks a case that kills 103. Two cases were
tried in a copy of the patched testbench (not committed), each on the
unedited RTL and on the mutant, with the register run at 6.666 ns:

* A second key 0 to 3 idle cycles after ``MBIST_CTRL`` was first read 0
  behind a start that was taken. The reads run one after another, so the
  key came too late for the window, and both copies refused it.
* A second key 1 to 16 ``clk_ahb`` cycles after the first, with a read of
  ``MBIST_CTRL`` in the cycle before it, each test ended by ``rst_core_n``.
  The unedited RTL merged the key at gaps 1 to 4 and refused it from gap 5,
  and the read before it gave 0 from gap 7. The mutant merged at gaps 1 to
  6 and refused from gap 7::

     second key 5 clk_ahb cycles after the first: MBIST_CTRL 00000001 before it, refused while the test runs
     second key 5 clk_ahb cycles after the first: MBIST_CTRL 00000001 before it, merged with the first

  The keys lost at gaps 5 and 6 fall in the two cycles after the crossing
  drops the request, where the read one cycle earlier still returns the
  state of its address phase, 1. The interface specification lets such a
  key be merged, since it is written "while start reads 1" as far as any
  read can show, so the case cannot fail the mutant without a rule that
  ties the merge to the cycle of the write. It stays with the AHB unit
  bench, and the specification's rule is the item to tighten first.

Mutant 90
~~~~~~~~~

The reason that release 1.4 and 1.5 gave still holds (Mutant runs, section
Survivors left). The memory test patch moved the lines but did not change
them. ``result_out`` still loads ``disp_valid && disp_ready`` at every edge.
``disp_valid`` is the merger's output stage valid, cleared by
``core_rst_n``, and the RESULTS counter that reads the flag sits in the
status block on the same reset. The patch adds only a reader of
``disp_valid`` (the start rule) and no reader of ``result_out``. The mutant
shows only after a core reset that spans no clock edge, which is not a
legal input. We list it as equivalent by that reading, not by a proof.

Top runs
~~~~~~~~

======  ===================================  ====================================  ======
Mutant  Target                               Verdict                               Time
======  ===================================  ====================================  ======
27      ``mutant-27-proof``                  equivalent at the controller's ports  44 s
91      ``mbist-fault-mutants``              killed, 6 of 147 fault runs fail      211 s
95      ``mutant-95-proof``                  equivalent at the merger's ports,     194 s
                                             ``test_enable`` low, BIST port off
103     ``mbist-unit-mutants``               killed by the AHB unit bench          205 s
90      none                                 equivalent by reading, as in 1.4      \-
======  ===================================  ====================================  ======

Every target needs ``VARIANT=mbist``. The 211 s is for the plain copy, 91
and 27 together on two jobs. Mutants 12 and 112 of the lane were not run
again.

Not covered
-----------

* The functional half of the port rule in the lane. The proofs of 20 and
  24 assume it, and it rests on the top's start rule, which no proof here
  covers.
* ``test_mode`` high and ``scan_en`` high, and any start from a state loaded
  by the scan chains.
* Mutant 96 on a lane whose ``mbist_start`` is high during a reset, or
  whose reset spans no clock edge. The mutant then starts a test that the
  lane does not.
* The gate-level netlist and the macro's timing. The claims are about the
  RTL.
* Mutant 95 with the BIST port in use, and with ``test_enable`` high,
  where the copies part. Mutant 90, which has no proof.
* Mutant 103 in the top-level testbench: the two cases tried could not
  tell its lost key from a merge that the specification allows (above).
* Sign-off's draws were not run again. Their reports still list the five
  survivors of each level, since sign-off reads neither the fault runs nor
  the proofs nor the unit tests.
