Lockstep 3
==========

Release 1.6 adds a memory test of the 18 SRAMs to release 1.5. With the
test never started it must behave as release 1.5 at every port of
``sad_top``, cycle for cycle, and only two register reads may differ.
``make lockstep VARIANT=mbist`` (Project checks, section Lockstep, Release
1.6 against release 1.5) runs release 1.5's RTL as the reference and
release 1.6's RTL from ``build/mbist/src`` side by side on every run of
release 1.5's locked testbench at 6.666 ns. It compares all ten outputs at
every edge of both clocks and masks only those two reads.

Every run was made on 3 threads in two states, with ``flow/lockstep`` as
committed at ``d00cb3c``, whose hold checks were still off by default
with ``VARIANT=mbist``. The reference is ``build/low_power/src``, which
``make lockstep VARIANT=mbist`` builds first through a make call of its
own with ``VARIANT=low_power``, from the three released patches.

Release 1.6
-----------

``eco/mbist.patch`` as committed at ``9dbbb57`` changes the RTL and
``design.json`` but leaves ``tb/sad_tb.f`` with release 1.5's 20 RTL
files. The lockstep takes each copy's RTL from that list, so ``make
lockstep VARIANT=mbist`` fails at the bench build, 1.3 s after it starts::

   %Error-MODMISSING: .../mbist/lockstep/new/rtl/lane/sad_lane.sv:480:3: Cannot find file containing module: 'mbist_controller'
   %Error-MODMISSING: .../mbist/lockstep/new/rtl/top/sad_top.sv:490:3: Cannot find file containing module: 'mbist_control'
   CHECK lockstep FAIL bench build failed, see /work/lock/build/mbist/lockstep/build.log

Release 1.6's own ``tb/run.sh`` builds from the same list, so the patch
must add ``rtl/common/mbist_controller.sv`` and ``rtl/top/mbist_control.sv``
to ``tb/sad_tb.f``. We added those two lines in a copy of
``build/mbist/src`` (``build/scratch16/mbist``, not committed) and ran::

   make lockstep VARIANT=mbist LOCKSTEP_NEW=build/scratch16/mbist LOCKSTEP_BUILD=build/scratch16/lockstep_mbist [LOCKSTEP_HOLD=1]

Release 1.6 passed all twelve runs, with the compares inside the lanes,
and again with the hold and gate checks::

   test=regs,sad_high                     PASS  22.07 s  bench PASS, 10 outputs equal at 67135 clk_core and 44752 clk_ahb edges, ahb_hrdata masked at 95 edges in ID reads and 30 in INT_ENABLE[3] reads, 4 lanes, 489424 values equal where read, hold checks off
   test=resets,limit_resets,run_resets    PASS  11.44 s  bench PASS, 10 outputs equal at 32974 clk_core and 21981 clk_ahb edges, ahb_hrdata masked at 520 edges in ID reads and 0 in INT_ENABLE[3] reads, 4 lanes, 1293038 values equal where read, hold checks off
   CHECK lockstep PASS 12 of 12 runs, every output of sad_top equal at every edge of both clocks but the masked reads of ID and INT_ENABLE[3], lane values equal where read, every gated group held and its clock shut where release 1.5 does not read it

Only the regs run and the resets run read ID or INT_ENABLE. Every run
counted the same edges and lane values as release 1.5 against release 1.4
in the same build folder, and the hold run the same group edges.

===========================  ==============  ==============  ============
Run (``build/scratch16``)    Bench build     Twelve runs     Total
===========================  ==============  ==============  ============
``lockstep_mbist``           76 s            171 s           247 s
``lockstep_mbist_hold``      75 s            187 s           263 s
===========================  ==============  ==============  ============

Since that run the hold and gate checks are on by default with
``VARIANT=mbist`` (``LOCKSTEP_HOLD=1``), as with ``VARIANT=low_power``.

A copy of release 1.6 that holds ``rf_ready`` low one cycle longer after
reset (``build/scratch16/mbist_ready_late``) failed all twelve runs::

   test=workload                          FAIL   0.03 s  bench no verdict, first difference at 106.656 ns, clk_core falling edge 16: rf_ready reference 1'h1, new 1'h0

The mask
--------

Release 1.5's testbench reads ID, writes FFFF_FFFF to INT_ENABLE and reads
it back, and writes FFFF_FFFF to 028 and 02C as unmapped addresses. In
release 1.6 a write to 028 starts a test only with the key (4D42_0001), so
these writes start nothing, and INT_ENABLE keeps bit 3. The mask excuses a
difference on ``ahb_hrdata`` only for these exact pairs:

==================================  ===========  ===============================
Read                                Release 1.5  Release 1.6
==================================  ===========  ===============================
ID (000 to 003)                     5AD0_0101    5AD0_0102
INT_ENABLE (010 to 013) after a     bit 3 is 0   bit 3 is 1, every other bit
word write that set bit 3                        as release 1.5's
==================================  ===========  ===============================

The mask follows the AHB inputs of ``sad_top`` and nothing inside either
copy. Every other output, and every other bit and read of ``ahb_hrdata``,
is compared as before. Because the new copy's reads would fail release
1.5's testbench, the reference drives the ports, so a run passes only if
the testbench passes on release 1.5's outputs and no unmasked output ever
differed.

The slave's read data register loads at the end of a read's address phase
and holds its word until the next read is taken, so ``ahb_hrdata`` still
carries the ID after the data phase. A mask held to the data phase alone
would fail every run that reads ID, though nothing is wrong. We ran the
regs and resets runs with such a mask on the stand-in copy below
(``LOCKSTEP_CONTINUE=1``)::

   LOCKSTEP FAIL 85 of 111887 edges differ, first at 173.316 ns, clk_core falling edge 26: ahb_hrdata reference 32'h5ad00101, new 32'h5ad00102; edges by port: ahb_hrdata 85
   LOCKSTEP FAIL 510 of 54955 edges differ, first at 106506.015 ns, clk_core rising edge 15978: ahb_hrdata reference 32'h5ad00101, new 32'h5ad00102; edges by port: ahb_hrdata 510

The mask therefore lasts from the edge that takes a read of ID, or of
INT_ENABLE with bit 3 set, until the next read is taken. The values must
still be exactly the pair above at every masked edge.

Stand-in copies
---------------

Before ``eco/mbist.patch`` was committed, the check was judged on copies of
release 1.5's ``build/low_power/src`` in ``build/scratch16``. The copy
``good`` changes only ``ahb_regs`` as release 1.6 will: ID 5AD0_0102 and a
4-bit INT_ENABLE, whose bit 3 reaches no interrupt. Each other copy adds
one fault to ``good``. None of them was committed. The commands were::

   make lockstep VARIANT=mbist LOCKSTEP_NEW=build/scratch16/good LOCKSTEP_BUILD=build/scratch16/lockstep_good
   make lockstep VARIANT=mbist LOCKSTEP_NEW=build/scratch16/good LOCKSTEP_BUILD=build/scratch16/lockstep_good_hold LOCKSTEP_HOLD=1

===============  ==========================================  ===========  ================================================
Copy             Change from ``good``                        Runs         First stop
===============  ==========================================  ===========  ================================================
``good``         none                                        12 of 12     regs: 95 edges masked in ID reads and 30
                                                             pass         in INT_ENABLE reads, resets: 520 in ID reads
``ready_late``   ``rf_ingress`` holds ``rf_ready`` low one   12 of 12     workload, 106.656 ns, clk_core falling edge
                 cycle longer after reset                    fail         16, ``rf_ready`` 1 against 0
``start_key``    028 takes any write and reads it back in    1 of 12      regs, 2293.104 ns, clk_core falling edge 344,
                 bit 0 (start without the key)               fail         ``ahb_hrdata`` 00000000 against 00000001
``id_bits``      ID 5AD0_0103                                2 of 12      regs, 163.317 ns, clk_core rising edge 25,
                                                             fail         ``ahb_hrdata`` 5ad00101 against 5ad00103
``enable_bits``  INT_ENABLE 5 bits wide                      1 of 12      regs, 1693.164 ns, clk_core falling edge 254,
                                                             fail         ``ahb_hrdata`` 00000007 against 0000001f
===============  ==========================================  ===========  ================================================

The run of ``good`` took 232 s, of which the bench build was 82 s. The
last two copies differ only inside a masked read, in bits outside the
excused pair, and the mask does not hide them. The ``good`` copy also
passed all twelve runs with ``LOCKSTEP_HOLD=1`` and the lane checks naming
release 1.5::

   CHECK lockstep PASS 12 of 12 runs, every output of sad_top equal at every edge of both clocks but the masked reads of ID and INT_ENABLE[3], lane values equal where read, every gated group held and its clock shut where release 1.5 does not read it

Release 1.5 against release 1.4
-------------------------------

The changes keep ``make lockstep VARIANT=low_power`` as it was. We ran it
at ``9ddc595`` and again with the changes, in the same build folder.
``summary.txt``, the make output and every run log matched line for line
once the run times were taken out, and ``pair.log`` matched byte for
byte. The bench was built
again, because the lane checker gained a parameter for the reference's
name::

   CHECK lockstep PASS 12 of 12 runs, every output of sad_top equal at every edge of both clocks, lane values equal where read, every gated group held and its clock shut where release 1.4 does not read it

Not checked
-----------

* The memory test itself. A run in which a test starts is outside the
  lockstep by definition, and release 1.6's own testbench covers it.
* Release 1.5's testbench holds ``scan_en``, ``test_mode`` and ``scan_in``
  low, so the wrappers' ``A_BIST_EN`` gating by ``test_mode`` and the scan
  paths through the new flops are never compared.
* ``make lockstep VARIANT=mbist`` on the committed patch. It fails at the
  bench build until ``tb/sad_tb.f`` lists the two new files, and release
  1.6 passed only in the copy that adds them.
* Four states. Every run here was in two states, from zeros.
* The lockstep does not judge release 1.6's registers against their
  specification. A new copy that never sets INT_ENABLE[3] reads as release
  1.5 does and passes, and that fault is left to release 1.6's own
  testbench.
