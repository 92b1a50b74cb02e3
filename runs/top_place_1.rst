Top placement 1
===============

The first placements of ``sad_top`` with the four lanes as blocks, from the
synthesis through global and detailed placement. The lanes came from the
placed lane (1542.72 x 672.84 um, ideal clock, estimated wires) as an
abstract and a slow timing view written by the top's flow. Timing is the slow
corner with ideal clocks, so every slack here is an estimate. Runs A to F
had the lane at 1542.72 x 672.84 um. The final run (G) is the flow at the
commit of this record, on the RTL at ``a2f25d1`` and a lane placed anew at
1542.72 x 684.18 um.

Findings
--------

**Lost placement regions.** The regions of the IQ stages, the AHB logic and
the fit and merger held no cells after placement. The scan swap recreates
every flop, and the new flops left their region. ``u_iq_west`` was spread
from x = 199 um to x = 2898 um. The swap now puts each scan flop into the
region of the flop that it replaces, and the regions are filled through the
region itself rather than a group.

**Lane scan ports.** The worst path at the first placement was a lane's scan
output to its top pin, about 2 mm apart, on repeaters that ``repair_design``
had sized for slew::

   -0.466   14  u_lane0/scan_out[1]      scan_out[1]
   -0.085    7  scan_in[4]               u_lane1/scan_in[0]

Setup repair at placement sized those runs and brought the worst slack to
+0.356 ns.

**Aspect ratio.** With a 300 um spine the lane outline gave a 3215.52 x
1723.68 um die (1.87:1) against the 1.6:1 of the requirements. The spine now
grows until the die is 1.6:1, which gives 593 um at this lane outline. A lane
that is taller at the same width would give back the spine's extra height.

**TopMetal2 spacing.** Rows in the strips north and south of the lanes had
rails that no TopMetal1 strap of their net could reach, and the grid
generator repaired them with a 2 um TopMetal2 strap 4.06 um from a 10 um
strap, which breaks the kit's TM2.bR. The rows now end at the lanes' outer
edges, and the floorplan check measures the rule on the placed DEF.

**Repair order.** On the new RTL, repair ahead of legalization ended at
+0.545 ns, and legalization then moved the AHB input repeaters back towards
the north pins::

   -0.662    8  ahb_hwdata[12]           u_ahb_slave.ahb_hrdata[10]$_DFF_PN0_/D

Setup repair now runs on the legal placement and is legalized once more.

**Anonymous gates.** Synthesis names a module's gates anonymously, so the
guides held the AHB and fit registers and left their logic free. The AHB read
path then ran through a gate east of the east SRAM, 450 um from the AHB
region. Each guide now also takes every gate whose loads all lie in it (AHB
215 to 439 cells, fit and merger 763 to 2,613). The worst slack fell from
+1.092 to +0.528 ns, on a lane scan input, and the spine logic now sits where
the floorplan puts it.

**Sign-off's reading.** Run E read +0.528 ns by the placer's own estimate.
The same placement read -0.948 ns with the timing aimed at sign-off
(``set_signoff_aim``), which counts crosstalk on long wires: a result skid's
``out_valid`` flop drove 600 um towards the arbiter with 1.81 ns of
clock-to-output, into a string of single-drive repeaters::

   -0.948   gen_port[1].u_result_skid.out_valid   u_fit_arbiter.grant_result[46]

Placement, repairs and reports now aim at sign-off. The repairs then reached
+0.538 ns by that reading, for 795 more cells.

**Port buffers.** Under the aim the port buffering leaves out ports whose
outside the constraints give, while sign-off asks for a buffer at every
port that switches. The aim now comes from the tools' settings, which keep
those buffers (245 on inputs, 217 on outputs in run G).

Figures
-------

====  ========================================  ===================  ========  =======  ======  ==============
Run   Flow                                      Die (um)             WNS (ns)  TNS      Hold    Cells
====  ========================================  ===================  ========  =======  ======  ==============
A     regions kept, ``repair_design`` only      3215.52 x 1723.68    -0.466    -0.551   -0.344  13,169
B     A with setup repair before legalization   3215.52 x 1723.68    +0.356    0        -0.344  13,175
C     1.6:1 die, new RTL, repair as in B        3215.52 x 2014.74    -0.662    -2.049   -0.374  12,081
D     C with setup repair after legalization    3215.52 x 2014.74    +1.092    0        -0.338  12,061
E     D with guides grown over their gates      3215.52 x 2014.74    +0.528    0        -0.351  12,174
E'    E read as sign-off will                   3215.52 x 2014.74    -0.948    -20.429  -0.451  12,174
F     E with placement aimed at sign-off        3215.52 x 2014.74    +0.538    0        -0.444  12,969
G     F, new lane, port buffers kept            3215.52 x 2014.74    +0.829    0        -0.455  13,034
====  ========================================  ===================  ========  =======  ======  ==============

Runs A and B had the RTL before ``be95384`` (3,102 registers), C to F the
RTL at ``715a080`` (3,124). A to E are the placer's own estimate, E', F and
G the sign-off reading. Hold is the worst hold slack with ideal clocks and
no hold repair. Cells count standard cells, buffers included.

Run G in detail, functional mode:

* standard cells 13,034, 291,102 um2, 15.4% of the core outside the macros
* spine 570.78 um at this lane outline
* worst path ``u_fit_arbiter.grant_result[29]`` to ``u_fit_unit.op_zero``, +0.829 ns
* worst lane-to-top path ``u_lane3/scan_out[1]`` to ``scan_out[13]``, +1.056 ns
* worst functional lane-to-top path ``u_lane1/ld_ready`` to ``gen_port[1].u_load_skid.in_ready``, +3.280 ns
* worst top-to-lane path ``scan_in[4]`` to ``u_lane1/scan_in[0]``, +0.978 ns
* worst functional top-to-lane path ``u_reset_sync.u_release.q`` to ``u_lane2/rst_core_n``, +2.315 ns
* shift mode: worst setup slack +0.721 ns
* scan chains 16, 17, 18 on ``clk_core`` with 970, 971 and 971 flops, chain 19 on ``clk_ahb`` with 212

The placed DEF of run F passed the floorplan check (die 1.60:1, channels
39.84 um, IQ pins at matching heights, chains by domain, 78 TopMetal2
lines), and sign-off's early run (constraints in both modes), ``placement``,
``macros``, ``grid``, ``structure`` and ``crossings`` on the placed DEF with
the placed lane's views. ``size``, ``equiv`` and ``rtl`` passed on a rerun of
F after the lane was placed anew (worst setup slack +0.708 ns there). The
chains order 970 flops in 16 to 18 mm of wire each. Run G passed the
floorplan check and the flow's own proof against the RTL (``make
top-equiv``, EQUIVALENT with the scan enable held low); the same proof on a
copy of the netlist with one NAND turned into an AND answered NOT-EQUIVALENT.

Not checked
-----------

* Hold is not repaired before the clock tree. The worst hold slacks are the
  merger SRAMs' data inputs from the fit unit's write register, -0.455 ns at
  ``u_merger.gen_buffer[0].u_sram.u_macro/A_DIN[19]`` in run G, which want
  the delay cells that the plan gives the SRAM inputs.
* Cell area was not printed for runs A and B.
* No clock tree, routing, extraction, IR drop or fast corner was run.
* The lane views are those of the placed lane without its clock tree, so
  the boundary slacks above leave out the 1.6 ns lane latency and its
  balance against the top's tree.
