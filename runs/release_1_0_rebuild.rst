Release 1.0 rebuilt
===================

The compact outline changed scripts that release 1.0 shares with it: the
make files (build folders and settings by variant), the settings readers,
the top's floorplan (a reset region, made only where the settings ask for
it), the top's placement (port buffers joined to regions, for the regions
that the settings list, none in 1.0) and the hand-off's SPEF writer (an
empty date field). This run shows that the 1.0 configuration still rebuilds
the released layouts.

It was one ``make release`` in a fresh clone of commit ``128c6c2`` with an
empty build folder and no step by hand, the same command as the release
run, on 4 layout threads and 6 sign-off jobs. It took 23 minutes 17
seconds::

   lane-signoff               PASS   411 s
   top-signoff                PASS   560 s
   project-checks             PASS    20 s
   check-scan_shift           PASS   342 s
   check-xreset               PASS    10 s
   handoff                    PASS    54 s
   release: 6 passed, 0 failed

Layouts
-------

=============  ====================  ====================
File           Release 1.0           This run
=============  ====================  ====================
lane DEF       ``3b05055b14b175bf``  ``3b05055b14b175bf``
lane GDS       ``ce22669849e642a6``  ``ce22669849e642a6``
top DEF        ``00501998fc5a6a4c``  ``00501998fc5a6a4c``
top GDS        ``a24bbd538d813daf``  ``a24bbd538d813daf``
=============  ====================  ====================

The sha256 (first 16 digits) of all four are those of run release_1_0.
The verdicts and every check's line are those of release 1.0 too::

   SIGNOFF PASS sad_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sad_top: 31 passed; not applicable: frozen, rebuilt, faults
   CHECK flat_timing PASS setup +0.877 ns (func slow), hold +0.053 ns (func fast)
   CHECK clock_report PASS slow: insertion 3.005 ns, skew 0.285 ns, sink off its level's mean 0.144 ns, lane mean off the top's 0.027 ns
   CHECK hold_buffers PASS sad_lane 1.70%, sad_top 2.30%
   CHECK tm2_spacing PASS sad_top 0 under 5.0 um, closest 15.00 um, sad_lane 0 under 5.0 um, closest none
   CHECK lane_utilization PASS 60.8% of the core in the layout, 53.8% at synthesis (outline from 54%)
   CHECK top_aspect_channels PASS die 3215.52 x 2014.74 um (1.60:1), channels 39.84 and 39.84 um
   CHECK iq_bus PASS 129 bits traced, 2 to 2 register stages a bit, 0 east pins off their west pins' heights
   CHECK scan_shift PASS chains=20 lengths=682,683,...,971,972,972,212 zero_delay=PASS fast=PASS slow=PASS
   CHECK xreset PASS rtl=PASS netlist=PASS
   handoff-check: 17 passed, 0 failed

Later commits change no layout script, only checks, records and documents.
The clock report has since measured skew with the derates as well
(``runs/checks.rst``), which reads 0.557 ns on these layouts.

Hand-off
--------

Of the 22 files in the manifest, 18 have the sha256 of release 1.0
(``runs/release_1_0_manifest.txt``). The four SPEF files differ only in
their date field, which release 1.0 filled with the time of writing and
which is now empty. The SPEF files and the manifest were then removed and
``make handoff`` ran again in the same build. It wrote the SPEF files anew,
and with them every view that reads them (the stand-alone SDC, the top's
timing models and their comparison with flat timing). Its check passed
again (17 of 17), and the manifest came out the same file, every view with
the same sha256, so every hand-off file now repeats.
