Mutant 94 of release 1.4
========================

The merger holds two line buffers, each a ``sram_256x32`` wrapper around
the kit's single-port macro with its read data registered at the macro
pins. A read issues against the buffer that ``drain_buffer`` names. The
macro reads at the next edge, the wrapper register takes its output at the
edge after, and the FIFO takes ``read_data[return2_buffer]`` at the third,
so the FIFO takes a buffer's register only after a read of that buffer.
Sign-off's
control draw of release 1.4 (run ``release_1_4``, commit ``6d8ef32``)
put mutant 94 at ``merger.sv`` line 132 of the twice-patched copy::

   94,control,survived,,".../build/150mhz/eco2/src/rtl/top/merger.sv:132: 'drain_buffer == 1'(b)' stuck at 1 in 'issue && drain_buffer == 1'(b)', in the logic of u_merger.gen_buffer[0].take_read"

In buffer 0's generate block ``take_read`` becomes ``issue``, so buffer 0
is also read while buffer 1 drains. Writes are unchanged, since the write
takes the buffer first and the write enable and address do not depend on
``take_read``. Only buffer 0's macro output and the wrapper register behind
it differ, and the FIFO takes that register only after a read of buffer
0, which both copies make alike. The release record took the
mutant as equivalent by this reading. We now prove it.

What was proved
---------------

``make mutant-94-proof`` builds the twice-patched copy if needed, writes a
mutated copy of its ``merger.sv`` with a checked edit of line 132 (it stops
unless the line reads ``assign take_read  = issue && drain_buffer ==
1'(b);``) and renames the copy's module, and runs the model checker on a
miter of the released merger and the copy. Every output of the merger
(``slot_free``, ``out_valid``, ``out_data``, ``out_last``) is asserted equal
in every step, from reset, for every sequence of the inputs, with
``test_enable`` held low. The model checker proved it::

   mutant_94: Property proved.  Time =  1036.83 sec
   mutant_94: Elapsed clock time [H:MM:SS (secs)]: 0:17:18 (1038)
   mutant_94: DONE (PASS, rc=0)
   CHECK mutant_94 PASS proved

The runs below used the harness files of commit ``d644cc6`` and the copy
that ``make eco2-source`` builds from ``eco/eco1.patch`` and
``eco/eco2.patch``. Their logs are in ``build/150mhz/eco2/proofs/``.

The harness
-----------

The miter (``flow/proofs/merger_miter.sv``) instantiates both mergers on
the same inputs, reads the macros' pins in both and sets each macro's next
output word. The clock is an input like any other, and each register and
latch takes its own clock, so edges may come at any step and the inputs
may change between any two steps. The proof runs on these models and
assumptions:

=========================  ================================================
Item                       Model or assumption
=========================  ================================================
SRAM array                 not modelled. At each edge a read of buffer b by
                           the released copy returns a free word. The
                           mutant gets the same word only when it reads
                           buffer b at the same address at the same edge,
                           and a free word otherwise.
Macro output after a       free in each copy at every such edge. The kit's
write or no access         model holds it, which is one of the values
                           allowed.
Write-through              not used, since the wrapper drives A_REN with
                           the inverse of A_WEN. A write counts as no read.
BIST port                  tied off by the wrapper, asserted low in both
                           copies.
Writes                     asserted equal in both copies in every step:
                           enable, address, data and bit mask.
Clock gate cell            the kit cell's function: a latch open while CLK
                           is low takes GATE or SCE, and GCLK is CLK and
                           the latch.
Power-up                   registers that no reset sets, the clock gate
                           latches and the SRAM arrays start equal in both
                           copies. The macro output registers start free.
Reset                      ``rst_n`` low in the first step, free after it,
                           so a reset may come and go at any step.
``test_enable``            held low (functional mode, below).
The merger's own checks    removed, not assumed. A slot may be claimed
                           twice or written unclaimed, and the FIFO may be
                           driven past its depth.
=========================  ================================================

The array model is sound for this claim. The kit's macro writes
``(array & ~BM) | (DIN & BM)`` on an enabled write and returns the array's
word on an enabled read with A_WEN low. The proof asserts that both copies
write the same words at the same edges, and the arrays start equal, so by
induction over the edges the two arrays are equal at every edge. A read of
the same address of the same buffer at the same edge then returns one word
in both copies, which the model gives as one free word, and every other
output value of a real macro is among the free values that the model
allows. Every run of the real pair is therefore a run of the model, and
since no run of the model parts the ports, no run of the real pair does.
No width was reduced. The proof is for the full 256 x 32 buffers.

We hold ``test_enable`` low because it is the top's ``scan_en``, which is 1
only while a chain shifts (Rosinweed-SAD interface, section Scan). In shift
mode the flops take their scan inputs, which the RTL does not hold, so the
RTL's function with ``test_enable`` high is not what the block does.
``make mutant-94-scan-enable`` runs the same harness with ``test_enable``
free and the macro output held as in the kit's model. The copies part
there::

   mutant_94_scan_enable: Status: FAILED
   mutant_94_scan_enable: Elapsed clock time [H:MM:SS (secs)]: 0:04:03 (243)
   mutant_94_scan_enable: step 32: assert (released_out_data == mutant_out_data);
   CHECK mutant_94_scan_enable PASS counterexample at step 32

In the trace the four slots of buffer 0 drain, and the first read of
buffer 1 also reads buffer 0 in the mutant, so its buffer 0 wrapper
register holds another word. A core reset brings ``drain_buffer`` back to
0, and with ``test_enable`` high every FIFO entry's clock gate is open, so
the entries load ``read_data[0]`` at every edge and ``out_data`` differs
while ``out_valid`` is low, 16 cycles from the start. The proof says
nothing about a start from a state that the chains loaded, as in a scan
capture cycle.

The failing input
-----------------

``make mutant-94-proof-bad`` runs the same harness on a copy with line 212
edited so that the FIFO takes the other buffer's word
(``read_data[!return2_buffer]``), and passes only when the model checker
finds a counterexample at a port. It found one at step 10 (the fifth
cycle), on ``out_data``::

   select_inverted: Status: FAILED
   select_inverted: Elapsed clock time [H:MM:SS (secs)]: 0:00:21 (21)
   select_inverted: DONE (FAIL, rc=2)
   select_inverted: step 10: assert (released_out_data == mutant_out_data);
   CHECK select_inverted PASS counterexample at step 10

This run also shows that the assumptions leave runs in which the ports
part, so the proof above is not vacuous. The edit script was seen to stop
on a line that does not match (line 131 given for line 132).

The equivalence checker
-----------------------

``make mutant-94-equiv`` runs the team's equivalence checker on the same
pair, in functional mode. With the macro compared at its pins it reports
a difference at buffer 0's macro enable, which is the mutant's change
itself, since it compares the macro's pins and not what the macro does.
With an array model of the macro in both designs
(``flow/proofs/sram_array_model.sv``) it found no relation between the
registers and gave no answer after 25 minutes of its 30 minute budget.
The target therefore fails, as a record of that limit. The checker's lines
and job are in the tools notes (Tools, section Notes). The model checker
stands in for it here.

Runs
----

======================================  ===========================  ==========
Run                                     Result                       Time
======================================  ===========================  ==========
``make mutant-94-proof``                proved (abc pdr, all 9       17 min
                                        assertions converged)
``make mutant-94-proof-bad``            counterexample, step 10      21 s
``make mutant-94-scan-enable``          counterexample, step 32      4 min
``make mutant-94-equiv``, pins          not equivalent at the macro  under 1 min
                                        enable
``make mutant-94-equiv``, array model   no answer, budget spent      25 min
======================================  ===========================  ==========

The model checker is SymbiYosys 0.68 on Yosys 0.69 with the built-in
SystemVerilog reader, in prove mode with ``multiclock on``, engine ``abc
pdr``. Its counterexamples are replayed with z3. Each run is single-threaded.
The miter's AIG has 1,179 inputs, 1,562 latches and 9,910 AND gates, and
nine assertions after synthesis (the four port checks and five write
checks), each proved with its frame converged. The proof takes 17
minutes, so it is not part of ``make ci``.

Not covered
-----------

* ``test_enable`` high, where the copies part as above, and any start
  from a state loaded by the scan chains.
* The gate-level netlist. The claim is about the two RTL versions.
* The macro's timing and the kit model's behaviour on X inputs. The
  model is functional only.
