Admission 1
===========

The interface specification, section Streams, holds ``rf_ready`` low
while the lane whose turn it is has no free bank, and section Where
requests meet keeps the limit of a line in progress or already loaded
when CTRL is written. Release 1.6 as released broke both. ``rf_ingress``
set ``rf_ready`` from its own two-entry input register alone, and the load
skid in front of each lane held two more beats, so four beats of the next
line were accepted while its lane held two lines. The lane samples
``cfg_center_limit`` when a line's first beat enters its capture register,
which then happened up to 1,700 cycles after the port had accepted that
beat, so a CTRL write made after the line had started applied to it. A
short line of up to four beats sent to a full lane was counted in ERRORS
and raised ``line_error`` at once, but its lane's ``STATUS.lane_error``
appeared only when the lane freed a bank.

``eco/admission.patch`` (commit ``9e127bb``) counts the lane turns again at
the west port, one for every line of 32 beats or more, registers each
lane's ``ld_ready`` as ``lane_open``, and gives the ingress
``core_config[0] && lane_open[port_turn_next]`` as its between-line enable.
Make applies it first to the copies of releases 1.5 and 1.6.

The bench
---------

``tb/admission`` is a directed testbench of ``sad_top`` on the RTL of a
source copy, release 1.6's ``build/mbist/src`` by default, at the copy's
own core period (6.666 ns) and a 10 ns AHB clock. Its expected words and
counters come from the reference model through ``model/gen_admission.py``
(``tests/cases/admission``). ``make admission-bench`` builds it and runs
the five lines of ``tb/admission/runs.txt``, and ``make test`` runs it as
step ``test-admission`` after building release 1.6's copy.

Every run checks at each ``clk_core`` edge that no beat is accepted for a
lane whose two banks hold lines, and that ``rf_ready`` is not high between
lines while the lane whose turn it is holds two. It checks that each line
took, at its transfer into the lane, the core copy of the limit as it
stood just after the edge that accepted its first beat. The bank state is
read through the hierarchy (``u_lane<i>.bank_full``).

==========  ===================================================================
Run         Case
==========  ===================================================================
``keep``    lines 0 to 7 (256, 32, 32, 32, 256, 32, 32, 32 beats) at limit
            110, then line 8 of 256 beats with a ramp of 0.25 sample a sample
            up to 140 samples, all back to back with ``disp_ready`` high;
            CTRL 0000_0501 written 20 cycles after line 8's first beat. Every
            word against the model at limit 110, and the four counters
``take``    the same with the write 20 cycles after line 7's last beat; line
            8 must start after the core copy took 5, and every word of it
            must fit limit 5
``short``   lines 0 to 7, then a short line of 1, 2, 3 and 4 beats to
            ``u_lane0`` (one run each, from both resets). ERRORS must read 0
            while the line is held, ``lane_error`` must be registered exactly
            4 edges after its last beat, and STATUS.lane_error,
            INT_STATUS.line_error and ERRORS must follow within the status
            mirror's bound; words and counters against the model
``sweep``   the ``keep`` sequence 21 times, with the stream started 0 to 6
            cycles late at three AHB phases and the limit 5 write at a fixed
            time, so that the core copy changes from 3 edges after line 8's
            first beat to 2 edges before it
``timing``  48 CTRL writes with the AHB edges moved 0.17 ns against
            ``clk_core`` each time, then a line and short lines of 1 to 4
            beats sent to an idle lane, with STATUS read throughout
==========  ===================================================================

Before the mend
---------------

``make admission-before`` builds release 1.6's chain without
``eco/admission.patch``, with ``eco/mbist.patch`` as it stood at
``9e127bb~1``, in ``build/admission_before``, and passes only if the bench
builds there and the runs ``keep``, ``take``, ``short`` and ``sweep``
fail. It passed at commit ``d526dc2``::

   test_keep      FAIL   0.38 s  exit 1, log build/admission_before/bench/test_keep.log
       BENCH FAIL at 4969.503 ns: beat 0 of line 8 accepted while u_lane0 holds two lines
       BENCH FAIL at 4976.169 ns: beat 1 of line 8 accepted while u_lane0 holds two lines
       BENCH FAIL at 37506.249 ns: keep: word 154 is 0_0d004248, the model gives 0_10643a31
   test_take      FAIL   0.51 s  exit 1, log build/admission_before/bench/test_take.log
       BENCH FAIL at 5202.813 ns: take: line 8's first beat was accepted at edge 746, before the core copy took limit 5 at edge 773
       BENCH FAIL at 37506.249 ns: line 8 took limit 5 in u_lane0 at edge 2063, the core copy after its first beat (edge 746) was 110
   test_short     FAIL   1.01 s  exit 1, log build/admission_before/bench/test_short.log
       BENCH FAIL at 4969.503 ns: beat 0 of line 9 accepted while u_lane0 holds two lines
       BENCH FAIL at 6353.100 ns: short line of 1: STATUS reads 00000001, 1383.6 ns after the line's last beat
       BENCH FAIL at 13775.289 ns: short line of 1: lane_error of u_lane0 rose 1319 edges after the last beat, expected 4
   test_sweep     FAIL   3.62 s  exit 1, log build/admission_before/bench/test_sweep.log
   test_timing    PASS   0.22 s  exit 0, log build/admission_before/bench/test_timing.log
   admission bench: FAIL, 4 of 5 runs at 6.666 ns
   admission-before: PASS, runs test_keep test_take test_short test_sweep fail without the admission

The ``timing`` run sends lines only to idle lanes, so it passes on both.

With the mend
-------------

``make admission-bench`` on ``build/mbist/src``::

   bench built in 31 s on build/mbist/src
   test_keep      PASS   0.48 s  exit 0, log build/admission/test_keep.log
   test_take      PASS   0.36 s  exit 0, log build/admission/test_take.log
   test_short     PASS   1.05 s  exit 0, log build/admission/test_short.log
   test_sweep     PASS   8.60 s  exit 0, log build/admission/test_sweep.log
   test_timing    PASS   0.26 s  exit 0, log build/admission/test_timing.log
   admission bench: PASS, 5 of 5 runs at 6.666 ns

=====================================================  ======================  ======================
Figure (6.666 ns, ``disp_ready`` high)                 Without the admission   With it
=====================================================  ======================  ======================
beats of line 8 accepted while ``u_lane0`` is full     0, 1 and 2 reported     none
line 8's first beat, edge                              746                     2065, 3 after the bank
                                                                               is freed at 2062
limit of line 8, written 20 cycles after its first     5                       110
beat
short line's ``lane_error`` after its last beat        1,319 edges             4 edges
=====================================================  ======================  ======================

Timing of the mended RTL
------------------------

All edges are ``clk_core`` edges, counted from the edge named first.

* A line's first beat accepted at edge E reaches its lane at E + 2, where
  the lane samples ``cfg_center_limit``, which holds the core copy as
  loaded at E or before. So a line takes the copy as it stands just after
  E. In every run of every case the path took exactly 2 edges.
* The core copy took a CTRL write 23.375 to 29.953 ns after the
  ``clk_ahb`` edge that ends the write's data phase, at the 4th or 5th
  ``clk_core`` edge after it (48 writes over all phases). That is the third
  ``clk_core`` edge after the next ``clk_ahb`` edge, more than 1 ``clk_ahb``
  and 2 ``clk_core`` cycles and at most 1 ``clk_ahb`` and 3 ``clk_core``
  cycles (23.3 to 30.0 ns).
* Sweep: with the copy loaded at L, line 8 took the new limit for
  L - E = -2, -1 and 0 and the old one for 1, 2 and 3, at all three AHB
  phases (21 trials)::

     TRIAL 3 phase 0.0 ns, stream 3 cycles late: write data phase edge at 140083.100 ns, core copy loaded 26.221 ns and 4 clk_core edges after it, at L = E + 1, line 8 took 110
     TRIAL 4 phase 0.0 ns, stream 4 cycles late: write data phase edge at 177613.100 ns, core copy loaded 25.801 ns and 4 clk_core edges after it, at L = E + 0, line 8 took 5

* The first beat waiting for ``u_lane0`` was accepted 3 edges after the
  edge at which the lane freed a bank (``bank_full`` 11 to 10).
* A short line's ``lane_error`` register rose 4 edges after its last beat,
  held or idle lane alike, and STATUS.lane_error read 1 86.5 to 166.8 ns
  after that beat (8 lines). The bench holds it to 10 ``clk_core`` and 12
  ``clk_ahb`` cycles (186.7 ns), the register's 4 edges, the mirror's
  10 ``clk_ahb`` and 6 ``clk_core`` cycles and two for the read.
* A line of 256 beats to an idle lane raised ``sts_busy`` 4 and
  ``lane_busy`` 5 edges after its first beat, and STATUS.lane_busy read 1
  101.8 ns after it. ``lane_busy`` fell 14 edges before the line's last
  word left the east port, and STATUS.lane_busy read 0 16.8 ns before it,
  so ``lane_busy`` at 0 does not mean the words have left.
* A short line of one beat never raised ``sts_busy``. Lines of 2, 3 and 4
  beats raised it for 1, 2 and 3 cycles, ending 4 edges after the last
  beat, and STATUS.lane_busy read 1 in 0, 3 and 3 of 30 reads.

Other runs on the mended copies
-------------------------------

Each was run once, one after the other on at most 4 threads, the lockstep
before this record's commits and the others at ``feef424``. None of these
commits changes the RTL, the patches or the lockstep's flow, which are
``9e127bb``'s.

=======================================================  ===========================================  ======
Run                                                      Result                                       Time
=======================================================  ===========================================  ======
``sh build/mbist/src/tb/top_units/run.sh``               fit, ahb, cdc and ingress PASS, and each     116 s
                                                         fails with a spoiled expected value
``sh build/mbist/src/tb/lane/run.sh 17``                 47 runs, 0 failed                            33 s
top unit tests on ``rtl/`` with ``eco/admission.patch``  fit, ahb, cdc and ingress PASS, and each     123 s
alone (``build/admission_only/src``)                     fails with a spoiled expected value
released testbench on the same copy (``tb/run.sh``,      12 of 12 PASS, runs 7.9 s                    202 s
7.5 ns)
``make lockstep VARIANT=mbist LOCKSTEP_THREADS=3``       ``CHECK lockstep PASS 12 of 12 runs``, with  301 s
                                                         the mask, lane compares and hold checks
                                                         (bench build 88 s)
``make test`` in a fresh clone with an empty ``HOME``    5 of 5 steps, ``test-admission`` PASS in     447 s
                                                         41 s
=======================================================  ===========================================  ======

``eco/eco1.patch`` and then ``eco/eco2.patch`` apply to the copy with the
admission alone without fuzz or rejects, with hunks in ``sad_top.sv``
moved by 32 lines.

Not run or not checked
----------------------

* Sign-off and the layout flows were not run. The admission changes
  ``sad_top`` alone, and release 1.6's recorded layout was built from
  sources with it (record ``release_1_6``).
* The words of the failing input first reported (depth 2 of line 8 at
  0D00_101A against 11BB_0A22) came from a texture that is not in the
  repository. The bench's line 8 is made afresh by the model with the same
  ramp, and its depth 2 reads 0D00_4248 at limit 5 against 1064_3A31 at
  limit 110.
* The measured figures come from one clock ratio, 6.666 ns against 10 ns.
  The edge counts inside the core do not depend on it, the nanosecond
  figures do.
* The bench checks the limit at the lane port with ``disp_ready`` high and
  no gaps in the RF stream. With gaps or back-pressure the path from the
  port to the lane was not timed.
* Only a short line to ``u_lane0`` is sent to a full lane. Long lines
  without ``rf_last`` are not sent.
