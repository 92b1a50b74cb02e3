Hand-off 1
==========

``make handoff`` writes the views that the SoC takes of both levels into
``build/handoff``, reads every one of them back, and lists them with their
hashes in ``build/handoff/MANIFEST``. It reads the signed-off layouts and
changes none of them. Its rules are in ``flow/handoff/handoff.mk``, and it
depends on the layouts through make, so a clean checkout builds them first.
Work files, logs and the model comparison go to ``build/handoff_scratch``.

We ran it on the build that passed sign-off at both levels (the lane's
``sad_lane.def`` and the top's ``9_eco.def``). It took 55 s from an empty
hand-off folder at three threads.

Views
-----

==========  ==================================  ==============================================
Level       File                                Made by
==========  ==================================  ==============================================
sad_lane    ``sad_lane.gds``                    the lane's flow, copied
sad_lane    ``sad_lane.lef``                    the lane's flow, copied (supply pins on
                                                TopMetal1)
sad_lane    ``sad_lane_{slow,typ,fast}.lib``    the lane's flow, copied
sad_lane    ``sad_lane.v``                      the lane's flow, copied
sad_lane    ``sad_lane_{slow,fast}.spef``       extraction of the lane's DEF, maximum RC with
                                                slow and minimum RC with fast
sad_lane    ``sad_lane_{func,shift}.sdc``       the timer, after the clock tree
sad_top     ``sad_top.gds``                     the top's GDS with the lanes merged, copied
sad_top     ``sad_top.lef``                     abstract of the top's ECO database
sad_top     ``sad_top_{slow,typ,fast}.lib``     timing model of the flat design, one corner a
                                                session
sad_top     ``sad_top.v``                       the top's module followed by the lane's
sad_top     ``sad_top_{slow,fast}.spef``        extraction of the top's DEF
sad_top     ``sad_lane_{slow,fast}.spef``       the lane's parasitics, read once for each lane
                                                instance (``read_spef -path u_laneN``)
sad_top     ``sad_top_{func,shift}.sdc``        the timer, after the clock tree
==========  ==================================  ==============================================

Parasitic corners
-----------------

Sign-off extracts each level once with the kit's nominal rules
(``IHP_rcx_patterns.rules``, model 0), with the cut resistances of the
technology LEF set on the database, and writes that file three times with
``*C_UNIT`` 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast. Resistance
is not scaled. The hand-off does the same in the open timer
(``flow/handoff/spef.tcl``), but scales the values themselves with
``adjust_rc`` on ground and coupling capacitance, so its files keep
``*C_UNIT 1 PF``. The SPEF standard allows only 1, 10 or 100 as the unit's
multiplier, and a reader that ignores the unit would otherwise take
nominal values.

The layout tool was tried first. Its extraction of the lane with the same
rules and cut resistances gave a median 7.4% more capacitance per net than
sign-off's, and up to 2.16 times on small nets. It has no command to scale
the result either. The open timer reproduces sign-off's raw extraction
exactly, so it writes the hand-off SPEF.

Every net of both levels matches sign-off's file within 1e-5 of its total
capacitance once sign-off's unit is applied (23,043 nets of the lane and
15,286 of the top, no net in one file only). Some nets:

==========  ==========================  ======  ==============  ===============
Level       Net                         Corner  Hand-off (fF)   Sign-off (fF)
==========  ==========================  ======  ==============  ===============
sad_lane    ``clknet_0_clk_core``       slow    132.327         132.327
sad_lane    ``clknet_0_clk_core``       fast    103.971         103.971
sad_lane    ``net6054``                 slow    142.518         142.518
sad_lane    ``res_data[0]``             fast    2.212           2.212
sad_top     ``iq_out[81]``              slow    24.519          24.519
sad_top     ``iq_out[81]``              fast    19.265          19.265
sad_top     ``clk_core``                slow    6.139           6.139
sad_top     ``rf_valid``                fast    1.707           1.707
==========  ==========================  ======  ==============  ===============

The typical SPEF (nominal) serves only the typical timing model and is not
handed off.

Constraints
-----------

Each mode's committed constraints are read in a session with both corners
and their hand-off parasitics, with ``::clock_tree_built`` set and clocks
propagated, and written by ``write_sdc``. Every port delay then carries a
number and the clock pin of the register nearest the mean arrival over both
corners. No file is sourced. ``write_sdc`` names the slow library on every
driving cell, which a fast-corner session does not have, so that name is
removed and the cell comes from whichever corner is loaded.

Sign-off picks its reference register in each corner's session, so its
registers differ from ours. At the top, ours sits 0.001 ns from sign-off's
mean latency at slow (2.9155 against 2.9146 ns). The flat slack of the
displacement input reads +0.985 ns with the hand-off constraints, against
+1.006 ns in the project's flat timing on sign-off's parasitics and
reference pins.

Abstracts
---------

The lane's abstract is its own flow's, with the supply pins on TopMetal1
and that layer's obstruction removed. The top's is written by
``write_abstract_lef -bloat_occupied_layers``. Metal1 to TopMetal1 are
blocked over the whole outline. The supply pins ``VDD`` (power) and ``VSS``
(ground) are the TopMetal2 straps, 10 um wide at a 50 um pitch, which reach
the west and east die edges. Since no signal net is routed on TopMetal2
(``top_views.tcl`` fails otherwise), the TopMetal2 obstruction is removed
so that the SoC can join the straps on that layer.

Timing model against flat timing
--------------------------------

The top's model is written from the flat design: the top's netlist with the
lane's netlist in all four places and each level's parasitics of the corner.
The lanes therefore enter as netlists with SPEF, not by their Liberty
views, and the model's port arcs include the paths inside the lanes. The
model's constraints (``flow/handoff/sad_top_model.sdc``) hold only the two
clocks, with no driving cell, load, derate or case analysis, so every arc
is the worse of the functional and scan modes.

For the comparison, the model is the one instance of a wrapper with the
top's ports, timed with the functional hand-off constraints. The wrapper
has no registers, so each port delay takes the number plus the clock
arrival of its reference pin in the flat session of the same corner. Flat
timing reads the same constraints on the netlists. Both report the worst
setup and hold slack of each port group's inputs and of its outputs.

Without derates, every row of both corners agrees within 0.009 ns, against
a limit of 0.02 ns. With the 5% derates the gaps below remain. They have
two causes, and the sign of each gap follows its cause.

* At inputs the model is optimistic by 0.03 to 0.24 ns. The model's setup
  and hold checks are written without the derates, which flat timing puts
  on the data path and on the clock tree behind it (up to 3.1 ns at slow).
* At outputs the model is pessimistic by 0.02 to 0.21 ns. Flat timing
  credits the clock path that the launching register shares with the
  reference pin (reconvergence pessimism, 0.203 ns on ``rf_ready`` at
  slow), which no arc of the model can carry.

The tolerance is 0.05 ns. A larger gap passes only with its cause's sign
and under 0.4 ns, and any other row fails the target. Slack in ns, with
derates:

=====================  ======  ======  =========  =========  =========  =========  =========  =========
Port group             Ports   Check   Slow flat  Slow mod.  Slow gap   Fast flat  Fast mod.  Fast gap
=====================  ======  ======  =========  =========  =========  =========  =========  =========
RF stream              in      setup   +1.591     +1.802     +0.210     +3.239     +3.326     +0.087
RF stream              in      hold    +0.605     +0.782     +0.177     +0.221     +0.296     +0.075
RF stream              out     setup   +2.889     +2.683     -0.206     +3.755     +3.669     -0.086
RF stream              out     hold    +0.947     +0.744     -0.203     +0.317     +0.232     -0.085
IQ bus                 in      setup   +1.666     +1.843     +0.177     +2.564     +2.637     +0.074
IQ bus                 in      hold    +0.482     +0.653     +0.171     +0.174     +0.246     +0.072
IQ bus                 out     setup   +2.237     +2.077     -0.159     +3.053     +2.985     -0.068
IQ bus                 out     hold    +0.447     +0.289     -0.157     +0.131     +0.064     -0.067
displacement stream    in      setup   +0.985     +1.192     +0.207     +2.741     +2.826     +0.085
displacement stream    in      hold    +1.299     +1.511     +0.212     +0.446     +0.532     +0.087
displacement stream    out     setup   +2.232     +2.048     -0.183     +3.259     +3.181     -0.077
displacement stream    out     hold    +0.673     +0.492     -0.181     +0.237     +0.161     -0.076
AHB                    in      setup   +2.417     +2.589     +0.172     +4.144     +4.211     +0.068
AHB                    in      hold    +0.556     +0.630     +0.075     +0.201     +0.231     +0.030
AHB                    out     setup   +3.259     +3.205     -0.054     +4.534     +4.511     -0.023
AHB                    out     hold    +0.835     +0.787     -0.048     +0.292     +0.273     -0.019
scan                   in      setup   +1.714     +1.954     +0.240     +3.254     +3.353     +0.099
scan                   in      hold    +1.047     +1.167     +0.121     +0.310     +0.376     +0.067
scan                   out     setup   +1.864     +1.792     -0.071     +3.353     +3.324     -0.029
scan                   out     hold    +1.118     +1.010     -0.107     +0.403     +0.364     -0.040
reset and interrupt    in      setup   +3.137     +3.278     +0.141     +4.420     +4.464     +0.043
reset and interrupt    in      hold    +1.033     +1.139     +0.106     +0.396     +0.439     +0.043
reset and interrupt    out     setup   +4.266     +4.212     -0.054     +5.213     +5.191     -0.022
reset and interrupt    out     hold    +1.089     +1.041     -0.048     +0.370     +0.351     -0.018
=====================  ======  ======  =========  =========  =========  =========  =========  =========

The AHB group holds every ``ahb_*`` port, and the reset and interrupt group
holds ``rst_core_n``, ``rst_ahb_n`` and ``irq``. The scan group's
``scan_en`` and ``test_mode`` are held by case analysis in this mode. An
SoC that times the model with its own derates must add the input gaps
itself, for example as a margin on the model's setup and hold checks,
because derates do not reach check arcs.

Read-back check
---------------

``make handoff-check`` ends ``make handoff``. It reads each abstract and
the three models of its level into one session, links a one-instance
design, and compares the models' pins and directions with the abstract's.
It also checks the supply pins' layer, each model's voltage, and that the
clock tree delay falls from slow to typical to fast. Each SPEF is read onto
its netlist, the top's with the lane's file once for each lane, and every
driver with loads must be annotated. Each SDC is read onto its netlist at
both corners, and any object that is not found fails it. The GDS is read
by KLayout and must have the right single top cell, the abstract's
outline, the expected block instances and no empty cell among the placed
ones. On the hand-off::

   HANDOFF-CHECK files PASS 22 views
   HANDOFF-CHECK lane_views PASS 187 signal pins, 3 models, supplies on TopMetal1
   HANDOFF-CHECK top_views PASS 532 signal pins, 3 models, supplies on TopMetal2
   HANDOFF-CHECK lane_spef_slow PASS 1 unannotated, of which 1 drive nothing
   HANDOFF-CHECK top_spef_slow PASS 33 unannotated, of which 33 drive nothing
   HANDOFF-CHECK top_sdc_func_fast PASS 2 clocks, 1054 port delays
   HANDOFF-CHECK top_gds PASS top cell sad_top, 3215.52 x 2014.74 um, 216 cells
   handoff-check: 17 passed, 0 failed

The drivers that carry no parasitics are inputs that nothing reads
(``test_mode`` in the lane, and the unread AHB bits and the lanes'
``test_mode`` at the top).

We ran it on damaged copies with ``HANDOFF_CHECK_DIR``. The first copy had
the top's typical model deleted, the lane's slow SPEF cut after 11,521 of
its 23,044 nets, and one port name in the top's functional SDC misspelt
(``rf_readyy`` on a ``set_load``)::

   HANDOFF-CHECK file FAIL .../sad_top/sad_top_typ.lib is missing or empty
   HANDOFF-CHECK top_views FAIL (the model can't be read)
   HANDOFF-CHECK lane_spef_slow FAIL HANDOFF CHECK FAULT 11522 drivers without parasitics
   HANDOFF-CHECK top_sdc_func_slow FAIL (port 'rf_readyy' not found)
   HANDOFF-CHECK top_sdc_func_fast FAIL (port 'rf_readyy' not found)
   handoff-check: 12 passed, 5 failed

An earlier copy had a SPEF cut in the middle of a net, which the reader
refused, and a reference pin renamed from ``CLK`` to ``CK``, which failed
both corners of that SDC. The check first read every SDC at the slow corner
only. The fast flat session of the timing comparison then refused the
first hand-off SDC, because ``write_sdc`` had named the slow library on the
driving cells. The library name is now removed, and the check reads each
SDC at both corners.

Manifest
--------

``MANIFEST`` lists the 22 views (221 MB), each with its sha256 and the
commit of the checkout. This run's checkout carried uncommitted changes, so
every line reads ``e73e35c2...-dirty``. The top's folder holds the lane's
SPEF files too, and they have the same hashes as the lane's.

Not checked
-----------

* On this build a plain ``make handoff`` would rebuild the layouts. The
  lane's stage stamps were written at four layout threads and the top's at
  six, and the flow's files have changed since this build. We ran
  ``make handoff`` with ``-o`` on the layout files that it reads (the
  lane's hand-off files and the top's ``9_eco`` database, DEF and GDS), and
  ``make -n`` with the same options listed no layout stage. After a
  ``make signoff`` in the same environment nothing stands in the way.
* The lane's timing views are copied as the lane's flow wrote them, on
  that flow's extraction at nominal RC. They were not compared with the
  lane's netlist.
* The model is compared in the functional mode only. The shift mode's
  constraints were read back but not timed through the model.
* The hand-off GDS files are byte copies of those that sign-off judged.
  DRC and LVS were not run again, and the top's abstract was not tried in
  an SoC floorplan.
* The netlists keep their fill cells, as the lane's flow writes them.
