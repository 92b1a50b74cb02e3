Lockstep 1
==========

Release 1.5, the power-recovery derivative, will change only the RTL, and
must behave as release 1.4 at every port of ``sad_top``, cycle for cycle.
``make lockstep`` (Project checks, section Lockstep) runs both RTL
copies under release 1.4's testbench and stops at the first output that
differs. Release 1.5's copy does not exist yet, so these runs judged the
check itself: on a new copy equal to release 1.4 it must pass every run,
and on copies with one clock gate enable changed it must fail.

Every run was made at ``f41c3cd`` on 3 threads, with release 1.4's copy
built by ``make eco2-source`` (equal to ``150mhz/eco2/src`` of the release
build, file for file) and each new copy made from it in
``build/lockstep_copies``. The benches of the copies had been built just
before that commit from the same generated files, which make found
unchanged at it, and the unchanged copy was built again from nothing in
the default folder, ``build/low_power/lockstep``, in 76 s. The commands
were, for example::

   make lockstep VARIANT=low_power LOCKSTEP_NEW=build/lockstep_copies/equal \
     LOCKSTEP_BUILD=build/low_power/lockstep_equal
   make lockstep VARIANT=low_power LOCKSTEP_NEW=build/lockstep_copies/accumulate \
     LOCKSTEP_BUILD=build/low_power/lockstep_accumulate [LOCKSTEP_CONTINUE=1]

Equal copy
----------

The copy of release 1.4 passed every run, with the testbench's own verdict
and no difference at any of the 10 outputs::

   test=workload                          PASS   2.54 s  bench PASS, 10 outputs equal at 12893 clk_core and 8595 clk_ahb edges
   test=random,seed=1                     PASS  11.00 s  bench PASS, 10 outputs equal at 59187 clk_core and 39455 clk_ahb edges
   test=ctrl_midline,limit_traffic        PASS  15.52 s  bench PASS, 10 outputs equal at 85563 clk_core and 57037 clk_ahb edges
   test=random,seed=2                     PASS  12.00 s  bench PASS, 10 outputs equal at 56445 clk_core and 37627 clk_ahb edges
   CHECK lockstep PASS 12 of 12 runs, every output of sad_top equal at every edge of both clocks

The twelve runs took 99 s. With ``LOCKSTEP_STATES=4`` the same copy passed
all twelve in the four-state simulator, from X, in 45 s, compile included.
Its edge counts differ from the two-state ones by up to 4,200 in a run,
because the testbench's own timing is not the same in both simulators.

One clock gate changed
----------------------

Each copy changes one line of release 1.4's RTL, and the line_late copy
adds the register that delays the enable:

================  ==============================  ==================================================
Copy              File                            Change
================  ==============================  ==================================================
``accumulate``    ``rtl/lane/lag_unit.sv``        ``u_cg_accumulator``: ``.enable (accumulate ||
                                                  clear)`` to ``.enable (accumulate)``
``line_late``     ``rtl/lane/sad_lane.sv``        ``u_cg_line``: ``.enable (line_start)`` to
                                                  ``.enable (line_start_late)``, with
                                                  ``line_start_late <= line_start`` on clk_core
``hrdata_write``  ``rtl/top/ahb_slave.sv``        ``u_cg_read``: ``.enable (read_access ||
                                                  !rst_n)`` to ``.enable (selected || !rst_n)``,
                                                  so that it also opens on writes
``disp_idle``     ``rtl/common/skid_buffer.sv``   ``u_cg_out``: ``.enable(out_load || !rst_n)``
                                                  to ``.enable(out_load || !rst_n || !out_valid)``
================  ==============================  ==================================================

In the accumulate copy every run stopped at its first difference, a few
nanoseconds before the testbench took the same word::

   LOCKSTEP FAIL at 2393.094 ns, clk_core falling edge 359: disp_data reference 32'h00d7097e, new 32'h00e13b9e
   test=workload                          FAIL   0.34 s  bench no verdict, first difference at 2393.094 ns, clk_core falling edge 359: ...
   CHECK lockstep FAIL 12 of 12 runs (test=workload test=random,seed=1 ...), first test=workload: ...

With ``LOCKSTEP_CONTINUE=1`` the run went on, and the testbench failed too::

   test=workload                          FAIL   0.55 s  bench FAIL (BENCH FAIL at 2396.4 ns: line 0 word 1: expected 0_00d7097e (limit 32), seen 0_00e13b9e), first difference at 2393.094 ns, ...
   LOCKSTEP FAIL 1846 of 3041 edges differ, first at 2393.094 ns, ...; edges by port: disp_data 1846

===============  ==============  ==============  ========================================================
Copy             Testbench       Lockstep        First difference of the first failing run
===============  ==============  ==============  ========================================================
equal            12 of 12 pass   12 of 12 pass
accumulate       12 of 12 fail   12 of 12 fail   workload, 2393.094 ns, clk_core falling edge 359,
                                                 ``disp_data`` 00d7097e against 00e13b9e
line_late        12 of 12 fail   12 of 12 fail   workload, 2198.100 ns, clk_ahb falling edge 220,
                                                 ``disp_last`` 0 against 1
hrdata_write     12 of 12 pass   9 of 12 fail    random,seed=1, 14655.201 ns, clk_core rising edge 2199,
                                                 ``ahb_hrdata`` 00000000 against 00002001
disp_idle        12 of 12 pass   12 of 12 fail   workload, 2213.100 ns, clk_ahb rising edge 222,
                                                 ``disp_data`` 00a50db8 against 00000000
===============  ==============  ==============  ========================================================

The last two copies pass the testbench and fail the lockstep. The
testbench reads ``ahb_hrdata`` only in a read's data phase, and
``disp_data`` only while ``disp_valid`` is high, where it checks every word
and holds a stalled one. The differences lay outside those cycles: the old
value of the written register after a write, and the data of the stage
before the output on ``disp_data`` while ``disp_valid`` is low (17,164 of
21,488 edges in the workload run). No write changed ``ahb_hrdata`` in
workload, shift and backpressure, which pass with the read data gate.

With ``LOCKSTEP_CONTINUE=1`` most line_late runs went on until the
testbench's 4 ms watchdog or its no-progress limit, up to 252 s a run at
``-O0``, which is inside the 300 s time-out but would not be on a machine
half as fast. A time-out counts as a failure.

In four states the accumulate copy failed every run with X on
``disp_data`` (``32'hxxxxxxxx``), and the disp_idle copy failed every run
within 80 ns, where the gate left open after reset loads X into
``disp_last``. The hrdata_write copy failed the same 9 runs as in two
states.

Build time
----------

The paired bench holds both RTL copies and the testbench. The testbench's
coroutines are compiled into one C++ file of 12.6 MB, which decided the
build time. The simulator's build now compiles the model without
optimization.

=================  ==========  ===============
C++ optimization   Build       Twelve runs
=================  ==========  ===============
``-Os`` (default)  23 min      21 s
``-O1``            934 s       16 s
``-O0``            76 to 95 s  93 to 99 s
=================  ==========  ===============

At all three levels every run passed and counted the same edges, so the
level changes the speed alone. The runs at ``-Os`` were started by hand
from the same file list, before the build went into make.

Not checked
-----------

* Release 1.5's RTL: ``make lockstep VARIANT=low_power`` fails as it
  must, with ``CHECK lockstep FAIL pair: no file list
  build/low_power/src/tb/sad_tb.f``, until ``low-power-source`` exists.
* The testbench holds ``scan_en``, ``test_mode`` and ``scan_in`` low, so the
  gates' test enables, the scan paths and ``scan_out`` in shift are never
  compared.
* The comparison sees values at clock edges only. Every output of release
  1.4 is a register or a constant, so nothing is lost, but an output that
  the new RTL makes combinational could differ between two edges unseen.
* Seeded runs with random initial values are not supported, since the two
  copies draw different values for flops without reset. The four-state
  run stands in for them.
* The copies with one change were made by hand, and only four changes
  were tried, two in the lane and two in the AHB slave and the skid
  buffer.
