Mutants 0 and 2 of release 1.5
===============================

The lane's depth sequencer issues ``READS`` (21) reference reads a depth.
``read_count`` sits behind its own clock gate, which opens on ``read_fire``,
and returns to 0 at ``last_read``, the read that ends the depth. Each line
bank has a reference and a tracking SRAM, each a ``sram_256x48`` wrapper
around the kit's single-port macro. The wrapper drives ``A_REN`` with the
inverse of ``write``, and its output register loads only on the edge after
a read, behind a clock gate. Every clock gate of the lane takes ``scan_en``
as its test enable. ``test_mode`` drives none of them.

Sign-off's lane draw of release 1.5 (run ``release_1_5``, commit
``1ea808f``, VARIANT ``low_power``) set both mutants aside without proof,
at lines of the copy with both ECO patches and the low-power patch::

   0,all,set aside,,".../low_power/src/rtl/lane/sad_lane.sv:204: read_fire stuck at 1 in 'read_fire && read_count == 5'(READS - 1)', in the logic of last_read"
   2,all,set aside,,".../low_power/src/rtl/common/sram_256x48.sv:18: '~write' stuck at 1, in the logic of g_bank[0].u_reference.macro_dout"

Mutant 0 makes ``last_read`` fire whenever ``read_count`` is ``READS - 1``.
Mutant 2 holds ``A_REN`` high in bank 0's reference wrapper, so that a write
also drives the written word onto the macro's output (write-through). The
mutant record and run ``lockstep_2`` took both as equivalent by reading the
RTL. We now prove both in functional mode.

What was proved
---------------

======  ======================================================  ==================  =======
Mutant  Property                                                Target              Verdict
======  ======================================================  ==================  =======
0       In the released lane, ``last_read`` equals              ``mutant-0-proof``  proved
        ``read_count == READS - 1`` in every step from reset,
        for every input sequence with ``scan_en`` low.
2       The mutated wrapper's ``read_data`` equals the          ``mutant-2-proof``  proved
        released wrapper's in every step, for every input
        sequence with ``test_enable`` low.
======  ======================================================  ==================  =======

Both targets need ``VARIANT=low_power``, which builds the patched copy in
``build/low_power/src`` first, and write their logs to
``build/low_power/proofs/``::

   make mutant-0-proof VARIANT=low_power
   make mutant-2-proof VARIANT=low_power

Each target writes the mutated copy with a checked edit of the line that
sign-off names, so that a moved or changed line stops the run. The edit
script was seen to stop on line 203 given for line 204.

Why no output of the lane changes
---------------------------------

Mutant 0 changes only the expression of ``last_read``. The property says
that in every reachable state of the released lane both forms are equal.
From reset the mutant then takes the same state as the lane at every step,
by induction over the steps, and drives the same outputs. The check is made
at every step of the model, between edges and in reset too, so it covers
every reader of ``last_read`` (``read_count``, ``seq_state``,
``last_pipe``, ``bank_release`` and the loop check).

Mutant 2 changes only one wrapper. The proof covers the wrapper alone, for
every input sequence and every clock waveform, so it holds in any instance
and whatever the lane drives into it. ``read_data`` is a register, and a
wrapper whose output sequence equals the released one for every input
sequence cannot change what the lane computes from it. Bank 0's reference
wrapper, which sign-off names, is one such instance.

The harnesses
-------------

``flow/proofs/lane_read_check.sv`` holds the released lane and asserts the
property of mutant 0. ``flow/proofs/sram_miter.sv`` holds the released
wrapper beside the mutated copy on the same inputs and asserts that
``read_data`` is equal, that the BIST port is off and that the bit mask is
all ones. The clock is an input like any other, and each register and
latch takes its own clock.

=========================  ================================================
Item                       Model or assumption
=========================  ================================================
SRAM macro                 the kit's port behaviour: a read loads the
                           array's word, a write with ``A_REN`` high loads
                           the written word, otherwise the output holds
                           (``flow/proofs/lane_models.sv``).
SRAM array                 not modelled. A free word at each step stands for
                           the array's word at ``A_ADDR``, the same in both
                           copies of the wrapper.
Clock gate cell            the kit cell's function, as for mutant 94: a
                           latch open while CLK is low takes GATE or SCE.
Power-up, mutant 0         registers that no reset sets start free.
                           ``rst_core_n`` is low in the first step and free
                           after it.
Power-up, mutant 2         nothing in the wrapper is reset. Both copies
                           start alike (``read_data``, ``read_done``, the
                           macro output, the gate latch) at free values.
``scan_en``, test enable   held low (functional mode, below).
The lane's own checks      removed, not assumed (the loop limit and the bank
                           written and read in one cycle).
=========================  ================================================

The array model is sound for mutant 2. Both copies of the wrapper pass the
same enable, write, address and data to their macros, and only ``A_REN``
differs. The kit's model writes the array whenever ``A_MEN`` and ``A_WEN``
are high, whatever ``A_REN`` is, so the two arrays stay equal at every edge
from an equal start, and one free word per step covers every value that the
real array can return. With the mask all ones the kit's write-through word
is ``A_DIN``. Every run of the real pair is therefore a run of the model. No
width was reduced. For mutant 0 the property's cone holds no SRAM output
and none of the lag units, so no abstraction was needed there.

The proof of mutant 0 would also pass if ``read_count`` never reached
``READS - 1``. The same target therefore also runs the harness with the
check replaced by ``!last_read`` under the same assumptions, which must fail.
It did, at step 110, after a line of 32 beats and a depth's reads.

With ``scan_en`` free
---------------------

We hold ``scan_en`` low because it is 1 only while a chain shifts
(Rosinweed-SAD interface, section Scan). In shift mode the flops take their
scan inputs, which the RTL does not hold, so the RTL's function with
``scan_en`` high is not what the lane does. ``make mutant-0-scan-enable``
and ``make mutant-2-scan-enable`` run the harnesses with every input free
and then put the released lane beside the mutated lane
(``flow/proofs/lane_miter.sv``). Both mutants are seen at a lane port:

* Mutant 0. With ``scan_en`` high ``read_count`` counts on every edge, so it
  reaches ``READS - 1`` in ``SEQ_IDLE`` (step 40). The mutant's
  ``last_read`` fires there and ``res_valid`` rises in the mutant alone at
  step 60.
* Mutant 2. With ``test_enable`` high the wrapper register loads on every
  edge, so it takes the written word on the edge after a write (step 3 at
  the wrapper). In the lane pair a write to bank 0 at step 6 reaches
  ``res_data`` seven edges later (step 20), through the wrapper register,
  the word history, the window, a lag unit's difference and sum, the result
  word and the skid buffer. The trace also pulses ``rst_core_n``, which
  opens the gates of the skid buffer's registers in the last cycle.

The lane pair starts with every register that no reset sets at zero in both
copies, so each counterexample is a run from one real power-up state. Its
SRAMs read one free word per macro and edge in both copies. That is exact
for mutant 2, whose copies access the macros alike, and mutant 0's run
parts at ``res_valid``, which no SRAM word reaches. Mutant 0's lane run
asserts only the control ports (``ld_ready``, ``res_valid``, ``sts_busy``,
``sts_error``, ``scan_out``), whose cone holds no datapath.

The failing inputs
------------------

Each proof target was run once on a doctored copy, where it must end in a
counterexample:

* ``make mutant-0-proof-bad`` runs mutant 0's harness on a lane whose read
  counter gate is held open (line 215), so that ``read_count`` also counts
  outside ``SEQ_READ``.
* ``make mutant-2-proof-bad`` runs mutant 2's harness on a wrapper copy that
  also sets the read marker on writes (line 41, mutant 98's edit), so that
  the register takes the written word.

::

   read_gate_open: step 40: assert (u_lane.last_read == (u_lane.read_count == 5'(u_lane.READS - 1)));
   CHECK read_gate_open PASS counterexample at step 40
   marker_on_writes: step 3: assert (released_read_data == mutant_read_data);
   CHECK marker_on_writes PASS counterexample at step 3

Both fail in functional mode, so the assumptions leave runs in which the
checks fail.

Runs
----

The runs used the harness of commit ``cdaae3a`` and the copy that ``make
build/low_power/src/design.json VARIANT=low_power`` builds, whose RTL
equals the release build's. The proof logs end in::

   mutant_0: Property proved.  Time =     0.03 sec
   mutant_0: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
   mutant_0: DONE (PASS, rc=0)
   CHECK mutant_0 PASS proved
   mutant_0_reach: step 110: assert (!u_lane.last_read);
   CHECK mutant_0_reach PASS counterexample at step 110
   mutant_2: Property proved.  Time =     0.90 sec
   mutant_2: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
   mutant_2: DONE (PASS, rc=0)
   CHECK mutant_2 PASS proved

==================================  ==================================  ==========
Run                                 Result                              Time
==================================  ==================================  ==========
``mutant_0``                        proved (abc pdr, frame 4)           1 s
``mutant_0_reach``                  ``last_read`` reached, step 110     29 s
``read_gate_open``                  counterexample, step 40             2 s
``mutant_0_free``                   counterexample, step 40             3 s
``mutant_0_scan_enable``            counterexample at ``res_valid``,    12 s
                                    step 60
``mutant_2``                        proved (abc pdr, frame 3)           1 s
``marker_on_writes``                counterexample, step 3              1 s
``mutant_2_free``                   counterexample, step 3              1 s
``mutant_2_scan_enable``            counterexample at ``res_data``,     10 min
                                    step 20
==================================  ==================================  ==========

A second run of every target but ``mutant-2-scan-enable``, from a fresh
clone, gave the same verdicts, with ``mutant_0_free``'s counterexample at
step 42, since pdr need not find the shortest one.

The model checker is SymbiYosys 0.68 on Yosys 0.69 with the built-in
SystemVerilog reader, with ``multiclock on``. The proofs use ABC's pdr and
replay counterexamples with z3. The lane pair and the run that reaches
``last_read`` use ABC's bounded check bmc3, to 80, 30 and 160 steps, where a
pass would fail the target.
Each run is single-threaded. After Yosys drops what the assertions do not
read, mutant 0's AIG has 395 inputs, 165 latches and 1,139 AND gates, and
mutant 2's 308 inputs, 398 latches and 2,324 AND gates. The lane pair has
422 inputs, 10,699 latches and 103,847 AND gates for mutant 2, and 320
inputs, 313 latches and 1,844 AND gates for mutant 0 with its control ports
alone.

On the lane pair for mutant 2 two earlier tries were stopped without a
result: the bounded check with smtbmc and z3 after 20 minutes, and pdr
after 15 minutes, which had set the ``res_data`` check aside on its own
time limit. A first pdr try reported a failure at step 5 that no trace
could show, because the trace writer could not map the memories' start
values. Yosys's zero start skips memories, so they also started apart in
the two copies. The harness now maps memories to registers first.

Not covered
-----------

* ``scan_en`` high, where both mutants part from the lane as above, and any
  start from a state loaded by the scan chains.
* A start without reset for mutant 0. Registers with a reset are taken from
  reset.
* The gate-level netlist. The claims are about the RTL.
* The macro's timing and the kit model's behaviour on X inputs. The model
  is functional only.
* The equivalence checker was not run on these pairs. It compares the macro
  at its pins and had no answer for mutant 94 with an array model.
