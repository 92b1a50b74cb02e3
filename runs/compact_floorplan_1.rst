Compact floorplan 1
===================

The runs that decided the compact outline (``VARIANT=compact``), from the
first placement to the layouts of release 1.1. Each run built the lane or
the top from synthesis to the ECO's GDS on 4 layout threads. Timing is the
flow's own reading on extracted wires, and the project checks ran on the
flow's extraction (``make checks VARIANT=compact``), not on sign-off's.
Overflow is that of the second global route, after repair.

Lane
----

The lane was built once, at the outline derived in the plan (section
Compact outline): 1,442.88 x 748.44 um, pins every 0.96 um in a 200 um
corridor. Synthesis gave the same netlist as the first outline, byte for
byte. At placement, with ideal clocks, one lag unit's adder chain read
-0.479 ns (``g_lag[0].u_lag.difference[0][1]`` to ``sad[17]``, 30 levels,
with a 0.081 pF wire on an ``o21ai_1``). The first outline's placement had
no internal path under +0.8 ns. Repair after the clock tree took it back,
and nothing in the floorplan was changed for it:

===========================  ===============  ===============
Figure                       first outline    compact
===========================  ===============  ===============
setup at placement (ns)      +0.816           -0.479
setup after the ECO (ns)     +0.721           +0.806
hold after the ECO (ns)      +0.099           +0.101
lane latency, slow (ns)      1.599            1.600
sink off the lane mean (ns)  0.127 (skew)     0.083
overflow (tracks)            3                7
router markers               0                0
===========================  ===============  ===============

The pins fit the corridor (100 slots west, 90 east, every 0.96 um) and the
detailed router left no marker around them. The lane's first sign-off run
passed every check but ``record``, since ``runs/signoff.csv`` held no row
for ``sad_lane_compact`` yet. Its second run wrote the row and gave SIGNOFF
PASS (setup +0.820 ns, hold +0.103 ns).

Top
---

Eight runs of the top on the routed compact lane. The die is 3,015.84 x
1,890.00 um in every run.

=====  =====================================  ========  ========  ==============  ============  ========
Run    Change                                 Setup     Hold      Flat timing     Sink / lane   Overflow
=====  =====================================  ========  ========  ==============  ============  ========
1      first outline's settings               +0.599    +0.034    -0.771 (shift)  0.154/0.063
2      reset region between the lanes         +0.782    +0.062    +1.090/+0.050   0.123/0.090   82
3      guide density 0.40                     routing stopped, 8,676 tracks over
4      IQ regions 110 um deep                 +0.896    +0.051                                  89
5      IQ port buffers in their regions       +1.128    +0.038                                  26
6      fit arbiter out of the merger region   +0.877    +0.032                                  16
7      run 6 and Metal3 at 0.1                +0.891    +0.043    +1.090/+0.092   0.167/0.091   3
8      run 5 and Metal3 at 0.1                +1.012    +0.043    +1.090/+0.067   0.111/0.038   2
=====  =====================================  ========  ========  ==============  ============  ========

Setup and hold are the flow's worst slacks after the ECO (slow setup, fast
hold). Flat timing is the project check (setup, hold). Sink / lane is the
clock report's worst sink off its level's mean and worst lane mean off the
top's, against 0.175 and 0.1 ns. Empty cells were not measured. Run 1's
overflow was not kept.

**Reset path.** In run 1 flat timing failed in the shift mode, where the
reset pin has 7.5 ns to every reset pin of the lanes (the bypass of the
reset synchronizer)::

   path worst setup -0.771 rst_core_n u_lane2/sts_error$_DFFE_PN0P_/RESET_B

The placer had put the bypass mux at x = 2,106 um, 600 um east of the
spine's middle. The reset came up the south channel at x = 1,507 um, ran
east to the mux and 1,260 um back west to ``u_lane2``'s pin, through 47
repeaters, most of them ``buf_1`` and ``buf_2`` a fanout each. The
synchronizer and the cell that drives the lanes' reset pins (found through
the lane pins, since synthesis leaves it unnamed) now sit in a 20 um region
just above the south channel's mouth. The same check read +2.326 ns in run
2, and the functional path from the synchronizer to ``u_lane2``, the
flow's worst in run 1 at +0.599 ns, was no longer among its worst paths.

**IQ port buffers.** Global routing of run 2 ran over on vertical edges
in the strips east and west of the south lanes, below the spine. The nets
there were ``iq_out`` and ``iq_in``: the port buffers and hold buffers of
about half the bits stood at y = 752 to 786 um, below the IQ band (792 to
940 um). The placer keeps other cells out of a guide region, so buffers
added after the floorplan went to the nearest free rows, which the first
outline's spine had around its band and the compact spine has only in the
strips. Deeper regions (run 4) left them where they were. With the port
buffers made members of the region of the flops that they serve (run 5)
all 258 stayed inside, and the vertical overflow went.

**Merger region.** The rest of the overflow lay on Metal3, a track or two
over on some 20 edges, at the east end of the merger's region under the
east SRAM (x = 1,860 to 1,960 um), on the east lanes' result words and the
merger's own nets::

   H 1936.8000 871.2000 capacity 25 usage 27 net:gen_port\[3\].u_result_skid.out_payload\[0\] ...
   [INFO GRT-9011] Tightest area (1857.6, 820.8) (1886.4, 849.6) um: 113% of what detailed routing can fill

A lower guide density (run 3) made the merger's and the AHB's regions fill
the spine's whole height between the SRAMs, which closed the middle of the
spine to horizontal wires, and global routing failed. Taking the fit
arbiter out of the region (run 6) halved the overflow, but its 113 cells
then spread from x = 890 to 2,222 um, its gated registers came late on the
clock, and the top's worst sink moved to 0.167 ns from its mean, against
the 0.175 ns budget (run 7). Run 8 keeps the arbiter in the region and lets
global routing use 90% of Metal3's tracks instead of 80%. Both global
routes then end 3 and 2 tracks over, as the first outline's did, and the
detailed router left no marker in any run from 1 to 8. Run 8 is the top of
release 1.1.

CI
--

CI builds the compact lane and top through placement (``compact-ci``).
Its first run, in a fresh clone with an empty home folder, passed all 9
steps in 10 min 28 s, but its log showed the compact top at 3,215.52 x
2,014.74 um: the CI make exports the first outline's lane views, and the
inner make took them for its own, so the compact top was placed on
release 1.0's lane abstract. The step now clears the exported build
folders and lane views before it calls make, and its top came out at
3,015.84 x 1,890.00 um with the compact lane's views.
