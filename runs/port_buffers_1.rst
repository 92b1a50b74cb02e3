AHB port buffers at their pins
==============================

Release 1.6's first release run (``release_1_6``, first run) ended in the
hand-off's model check. The top's timing model read the hold of
``ahb_hwdata[0]`` 16.8 ps more optimistic than flat timing with the
derates, against 10 ps allowed, and ``ahb_hwdata[1]`` and ``[2]`` read
12.7 and 15 ps. We traced the path in both sessions at the fast corner:

=====================================  ==========  ==========
Part of the hold path (ns)             Flat        Model
=====================================  ==========  ==========
launch, reference arrival (early)      0.4656      0.4656
driver of ``ahb_hwdata[0]``            0.0284      0.0440
pin to capture, hold check included    0.2007      0.2026
slack                                  0.2434      0.2570
=====================================  ==========  ==========

The check inside the model agrees with flat timing within 2 ps. The gap is
the SoC's driver. In the layout the pin drove 0.101 pF of wire down the
north channel to ``rebuffer1138``, 457 um away, where the placer's own
repair had taken the port buffer out. Flat timing sees that wire as a
resistive load and the driver as 16 ps faster than the model, whose pin
carries the whole capacitance as a lump. The derates only moved the
difference across the bar: without them the model's hold checks carry
sign-off's derates and read 20 ps pessimistic. In release 1.6 the AHB
ports' first cells were 219.5 um from their pins on average and 461.6 um
at most.

Attempts
--------

Each attempt was the release 1.6 top in the working build from placement
(``make handoff VARIANT=mbist``, 4 layout threads, 3 to 5 minutes), judged
first by the model check and then by the top's own slacks.

=====  =====================================================  ==========================================
Run    Change in ``flow/top/place.tcl``                       Result
=====  =====================================================  ==========================================
1      port nets of buffered ports kept (``setDoNotTouch``)   +12.9 ps at ``ahb_hready``, 4 rows failed
2      and each port buffer moved to its pin before repair    +10.0 ps at ``ahb_hwdata[5]``, 2 rows failed
3      and the 518 port buffers held (``FIRM``) after         ECO stopped: 39 hold cells found no room
       the first legalization                                 (``DPL-0036``) in region ``iq_west``
4      as 3, without the buffers in regions (260)             model within, 0 rows failed, top setup
                                                              -0.136 ns after the clock rounds
5      as 3, for the ``ahb_*`` ports alone (81)               model within (+0.2 ps at most), top
                                                              +0.152 / +0.039 ns
=====  =====================================================  ==========================================

In run 1 the placer's repair had already left the buffers by their loads,
so keeping the nets kept the long wires. In run 2 the buffers were moved to
the pins, but legalization stacked them 140 to 180 um down the 40 um
channel, and setup repair with the second legalization then walked them
back towards the slave, to within 10 ps. Holding them after the first
legalization fixed that. In run 3 the IQ bus's port buffers, which
already sit beside their pins in their regions, were held as well, and the
ECO's hold cells for the IQ inputs found no free row around them. Run 4
also held the buffers of ``scan_en``, ``test_mode`` and ``rst_core_n`` at
the south pins, 800 um from the trees that they drive, and the reset
release from ``u_reset_sync`` reached ``u_fit_arbiter`` through 27 cells
with -0.136 ns of recovery slack at the slow corner (14 cells and
+1.501 ns in the first release run). Only the AHB ports come down a long
channel to their logic, so run 5 keeps those alone. The list is the
setting ``port_nets_kept`` in ``flow/top/settings_mbist.tcl``. Without it,
as in every earlier release's settings, placement runs as before.

Results
-------

Run 5 is commit ``7333778``. Its top, built again from a fresh clone in the
second release run at ``b57f652`` (record ``release_1_6``), gave the same
DEF and GDS (``8f893bda...``, ``750e6f76...``). Both release runs read the
top with sign-off's parasitics:

============================================  ==================  ===================
Figure                                        First release run   Second release run
============================================  ==================  ===================
model minus flat, worst port (ps)             +16.8               +0.2
AHB ports' first cell from the pin (um)       219.5 mean, 461.6   121.9 mean, 177.5
largest AHB input capacitance (pF)            0.102               0.039
top setup / hold, sign-off (ns)               +0.270 / +0.036     +0.196 / +0.053
top shift setup, sign-off (ns)                +1.167              +0.450
flat setup / hold (ns)                        +0.271 / +0.019     +0.197 / +0.053
skew over both levels, with derates (ns)      0.221, 0.515        0.285, 0.561
hold cells, top                               4.14%               4.07%
============================================  ==================  ===================

In the working build, on the flow's own extraction, run 5 read flat
+0.439 / +0.047 ns, and the hand-off passed 17 of 17. Every project check
passed there but ``mbist_ir``, which read the activity of the sign-off run
of the old netlist (48,791 of 52,221 pins named) and failed, as it must.
Sign-off of the new top (``signoff run --record``, 8 jobs, 12 minutes) then
gave SIGNOFF PASS sad_top_mbist, and ``mbist_ir`` passed on its activity
(top 0.300%). The skew grew by 46 ps with derates and stays under the
0.6 ns target. The shift setup margin fell to +0.450 ns on the reset
bypass (``rst_core_n`` through the ``test_mode`` mux to
``u_merger.slot_done[6]``, 25 buffers against its 6.666 ns bound), which
had +1.302 ns in the first run, where ``scan_en`` was the worst at
+1.167 ns. The repairs build that reset tree as a chain of small buffers
in both tops, and its depth moves with the placement.

Releases 1.0 to 1.5 were built again at ``7333778`` in their release
builds (``make lane-views`` and ``make handoff`` with each ``VARIANT``).
Their placement ran again and wrote the same database, so no later stage
ran. Releases 1.2 to 1.5 gave their recorded manifests in every hash, and
releases 1.0 and 1.1 differed only where they differ at every rebuild (top
timing models, and release 1.0's SPEF).

Not checked: the buffers' placement against the channel's power straps
beyond sign-off's own checks, and a model check of the lane, which the
hand-off does not make.
