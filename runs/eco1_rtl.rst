First ECO, RTL and function
===========================

The first ECO adds SAD_LIMIT and INT_STATUS.sad_high (the interface
specification, section SAD limit) to release 1.1. The locked sources stay as
they are, and ``eco/eco1.patch`` changes a copy of them in
``build/compact/eco1/src``. Every run below judged that copy, made by
``make eco1-source``. The first runs were made at commit c93e249, and the
runs quoted are those at commit 1c38f18, whose patch adds one bench check
found by a second mutant draw (see below).

Tests of the patched copy
-------------------------

``make eco1-test`` ran the model's tests, the twelve bench runs with zeros
and with random initial values (seed 1), the four top-level unit tests and
the four-state reset simulation of the RTL, in 21 minutes, most of it the
two bench builds::

   eco1-test-model            PASS     2 s
   eco1-test-bench            PASS   577 s
   eco1-test-bench-random     PASS   599 s
   eco1-test-units            PASS    97 s
   eco1-test-xreset           PASS     0 s
   eco1: 5 passed, 0 failed

The new checks sit in three of the existing runs, since sign-off takes
twelve runs at most and all twelve were in use:

===================================  ========================================================
Run                                  New part
===================================  ========================================================
``test=regs,sad_high``               every word's flag against the bench model at six limits,
                                     W1C and ``irq`` for each, and the W1C race on bit 2
``test=ctrl_midline,limit_traffic``  limit writes in sustained traffic, then a limit write at
                                     every spacing from 1 to 16 cycles after a CTRL write
``test=resets,limit_resets``         each reset alone and both with a limit of 00FF and flags
                                     arriving, with accesses in the first cycle after each
===================================  ========================================================

Some lines from the logs::

   limit 0: limit 0000, 28 of 33 words flagged, INT_ENABLE 100
   limit at a word's SAD: limit 0028, 16 of 34 words flagged, INT_ENABLE 011
   limit FFFE: limit fffe, 12 of 34 words flagged, INT_ENABLE 000
   W1C race: sad_high set at edge 245, clear issued at 243 takes effect at 245, INT_STATUS 00000006
   W1C race: sad_high set at edge 245, clear issued at 244 takes effect at 246, INT_STATUS 00000002
   limit_traffic: 69 INT_STATUS reads, 43 with sad_high set, 24 of them bound to it by a word
   limit_config: config_pending falls 8 clk_ahb cycles after a lone SAD_LIMIT write
   ahb: 16986 reads checked, 467 read-after-write, 75 W1C and event collisions, 23 first-cycle accesses, 0 errors
   rtl: ID 5ad00100, STATUS 00000020, SAD_LIMIT 0000ffff, 5 result words

The twelve runs take 8.7 s together with zero initial values and 8.3 s
with random ones.

Checks on a bad design
----------------------

Each new check was seen to fail once. A scratch copy of the patched RTL took
six faults, each switched on by a plusarg, and the three runs above ran
with each, on the bench of c93e249. These faults were never part of the
patch.

=========================================================  ==========================================
Fault                                                      First failure
=========================================================  ==========================================
``>=`` in place of ``>`` in the core's compare             limit FFFF: word 0 (SAD ffff) flagged
a SAD_LIMIT write sets no pending flag                     limit 0: word 0 (SAD ffff) not flagged,
                                                           and the traffic monitor
INT_STATUS clear wins over an event in the same cycle      W1C race on bit 2 (and on bit 0)
SAD_LIMIT resets to 0                                      SAD_LIMIT reset read, and the reset
                                                           simulation (``register reads unknown or
                                                           wrong``)
INT_ENABLE[2] left out of ``irq``                          limit 0: word 0, irq 0
the core compares with the AHB register, not its copy      none: every run passed
=========================================================  ==========================================

The last fault is a crossing fault with no function of its own. The AHB
register and the copy differ only between a write and its acknowledge, and
there the specification allows either limit, so no bench can tell them
apart. Sign-off's crossing check would see the new path, but it was not run
here (see below).

Sign-off's function checks
--------------------------

A sign-off configuration for the ECO's top is not part of this change, so
we ran the function groups with a configuration outside the project: the
compact top's configuration with ``include`` reduced to the ECO's locked
limits, ``design`` pointing at the patched copy's ``design.json``, and the
layout's variables, files and lane views left out. ``ahb_hwdata[2]`` to
``[7]`` and ``[15]`` also left its allowance of unread inputs, since
SAD_LIMIT reads them. From the project's root, one after the other::

   signoff run /tmp/eco1_fn.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco1_function
   signoff run /tmp/eco1_fn.toml --only mutants --seed 2 -j 4 --out build/eco1_function_seed2

The first, at commit 1c38f18::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 426 s
           note: survivor 90 (control): .../compact/eco1/src/rtl/top/sad_top.sv:364: result_out is never reset
   figures: bench_cycles_per_result=29
   SIGNOFF PARTIAL eco1_fn (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

Lines reach 99.66% (594 of 596) and branches 98.86% (259 of 262). The
default draw caught 30 of 30 mutants over all modules and 19 of 20 in
control logic, as at releases 1.0 and 1.1, at c93e249 and at 1c38f18 alike.
Survivor 90 is the same mutant as there, and not part of the change.

The second draw (seed 2) looked for more mutants in the changed modules.
At c93e249 it left ``lane_busy[0]`` stuck at 0 (mutant 6, in ``sad_top``)
alive, because the bench checked the busy bit only of the lane that the
counting test happened to load. The bench now loads each lane alone in
turn and checks STATUS[3:0] each time, which catches it:

===========================  ===========  ===============
Seed 2 draw                  Caught, all  Caught, control
===========================  ===========  ===============
c93e249                      26 of 30     17 of 20
1c38f18                      27 of 30     17 of 20
===========================  ===========  ===============

Mutants of both draws in the changed modules:

======  ====  =======  ============================================================  ===========
Number  Seed  Draw     Mutant                                                        Verdict
======  ====  =======  ============================================================  ===========
7       1     all      ahb_regs: bit 1 of ``int_status & int_enable`` stuck at 1     caught
10      1     all      sad_top: ``lane_error[3]`` stuck at 1                         caught
11      1     all      status_mirror: ``core_rst_n`` stuck at 1 in a counter's gate  equivalent
90      1     control  sad_top: ``result_out`` never reset                           survived
102     1     control  ahb_regs: ``ctrl_write || limit_write`` stuck at 0            caught
6       2     all      sad_top: ``lane_busy[0]`` stuck at 0                          caught (was
                                                                                     a survivor)
7       2     all      ahb_regs: address bit 2 stuck at 1 in the SAD_LIMIT decode    caught
15      2     all      status_mirror: bit 1 of ``event_held``'s clear stuck at 0     caught
98      2     control  sad_top: ``disp_valid && disp_ready`` stuck at 1 in           caught
                       ``result_out``
======  ====  =======  ============================================================  ===========

Mutants 102 of the first draw and 7 of the second touch the new logic, so
the change is judged mostly by the faults of the previous section. The
other survivors of the second draw lie outside the changed modules, in the
lanes (5, 20, 22, 97), ``rf_ingress`` (94) and ``ahb_slave`` (106, a write
that also loads the read register). The change does not touch those
modules, and they were left without a new test. We did not run the seed 2
draw on release 1.1.

Misses and weaknesses
---------------------

* Six survivors of the seed 2 draw remain, outside the changed modules
  (5, 20, 22, 94, 97, 106), and survivor 90 of the default draw.
* Sign-off ran only its function groups. Gate-level simulation, synthesis,
  equivalence, the crossing check and every layout check were not run on
  the patched design, and the verdict is PARTIAL, not PASS.
* No bench can see a core compare against the AHB register instead of the
  copy (the sixth fault). Only the crossing check would.
* INT_STATUS.sad_high is sticky, so in sustained traffic the bench judges
  each read against all words since the last clear. A core copy made of
  bits of the old and the new limit shows only where it flags a word that
  neither limit flags, which the traffic's SAD classes (192, 4000 and FFFF)
  make likely for values below 192 or at FFFF but not for every value.
* The bound of 1 clk_ahb and 3 clk_core cycles is checked at every limit
  write of the traffic run. The bound of 6 and 9 cycles behind a transfer
  in flight is derived but not measured, and the bench checks there only
  that config_pending holds and that the new limit is in force after it.
* ``tb/run.sh`` takes about 8 minutes to build the patched bench, against
  about 2 for release 1.1's bench, almost all of it in the C++ compile of
  the bench's largest file. Sign-off's own build of the same bench took
  under 2 minutes. The cause was not traced.
* The netlist parts of the reset simulation and of the scan shift were not
  run, since the patched design has no netlist yet.
