Memory test fault runs 1
========================

Release 1.6 tests its 18 SRAMs through their BIST ports, and MBIST_STATUS
gives one fail flag a macro. These runs check that the controllers and
comparators flag an array fault on the macro that holds it and on no other.
A fault model with the ports and behaviour of the kit's SRAM model takes its
place in a small testbench of ``sad_top``. The bench runs the test as
firmware does (the interface specification, section Memory test) at the
release's clocks (``clk_core`` 6.666 ns, ``clk_ahb`` 10 ns) and compares
MBIST_STATUS with the expected word: exactly the faulty macro's fail bit,
``done`` 1, ``running`` and ``refused`` 0.

Every run was made at ``c5a6e23`` with ``make mbist-faults VARIANT=mbist``
(``flow/mbist/fault/fault.mk`` included after ``flow/mbist/mbist.mk``) on
4 jobs. The RTL is release 1.6's patched copy in ``build/mbist/src``, made
from ``eco/mbist.patch`` with SHA-256 ``003260cf691f``. That patch was not
yet committed when the runs were made, so they must be repeated on the
committed one.

Fault model
-----------

The model holds one fault, armed in the macro instance whose path contains
``+fault_macro``. Each class and its model:

=========  ==============================================================
Class      Model
=========  ==============================================================
sa0, sa1   the cell reads 0 (1) whatever is written
tf_up      a cell at 0 stays 0 when written 1
tf_down    a cell at 1 stays 1 when written 0
alias      a second address decodes to the fault address's word, so both
           read and write that word and the second word is never reached
cf_inv     the victim, a bit next to the aggressor in the same word, is
           inverted after a write that moves the aggressor in the fault's
           direction (0 to 1 or 1 to 0)
cf_idem    as cf_inv, but the victim is forced to the fault's value
mask       one bit of the write mask does not mask, so a write at mask 0
           still writes that bit
=========  ==============================================================

A coupling fault acts on the word as written, whatever that write gave the
victim. Faults act on both ports, since they are faults of the array, and
the model otherwise follows the kit's model, with the BIST enable selecting
the BIST pins and clock.

The fault places are fixed. Run n of a class (n is the macro's fail bit,
0 to 17) takes its address from 0, 255, 1, 254, 127, 128, 85, 170 and 19,
and its bit from 0, the top bit, 1, the top bit less 1, 15, 16 and 29, each
list walked from an offset that depends on the class. Every class thus meets
all nine addresses and the bits 0 and 47 (31 in the merger). The coupling
victim lies above the aggressor on even runs and below on odd ones (the
other way at bit 0 and the top bit), the aggressor rises on runs 2, 3, 6, 7
and so on, and the idempotent value is 1 on runs 4 to 7 and 12 to 15. An
alias joins the address with the one that differs in bit n mod 8. Each
run's line gives its place, and an alias line such as ``address 126 on
127`` means that address 126 decodes to word 127.

The benches are built in two states by Verilator with assertions on, one on
the fault model and one on the kit's model. The kit's model also runs in
four states from X in the simulator, which shows that the test reads no
word before writing it and leaves no flag unknown. A run passes only if the
bench prints its result and ``BENCH PASS``, exactly one macro was armed (none
in the reference runs), the fail word is as expected, and every line of its
log is one the script knows, so that a message of the wrappers' own
assertions fails the run.

Results
-------

Every fault was flagged on its own macro and on no other. Runs that set
that flag alone, of the macros at each place:

=========  ======  ======  ======  ======  ======  =====
Class      lane 0  lane 1  lane 2  lane 3  merger  total
=========  ======  ======  ======  ======  ======  =====
sa0        4 of 4  4 of 4  4 of 4  4 of 4  2 of 2  18
sa1        4 of 4  4 of 4  4 of 4  4 of 4  2 of 2  18
tf_up      4 of 4  4 of 4  4 of 4  4 of 4  2 of 2  18
tf_down    4 of 4  4 of 4  4 of 4  4 of 4  2 of 2  18
alias      4 of 4  4 of 4  4 of 4  4 of 4  2 of 2  18
cf_inv     4 of 4  4 of 4  4 of 4  4 of 4  2 of 2  18
cf_idem    4 of 4  4 of 4  4 of 4  4 of 4  2 of 2  18
mask       4 of 4  4 of 4  4 of 4  4 of 4  2 of 2  18
=========  ======  ======  ======  ======  ======  =====

No class went undetected, so the list of classes not detected is empty.
The reference runs and the closing lines::

   sa0_u_lane0.g_bank[0].u_reference        PASS   0.3 s  address 0 bit 0, fail 00001, 6175 cycles
   alias_u_lane0.g_bank[0].u_reference      PASS   0.4 s  address 126 on 127, fail 00001, 6175 cycles
   cf_inv_u_lane0.g_bank[1].u_reference     PASS   0.3 s  address 170 bit 16 rise to 17, fail 00004, 6175 cycles
   cf_idem_u_merger.gen_buffer[1]           PASS   0.3 s  address 128 bit 31 fall to 30 = 0, fail 20000, 6175 cycles
   none                                     PASS   0.3 s  fault model, no fault, fail 00000, 6175 cycles
   kit                                      PASS   0.3 s  the kit's model, fail 00000, 6175 cycles
   kit_4state                               PASS   1.0 s  the kit's model, four states from X, fail 00000, 6181 cycles
   not detected: none
   147 passed, 0 failed
   CHECK mbist_faults PASS 147 of 147 runs: 8 fault classes on 18 macros, no fault on the fault model and on the kit's model

The bench counts 6,175 core cycles from the data phase of the MBIST_CTRL
write to ``irq`` (6,181 in four states), within the limit of 8,192.

From an empty build folder the target took 41 s: 15 s and 13 s for the two
builds and 12 s for the 147 runs. With the benches built it takes 12 s.

Seen to fail
------------

In a scratch copy of the patched RTL (``build/mbist_swap/src``), the two
merger bits of the fail word in ``sad_top`` were swapped::

   .fail ({merger_fail[0], merger_fail[1], lane_mbist_fail[3], ...

``make mbist-faults VARIANT=mbist MBIST_FAULT_SRC=build/mbist_swap/src
MBIST_FAULT_BUILD=build/mbist_swap/mbist_faults`` failed on the 16 merger
runs and passed the rest::

   sa0_u_merger.gen_buffer[0]               FAIL   0.3 s  address 170 bit 1, 6175 cycles; fail 20000, expected 10000
   sa0_u_merger.gen_buffer[1]               FAIL   0.3 s  address 19 bit 30, 6175 cycles; fail 10000, expected 20000
   mask     detected    18       16      0          2     0
   CHECK mbist_faults FAIL 131 of 147 runs: 8 fault classes on 18 macros, no fault on the fault model and on the kit's model
   make: *** [flow/mbist/fault/fault.mk:29: mbist-faults] Error 1

With ``cf_idem`` listed as ``missed`` in ``flow/mbist/fault/faults.csv``
(not committed), the 18 idempotent runs failed with, for example,
``fail 00001, expected 00000``, and the list read ``not detected: cf_idem
(0 of 18 runs, listed as missed)``.

Before the RTL was there, the model was tried on a stand-in of the test
sequence, which was not kept. With the mask pass left out, all 18 mask
faults went unflagged. With the checkerboard pass left out, 8 of the 18
idempotent couplings went unflagged, those whose forced value is the one
that the write moving the aggressor gives the victim in the solid pass. The model's faults are thus found only by the
elements meant to find them.

Not covered
-----------

* One fault at a time. Linked and multiple faults are not modelled.
* Coupling only between adjacent bits of one word, with inversion and
  idempotent faults. State coupling, coupling between words and between
  bits further apart are not modelled here. The plan claims the first two
  and not the last.
* The classes that the plan does not claim (retention, read disturb,
  deceptive read, stuck-open sense paths, neighbourhood pattern faults) and
  faults of the functional port and the port select, which the test does
  not pass through.
* Faults of the controllers, comparators and the wiring between them, which
  scan tests. The swapped copy shows only that the check sees a fail bit
  on the wrong macro.
* Refused starts, resets during the test and ``test_mode``, which the
  project's testbench covers.
* The fault model runs in two states only. Only the kit's model runs in four.

The committed patch
-------------------

``make mbist-faults VARIANT=mbist`` ran again at ``22b95b5`` on the
committed RTL part of ``eco/mbist.patch`` (commit ``9dbbb57``, the same
RTL as the file above) and passed in 40 s from an empty folder::

    CHECK mbist_faults PASS 147 of 147 runs: 8 fault classes on 18 macros, no fault on the fault model and on the kit's model

Sign-off's mutant draw of release 1.6's lane left one survivor, mutant 12,
``bist_fail <= 1'b1`` inverted in the 256x48 wrapper, so that a mismatch
never sets the flag. No run of the project's testbench has a faulty macro,
so the testbench cannot see it. The same target on a copy of the patched
sources with that one line edited (``MBIST_FAULT_SRC`` naming the copy, not
committed) kills it: every fault on a lane macro went unflagged, and the
merger's runs and the clean runs passed::

    mbist_faults: mask_u_lane3.g_bank[1].u_tracking (address 127 bit 47): 6175 cycles; fail 00000, expected 08000
    CHECK mbist_faults FAIL 19 of 147 runs: 8 fault classes on 18 macros, no fault on the fault model and on the kit's model
