Correlation 1
=============

The top's flow read the paths between the top's scan ports and the lanes'
scan pins about 1.3 ns worse than sign-off on the same layout, and the
register paths inside the top by as much. We timed the same paths in both
settings on layout J of the top's route record (``build/sad_top/9_eco``) in
the functional mode at the slow corner. The flow's setting is that of its ECO
stage: the routed database, both corners in one session with the lane by its
Liberty views, the committed SDC read before extraction, the layout hook
sourced after it and the router's own extraction. Sign-off's setting is its
timing session for ``func`` at ``slow_1p08V_125C``: one corner, the same
Liberty files, its own SPEF, the SDC read after the SPEF and OpenROAD's timer
in on-chip-variation mode. Both were reported with ``report_checks -path_delay
max -format full_clock_expanded -digits 3``.

Paths compared
--------------

The output direction, ``u_lane2/scan_out[1]`` to ``scan_out[9]``, arc by arc
(cell delays in ns, the wires between them left out):

=============================================  ========  =========
Arc                                            Flow      Sign-off
=============================================  ========  =========
Clock at ``u_lane2/clk_core``                  1.314     1.381
Lane view, ``clk_core`` to ``scan_out[1]``     3.373     2.909
``rebuffer1424`` (``sg13g2_buf_4``)            0.250     0.192
``load_slew6177`` (``sg13g2_dlygate4sd1_1``)   0.796     0.443
``rebuffer6637`` (``sg13g2_buf_4``)            0.494     0.353
``output5680`` (``sg13g2_buf_2``)              0.281     0.237
Data arrival                                   6.531     5.548
Clock at the reference register                2.649     3.060
Reconvergence credit                           0.060     0
Output delay                                   3.011     3.000
Uncertainty                                    0.225     0.225
Slack                                          +0.442    +1.788
=============================================  ========  =========

The input direction, ``scan_in[13]`` to ``u_lane3/scan_in[1]``:

=============================================  ========  =========
Arc                                            Flow      Sign-off
=============================================  ========  =========
Clock at the reference register (late)         2.928     3.060
Input delay                                    3.000     3.000
Five ``sg13g2_buf_4`` repeaters, summed        1.664     1.116
Data arrival                                   7.678     7.240
Clock at ``u_lane3/clk_core``                  1.173     1.228
Lane view, setup of ``scan_in[1]``             0.201     0.198
Slack                                          +0.971    +1.461
=============================================  ========  =========

The reference register is the one that the port budgets count from
(``at_mean_arrival``). The flow chose
``gen_port[1].u_result_skid.spare_flags$_DFF_PP0_/CLK`` and sign-off
``gen_port[0].u_result_skid.spare_payload[37]$_DFF_P_/CLK``. Driver, load,
uncertainty, the 5% derates and the lane's Liberty arcs are the same in both.

Where they part
---------------

**Timing aim of the layout hook.** The hook that the flow sources after the
constraints (``tools/pnr_after_sdc.tcl``) has the router's timer foretell a
sign-off with crosstalk. Late data delays then take a factor of 1.15 on top
of the 5% derate, long wires take a coupling term, and port delays grow a
little (3.011 for 3.0 ns). The setting is stored in the database, so every
stage after placement carries it. The project's sign-off times by the Liberty
tables with the SDC's derates and no crosstalk, and the specification asks
for nothing more. Turning the aim off moved the output path by 1.09 ns
(0.46 ns of it on the lane view's arc), the input path by 0.63 ns and the
worst register path inside the top by 1.46 ns. With it turned off the flow read
``u_fit_arbiter.depth[6]`` to ``grant_result[47]`` at +1.592 ns against
sign-off's +1.549 ns.

**Extraction corner.** Sign-off extracts the kit's nominal rules once and
scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one.
The flow read its nominal extraction at both corners. At the slow corner its
top tree, with its long wires, then reached the reference register earlier
than the lane pins gained, so the input paths read about 0.1 ns better than
at sign-off (+1.601 against +1.496 ns on ``scan_in[13]`` once scaled). Read with sign-off's own slow SPEF and the aim off, the flow gave
+1.461 ns on ``scan_in[13]``, equal to sign-off.

**Reference register chosen without wires.** The flow read its SDC before
extraction, so the register nearest the mean arrival was chosen on unloaded
wires. Chosen again on the extracted wires it moved the port paths by
up to 26 ps.

**Capture edge of an output's reference.** For an output, the flow takes the
reference register's early clock arrival and credits the trunk that it shares
with the launch (0.060 ns). Sign-off takes that register's late arrival, with
no credit, for the capture edge of a setup check. On the same parasitics this
leaves the flow 0.23 ns under sign-off on every referenced output at the slow
corner (+1.558 against +1.788 ns on ``scan_out[9]``). The specification counts
port budgets from the mean arrival, which lies between the two readings.
Sign-off's reading is the optimistic one, so the flow keeps its own. This
gap lies in sign-off's timer, but no pending row stands for it, because
nothing fails under it and sign-off refuses a row under which nothing
fails. The README lists it among the open items.

Fix
---

The layout hook turns the aim off in every stage of both levels
(``fcf094f``). The final and ECO stages of both levels, and the lane's
timing views, now write their extraction once, read it at each corner with
the capacitance scaled as sign-off scales it (1.12 slow, 1.0 typical, 0.88
fast), and then read the constraints and the layout hook again, so that the
reference register is chosen on those wires (``ce2bac1``). The lane's ECO no
longer aims its clock trunk 0.03 ns low to allow for the slow corner's RC,
since its extraction now carries it. We proved both changes together first
on a run of the top alone from the floorplan (``build/top_corr``, below), and
then in the clean run ``signoff_2``, which rebuilt both levels.

Figures
-------

Layout J, slack in ns, func at the slow corner:

==============================================  ======  ======  ======  ======  ======
Reading                                         in13    in12    out9    out15   fit
==============================================  ======  ======  ======  ======  ======
Flow as it stood                                +0.971  +1.079  +0.442  +1.072  +0.129
Aim off                                         +1.601  +1.645  +1.536  +2.106  +1.592
Aim off, capacitance scaled                     +1.496  +1.544  +1.499  +2.085  +1.464
Aim off, scaled, SDC read again (the fix)       +1.470  +1.518  +1.523  +2.109  +1.464
Aim off, sign-off's own SPEF                    +1.461  +1.514  +1.558  +2.106  +1.548
Aim on, scaled, SDC read again                  +0.790  +0.904  +0.359  +1.012  -0.091
Sign-off                                        +1.461  +1.514  +1.788  +2.335  +1.549
==============================================  ======  ======  ======  ======  ======

The columns are ``scan_in[13]`` and ``scan_in[12]`` to ``u_lane3/scan_in[1]``
and ``[0]``, ``u_lane2/scan_out[1]`` to ``scan_out[9]``,
``u_lane3/scan_out[3]`` to ``scan_out[15]``, and
``u_fit_arbiter.depth[6]$_DFF_PP0_/Q`` to
``u_fit_arbiter.grant_result[47]$_DFF_P_/D``. The scaled extraction without
the aim change reads further from sign-off than before, so the two changes
must go in together.

The corrected run (``build/top_corr``) placed and routed the top anew
without the aim. The flow's ECO report, with the single paths from a session
in its setting, and sign-off's timing (``signoff run signoff/sad_top.toml
--only timing -j 4 --out build/corr/signoff_timing -D
layout=build/top_corr/9_eco``, all 8 checks passed) read:

=============================================  ========  =========  ==========
Figure (ns)                                    Flow      Sign-off   Difference
=============================================  ========  =========  ==========
func slow setup, worst                         +1.300    +1.257     0.043
func slow hold, worst                          +0.269    +0.277     0.008
func fast setup, worst                         +2.604    +2.605     0.001
func fast hold, worst                          +0.082    +0.050     0.032
``scan_in[13]`` to ``u_lane3/scan_in[1]``      +2.021    +2.029     0.008
``scan_in[12]`` to ``u_lane3/scan_in[0]``      +1.913    +1.935     0.022
``u_lane2/scan_out[1]`` to ``scan_out[9]``     +1.829    +2.033     0.204
``u_lane3/scan_out[3]`` to ``scan_out[15]``    +2.209    +2.406     0.197
fit register path                              +1.548    +1.581     0.033
=============================================  ========  =========  ==========

Every input and register path is within 50 ps. The two outputs differ by the
capture-edge reading above and nothing else. The worst setup and both hold
figures fall on the same endpoints in both readings, except fast hold, where
sign-off's worst (``u_merger.gen_buffer[1].u_sram.u_macro/A_ADDR[2]``,
+0.050 ns) reads +0.094 ns in the flow. The clock wire into that SRAM is
slower in sign-off's extraction. The run without the aim has 13,082 cells and
287,642 um\ :sup:`2` of standard cells against 15,412 and 322,707
um\ :sup:`2` on layout J, and its hold cells take 1.17% of that area.

Not checked
-----------

* Only the timing group of sign-off ran on the corrected layout. Its DRC,
  LVS, antennas, power, IR drop and the project's own checks were not run,
  and the second global route ended 1 track over.
* The shift mode and the flow's timing stages before routing, which work on
  estimated wires, were not compared.
* Hold on outputs with a reference register was not compared between the
  two readings.
* The 44 ps of fast hold at the SRAM address was not traced further. It is
  likely the resistance of the cuts, which sign-off takes at 20 ohm for
  ``Via1`` to ``Via4`` and the kit's RC script sets to 2 ohm. The flow reads
  that hold optimistically.
* The settings' offset that left the lanes 0.055 ns late for the project's
  clock report rested on the old extraction. Run signoff_2 removed it.


Both levels in run signoff_2
----------------------------

Run signoff_2 rebuilt both levels with the fix (the lane at ``ce2bac1``, the
top last at ``a03fd37``, with its tree bound changed and the cut resistances
of the technology LEF, as that record explains). The flow's last report (the
ECO stage) against sign-off on the same layouts, func mode:

==========================  ========  =========  ==========
Figure (ns)                 Flow      Sign-off   Difference
==========================  ========  =========  ==========
sad_lane setup, slow        +0.709    +0.721     0.012
sad_lane hold, fast         +0.100    +0.099     0.001
sad_top setup, slow         +1.301    +1.399     0.098
sad_top hold, fast          +0.055    +0.054     0.001
==========================  ========  =========  ==========

Hold agrees within 1 ps at both levels once the top's flow takes the cut
resistances of the technology LEF (run D), where the kit's RC script had
given it a tenth of them and the flow had read the merger SRAM's fast hold
44 ps above sign-off. The top's setup figures come from different endpoints.
The flow's worst is the clock gating check of
``u_merger.gen_slot_buffer[1].gen_slot_lane[3].u_cg_count`` at +1.301 ns,
and sign-off's worst is a merger SRAM read at +1.399 ns, so sign-off reads
that gating check above +1.399 ns. We did not trace that gap further. The
flow's reading is the lower one, so its repairs err on the safe side there.
