Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
fault shown with a concrete case. Findings R1 to R9 come from the first
review, and S1 to S5 from a second review of the revised plan. The plan and the
specification were fixed as stated, and no requirement was eased. Findings
F1 onwards are faults that the runs of the implementation showed later, with
the same columns. Findings C1 to C5 come from a review of the compact
outline (the plan, section Compact outline), given only the requirements
and the plan. Findings E1 to E9 come from a review of the SAD limit change
(the plan, section SAD limit interrupt), given only the requirements and
that section. The review ran while the ECO's first scripts were drafted
and before any ECO run was judged, and its findings changed the scripts
(E3, E9) as well as the plan. Findings G1 to G10 come from a review of the
150 MHz grade (the plan, section 150 MHz grade), given only the
requirements and that section. That section was written after the grade's
first flow runs of both levels and before any sign-off run of the grade
was judged, and the findings changed the scripts (G1, G4, G5, G6, G10) as
well as the plan. Findings H1 to H6 come from a review of the second ECO
(the plan, section SAD runs), given only the requirements and that section,
with read access to the layouts before and after the change. That section
and the ECO's stage scripts were written and first run before the review,
together with a sign-off run of the logic, layout and timing groups, so
the review checked a working change. Its findings corrected the plan's
figures and added the timing reports of H4. Findings I1 to I9 come from a
review of the low-power release (the plan, section Low power), given the
requirements, that section, release 1.4's RTL and its measured power
breakdown, before the change's RTL and scripts were written. The reviewer
wrote a lane from the section and ran it in the simulator beside release
1.4's lane on stimulus of its own, which is where the cases of I2, I3 and
I9 come from. The findings changed the plan's estimate, the window's
enable and the lockstep simulation.

Findings M1 onwards come from a review of the memory test (the plan,
section Memory test, and the interface specification, section Memory
test), given the requirements and those sections, before the change's RTL
and scripts were written. The reviewer read release 1.5's RTL, the kit's
SRAM model and the macros' Liberty and LEF views, and wrote and ran two
small models: the test sequence with single faults on 16 words of 8 bits,
and release 1.5's ``cdc_handshake`` used as the start crossing with a core
reset after the start is taken. The second is where the case of M3 comes
from. In the first, every claimed fault class was detected (stuck-at,
transition, aliased addresses, both mask faults, and inversion,
idempotent and state coupling between adjacent bits and between words),
so the coverage claims stand. Coupling between bits two apart is missed
for half the idempotent and state faults, which the plan does not claim.
The test time was recomputed at about 6,190 core cycles from the write to
``irq``, within 8,192. No synthesis, layout or timing run was made, so the
area, hold and IR-drop cases rest on the Liberty and the plan's own
figures.

In the last column, bench runs are named as the testbench names them, the
model tests are in ``model/test_model.py``, and the project checks and
sign-off runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A center limit of 127 fits the 7-bit field. With c = -127 and an edge
       minimum the lag is -135, and -135 x 256 wraps in the signed 8.8 field
       to +121.0. Any limit above 119 can overflow at 16 or 17 lags.
     - high
     - The limit register stores at most 119, so the displacement stays
       within -127.5 to +127.5 at every accepted ``LANE_LAGS``.
     - Model tests of the stored limit and the range at 12 to 17 lags.
       Bench runs limit (written 127, center driven to the limit) and regs
       (read-back of 119).
   * - R2
     - The skew allowances added up to more than 0.6 ns. SRAM clocks 0.3 ns
       early and 0.5 ns between the levels put a lane SRAM and a top flop
       0.8 ns apart.
     - high
     - One budget for both levels: 0.35 ns of spread a level, 0.1 ns
       between the levels' means and an SRAM lead of at most 0.1 ns, 0.45 ns
       in all. S3 replaced the shares.
     - Clock report per sink group from both routed levels, and flat
       timing.
   * - R3
     - A lane port budget of 3.5 ns a side left nothing for the 225 ps
       uncertainty and the 5% OCV on unshared clock branches. A result bit
       launched 0.5 ns late failed flat timing by 0.385 ns while each level
       passed alone.
     - high
     - 2.75 ns a side, so the lane's constraints put 4.75 ns on its signal
       ports and 2.0 ns remain for uncertainty, OCV and skew.
     - Flat timing over both levels, slow and fast, both modes, listing the
       worst lane-to-top and top-to-lane paths.
   * - R4
     - ``rst_ahb_n`` released through a two-flop synchronizer. An AHB write
       in the first cycle after the pin rises was taken while the slave was
       still in reset and was lost with an OKAY response.
     - medium
     - ``rst_ahb_n`` is HRESETn, released synchronously by the system, with
       no synchronizer, timed as a ``clk_ahb`` input.
     - Bench run resets, an AHB write and read in the first cycle after
       ``rst_ahb_n`` rises, with and without the core in reset.
   * - R5
     - Ties went to the lowest lag, so the center walked on flat data. An
       all-zero line gave lags of 0, -8, -16, -24, -32 and then -40 at every
       depth with a limit of 32.
     - medium
     - Ties went to the lag nearest zero displacement. S1 replaced this rule.
     - Model tie tests. Bench runs flat and shift.
   * - R6
     - A CTRL write during sustained traffic reached the lanes mid-line,
       because lanes start lines 256 cycles apart and the top cannot see each
       lane's line boundary in time. The outcome depended on timing.
     - medium
     - Each lane samples the limit per line. S5 fixed the sampling point.
     - Bench run ctrl_midline, checked line by line against the model.
   * - R7
     - 17 lags need five compare levels, but the plan gave the compare tree
       four.
     - medium
     - The pipeline is set per ``LANE_LAGS``. At 17 lags a third compare
       stage makes the loop 9 cycles and the period 29.
     - Loop assertion in the lane in every bench run, the throughput figure
       of run workload (29 cycles), and the lags17 case, played in bench run
       limit after a core reset. The model test of the lags17 case
       checks that the lags reach -127 and +127 without a wrap.
   * - R8
     - The loop assertion fired on legal back-pressure. With ``disp_ready``
       low for 4,000 cycles the merger withholds grants and the lane must
       hold its next depth.
     - low
     - The bound counts only cycles in which the lane's result path is not
       full.
     - Bench run backpressure, long enough to fill the result path, with the
       assertion on.
   * - R9
     - ``scan_en`` held by case analysis in both modes is never timed, so its
       tree to every scan enable and clock-gate test pin is never built or
       checked.
     - low
     - Shift mode holds only ``test_mode`` at 1, and ``scan_en`` is a timed
       input at 40% of the shift period.
     - Shift-mode timing at both levels showing the ``scan_en`` paths, and the
       scan shift simulation through every chain (run signoff_1).
   * - S1
     - The nearest-zero tie rule pulled the center to zero on flat data. A
       line at a displacement of 20 with a flat stretch returned lags of 12,
       4 and then 0 over the flat depths, and five more wrong results while
       the search climbed back to 20 after the texture resumed.
     - high
     - Of equal SADs the displacement nearest the current center wins, then
       the lower one. Flat data holds the center at any value.
     - Model tie tests and the model test that the committed flat case holds
       20 over depths 23 to 38. Bench run flat.
   * - S2
     - ``rf_ingress`` knows that a line is short only at its ``rf_last``. By
       then its beats are already in a lane's bank, and the lane would process
       or hold them.
     - high
     - The lane discards a line of fewer than 32 beats, rewinds its write
       address and keeps the bank free. ``rf_ingress`` takes no lane turn for
       it and flags a line error.
     - Model test of short and long lines. Bench run lengths.
   * - S3
     - The skew shares of R2 still allowed 0.8 ns. A spread of 0.35 ns lets a
       single sink sit almost 0.35 ns from its level's mean, so a lane sink at
       +0.35, a top sink at -0.35 and 0.1 ns between the means add to 0.8 ns.
     - high
     - Every sink within 0.175 ns of its own level's mean, and each lane's
       mean within 0.1 ns of the top's. The worst pair, in two different
       lanes, is 0.55 ns apart.
     - Clock report per sink group, and flat timing.
   * - S4
     - After a core reset alone the core copy of CTRL held its reset value
       while the AHB register kept the written one, so the lanes used a
       limit different from CTRL.
     - medium
     - CTRL is resent after either reset, and ``rf_ready`` stays low after a
       core reset until the value has arrived.
     - Bench runs resets and reset_min.
   * - S5
     - It was not defined which line first uses a new limit, since the core
       copy can change while a line is loading into a lane.
     - medium
     - A lane samples ``cfg_center_limit`` with the first load beat of a
       line and stores it with that bank.
     - Bench run ctrl_midline. The limit and random cases carry
       per-line limits.
   * - F1
     - The top's flow read the lane scan-port paths after routing 1.0 to
       1.5 ns below sign-off (``u_lane2/scan_out[1]`` to ``scan_out[9]`` at
       +0.442 ns against +1.788 ns), and its worst register path by as much.
       The layout tool's timing aim multiplied late data delays by 1.15 and
       added a coupling term, which neither the specification nor sign-off
       counts. The final and ECO stages also read nominal parasitics at both
       corners and chose each port's reference register before extraction.
       The ECO and the repairs therefore worked on figures that sign-off does
       not see.
     - medium
     - The aim is off in every stage of both levels. The final and ECO
       stages and the lane's timing views read their extraction with the
       capacitance scaled to each corner as sign-off scales it, and read the
       constraints again on those wires. Inputs and register paths now agree
       within 50 ps. Outputs timed from a reference register read 0.2 ns
       lower in the flow, because sign-off's timer takes that register's late
       arrival for the capture edge, and the flow keeps the safer reading.
     - Run record correlation_1, and the flow's final figures against
       sign-off in runs signoff_2 and release_1_0.
   * - F2
     - In the 150 MHz grade each spare group's tie cell drove a net of its
       own name, which Verilog does not allow, so sign-off could not read
       the lane's netlist (rtl, structure, equivalence and crossings
       stopped).
     - medium
     - Tie nets are named ``spare_<region>_<nn>_low_<k>`` and
       ``_high_<k>``, apart from their cells.
     - Sign-off's structure and equivalence of both levels of the grade
       (``runs/grade_1.rst``, ``runs/release_1_3.rst``).
   * - F3
     - The grade's lane ECO sized its latency trunk to 1.597 ns and then
       routed the resized trunk's nets again. With a ``buf_2`` driving the
       tree's root net, the new route put the latency at 1.641 ns, so the
       lanes came 0.077 ns (slow) and 0.106 ns (fast) after the top's mean,
       and flat hold failed by 23 ps at ``iq_out``, whose budget counts from
       the mean over both levels.
     - high
     - The grade's trunk keeps to ``buf_4``, ``buf_8`` and ``buf_16``. The
       latency is 1.574 ns in the flow before and after the route, and
       1.567 ns in sign-off.
     - Flat timing and the clock report at the release
       (``runs/release_1_3.rst``).
   * - F4
     - After routing, the fit unit's write bank, below its clock gate and
       two levels of buffers, came 0.18 to 0.20 ns after the top's mean, over
       the 0.175 ns budget of a sink against its level's mean.
     - medium
     - The grade's top ECO sizes the buffers of branches more than 0.1 ns
       off the mean on the extracted wires, and moves the clock pin of a
       gate whose bank stays late one level up the top's tree.
     - Clock report at the release (0.135 ns), ``runs/grade_1.rst``.
   * - F5
     - The grade's top ended global routing 106 tracks over, in a stripe
       east of the die's middle where the IQ bus, the spine's east-west
       wires and the AHB wires meet.
     - low
     - More of Metal3, Metal4 and Metal5 goes to global routing in the
       grade's top (5 tracks over). Neither the spare cells nor a lower
       placement density was the cause.
     - ``runs/grade_1.rst``, section Global routing of the top.
   * - F6
     - The testbench's run ``test=regs`` fails at 6.666 ns: its W1C trials
       assume that both clocks come back to one phase so that each trial
       repeats the first, which 6.666 ns against 10 ns never does, and the
       events move by one ``clk_ahb`` edge between trials.
     - high
     - The testbench judges each W1C trial against its own event edge,
       which may lie within the status mirror's spread of the first
       trial's (interface specification, Status mirror latency). Every
       trial must see its event, and trials are added until clears two
       edges before the event, on it and two after have all been seen. The
       same change fixes the testbench's resets where they depended on the
       clock ratio or fell one edge short of the AHB reset's minimum.
     - Bench run regs at 7.5, 7.0, 6.666 and 6.0 ns before the change
       (``runs/grade_1.rst``) and on scratch copies with it
       (``runs/w1c_phase_1.rst``). ``make bench-periods``: the bench and
       the first ECO's patched bench at 6.0 to 7.5 ns, and three seeded
       faults in the INT_STATUS update, each killed by the W1C trials.
       ``make mirror-latency`` holds the mirror to its derived bounds.
       Release 1.3's sign-off (``runs/release_1_3.rst``).
   * - F7
     - Release 1.5's first top left the read registers of one merger SRAM
       0.188 ns off the top's mean at sign-off, over the 0.175 ns a sink
       may lie from its level's mean. The ECO had sized their branch for
       the mean of seven children on the wires that it then routes again,
       so the late children stayed late at their strongest size.
     - medium
     - Three clock rounds on the extracted wires after the ECO (the plan,
       section Low power) size the leaves of late sinks, size a parent
       for its latest child, and move a late gate's clock up its tree
       onto a net with room under the fanout limit. A first form that
       moved a gate onto a full leaf broke sign-off's fanout check, and
       more rounds do not converge, so the number is fixed.
     - Project check clock_report (0.158 ns) and sign-off's fanout check,
       runs low_power_1 and release_1_5.
   * - C1
     - ``iq_out`` has 3.75 ns of output delay. With the top's sinks at the
       planned mean of 3.0 ns and a 5% late derate, an IQ flop launches at
       (3.0 + 0.435) x 1.05 = 3.607 ns against the 3.525 ns that an ideal
       capture clock leaves, so the port misses by 0.08 ns before any wire.
     - high
     - None needed in the block. The port budgets count from the mean
       arrival of the core clock at the top's sinks, so that mean cancels
       and only its derate and the clock-to-output remain. The plan's
       compact section now says so.
     - Sign-off timing of the top with its port budgets, and flat timing,
       in releases 1.0 and 1.1 (``runs/release_1_1.rst``).
   * - C2
     - The skew budget (0.35 ns spread a level, 0.1 ns between levels)
       adds up without the 5% derate. Two unshared 1.6 ns lane trees at 5%
       add at least 0.16 ns, so two lane sinks can be 0.71 ns apart with
       the derates.
     - medium
     - The clock report now measures skew also with the derates, from the
       earliest early arrival of any sink to the latest late one, without
       credit for shared branches, and fails above 0.6 ns. The compact
       layouts read 0.488 ns on the flow's extraction, and the release 1.0
       layouts 0.557 ns from that run's arrivals.
     - Clock report of both releases, seen to fail on a sink file with one
       sink's early arrival 0.1 ns earlier and its late one 0.1 ns later
       (``runs/checks.rst``).
   * - C3
     - The kit's platform script makes Metal2 and Metal4 tracks every
       0.42 um and Metal3 and Metal5 every 0.48 um, against the technology
       LEF's pitches. On that grid only one lane pin in seven is on a track,
       every second IQ pin is off track, and the spine has 661 tracks a
       layer, not 756.
     - medium
     - None needed in the flow, which makes its own tracks at both levels
       from the LEF pitches (0.48 um on Metal2 and Metal4, 0.42 um on Metal3
       and Metal5), so every pin is on a track. The plan now names the grid.
     - The router's markers (none) at both compact levels, and sign-off's
       routing and DRC checks (``runs/compact_floorplan_1.rst``).
   * - C4
     - The plan said a 210 um corridor put the die on the 5.75 mm2 bound. On
       the site and row grids it gives 3,036.00 x 1,897.56 um, or 5.761 mm2,
       over the bound. The plan also gave two cell areas for one netlist and
       did not say why the die is 1,890.00 um tall when 1,886.22 um is on
       the row grid too.
     - low
     - The plan now gives 5.761 mm2, takes the cell area of the netlist that
       synthesis gives for both releases, and says that the north lane row's
       origin is rounded up to the row grid.
     - Sign-off's die area goals of both compact levels, and the top's
       aspect and channel check.
   * - C5
     - The plan named no layer or width for the top's own straps over the
       spine and no strap to the merger SRAMs' Metal4 supply pins. A third
       TopMetal2 line in a 15 um gap could be at most 5 um wide. The kit's
       platform LEF holds only a 2 um TopMetal2 spacing, so a tool reading
       it would pass a 10 um strap 2 um from its neighbour.
     - low
     - The plan now states the TopMetal1 pairs over the spine (4 um, 75 um
       apart) and the Metal5 straps across the merger SRAMs (2 um every
       15.12 um). No TopMetal2 line lies in the gaps. The wide-metal
       spacing is measured by the project's own TopMetal2 check on the GDS
       of both levels.
     - TopMetal2 spacing check, sign-off's power grid and IR checks of both
       compact levels (``runs/release_1_1.rst``).
   * - E1
     - An event is flagged against the limit in force when its word is
       accepted and reaches INT_STATUS[2] a mirror snapshot later. With the
       limit at 0400 and SADs of 0800, an AHB reset (limit back to FFFF) or
       a raise to 2000 still lets words accepted under 0400 set the bit
       after STATUS.config_pending reads 0, and after firmware has cleared
       it.
     - medium
     - No hardware change. The interface specification gives the bound
       (13 ``clk_ahb`` and 8 ``clk_core`` cycles after the word) within which
       such an event can still arrive, and firmware clears the bit after it.
       The plan states the window for a limit write and for an AHB reset.
     - Bench runs of the patched testbench for a limit change during
       traffic and for each reset alone in mid-traffic, which check every
       flag against the limit in force when its word was accepted. The
       bound itself is derived from the handshake and not measured.
   * - E2
     - If the held data of the configuration crossing reset with the AHB
       domain, an AHB reset just before the core's capture edge could load a
       mix of the old limit and FFFF into the core copy.
     - medium
     - Not a fault of the design. The held data has no reset, so a source
       reset never changes the word under a request, and the core copy
       takes the old or the new word on one edge. The plan now says so.
     - Sign-off's crossings check (held data as a qualified crossing) and
       the bench's reset runs on the patched RTL.
   * - E3
     - Two more ``sg13g2_buf_8`` loads on the output of the held data's and
       the core copy's clock gates would delay the released registers
       behind them by an estimated 100 ps. There is 54 ps of room late and
       57 ps early in the core's sink budget, and the held data's released
       path from CTRL meets hold by 40 ps.
     - medium
     - A bank that grows by 16 registers gets a copy of its clock gate on
       the same clock, enable and scan enable nets, with its own leaves at
       the released depth, so the released gates keep their loads. One or
       two new registers join an existing leaf with room.
     - The clock report per sink group on the ECO's layout, and sign-off's
       hold slack at both corners (``runs/release_1_2.rst``).
   * - E4
     - The comparator's 16 inputs and the AND with ``disp_valid`` load the
       output stage's registers, whose outputs also drive ``disp_data`` to
       its 3.4 ns budget with about 1 ns to spare.
     - medium
     - None in the structure. The ECO's repairs run on the extracted wires
       with the added load, and sign-off's port budget and slack checks
       time ``disp_data`` again.
     - Sign-off's slack and clocks checks of the ECO's top and flat timing
       over both levels (``runs/release_1_2.rst``).
   * - E5
     - The 48 registers that reset to 1 (the limit, the held bits and the
       core copy) have no set-reset scan flop of the same size. Stored
       inverted they need inverters, which the count of about 160 cells
       left out, and equivalence must pair inverted registers.
     - medium
     - The change is synthesized alone with the patched top's script, and
       both store the same registers inverted, as the released top does.
       The plan now counts the 207 cells of that synthesis and sets the
       goals from it.
     - Sign-off's equivalence of the ECO's netlist with the patched top's
       synthesis, and the goals check of the cells added.
   * - E6
     - A SAD_LIMIT read in the cycle after a write would return the old
       value if the read data were taken from the register.
     - medium
     - Not a fault of the design. Reads of SAD_LIMIT, INT_STATUS and
       INT_ENABLE return the value after a write in the same cycle, as CTRL
       does. The plan now says so.
     - Bench run regs of the patched testbench, with back-to-back write and
       read of each new field.
   * - E7
     - The plan judged placement room by the free area in boxes that
       overlap, while a scan flop needs 35 free sites in one row and the
       spine near the AHB logic is 86% used.
     - low
     - The ECO legalizes every new cell into free rows with every released
       cell held and reports how far each landed from its aim. The plan
       now describes that instead of the boxes.
     - Sign-off's placement and frozen checks, and the ECO's placement log
       (``runs/release_1_2.rst``).
   * - E8
     - The plan said that no SAD exceeds FFFF. A true SAD reaches 262,080,
       and a field that wrapped would hide a decorrelated match.
     - low
     - Not a fault of the design. The field saturates at 65,535, so a
       saturated SAD reads FFFF and is flagged by any limit below FFFF. The
       plan now says so.
     - Bench runs of the patched testbench with the limit below FFFF on
       traffic whose SADs saturate.
   * - E9
     - Points left open: the scan enable of the new clock gate, the new
       chain lengths, an exact latency bound, the answer at offset 024 in
       release 1.1, the effect of CTRL resent unchanged, and a goal that
       let released cells change size although every placed cell stays.
     - low
     - Every new gate takes the scan enable. The plan gives the chain
       lengths (971, 990, 973 and 247) and the interface specification the
       bound. Offset 024 read 0 with OKAY. CTRL resent unchanged has no
       effect, since lanes sample it at the start of a line. Released cells
       are held and dont-touch in the ECO's repairs, and the goal allows no
       resized cell.
     - Scan shift simulation through all 20 chains, bench run regs, and
       sign-off's frozen and goals checks.
   * - G1
     - Decap cells are spacers in the library, like fillers, and the stock
       command that removes fillers before an ECO deletes every one that is
       not locked. A refill would put plain filler where about 4,300 decap
       cells of a lane stood, without a message.
     - high
     - Already avoided in the ECO stages, which remove fillers by cell name
       (the stock command was seen to take the decap cells in a trial). Each
       ECO stage now also compares the decap cells' names and places before
       and after and fails on any change. The plan says both.
     - The lane's and top's ECO logs ("decap cells kept") in every run,
       and sign-off's cell counts (``runs/release_1_3.rst``).
   * - G2
     - The skew split 0.35 + 0.1 + 0.35 ns with 5% OCV on about 3.2 ns of
       unshared tree gives 0.61 ns with the derates, and sinks skewed to one
       side of each mean can exceed 0.45 ns without them.
     - medium
     - The split is a plan, not the bound. The clock report measures the
       skew over every core sink of both levels, nominal and from the
       earliest early to the latest late arrival with the derates, and
       fails above 0.6 ns. The plan now says so.
     - Project check clock_report at the release (``runs/release_1_3.rst``).
   * - G3
     - The lane latency and the top's lead are given at the slow corner
       only. Wire does not scale with the corner, so lane sinks can arrive
       early at the fast corner and eat lane-to-top hold margin.
     - medium
     - Hold across the boundary is judged by flat timing at the fast corner
       in both modes with each lane's own netlist and parasitics in all
       four places, and the clock report gives both corners' arrivals. The
       plan now says so.
     - Project check flat_timing, fast corner, boundary paths, and the
       hold-buffer check (``runs/release_1_3.rst``).
   * - G4
     - The spare flops are on no chain, so a check that every scan flop is
       stitched fails, and a flop used by a later change keeps its tied
       reset and scan pins and stays untestable.
     - medium
     - The floorplan and scan checks now exclude flops named ``spare_*``
       only if each is off the chains with data, scan data and scan enable
       tied low and reset tied high, and fail otherwise (seen to fail on a
       doctored DEF at both levels). The plan's procedure for a change now
       wires the reset and the scan pins into a chain and reruns the scan
       shift.
     - Lane and top floorplan checks in CI and at the release
       (``runs/checks.rst``).
   * - G5
     - Both the grade's pins and the release 1.2 reference are built by the
       same pin script in the same run, so a change to that script moves
       both and the frozen check still passes while the SoC's abstract no
       longer matches.
     - medium
     - Make now checks that the reference build is release 1.2's routed top
       byte for byte (its DEF's recorded sha256) before sign-off compares
       against it.
     - The grade's frozen-start step and sign-off's frozen check at the
       release (``runs/release_1_3.rst``).
   * - G6
     - The decap value of 44 fF is the bare oxide capacitance. The kit's
       device model gives 35.5 fF for ``decap_8`` at the typical corner, so
       the lane needs about 3,890 cells for 138 pF, not 3,100.
     - low
     - The settings now use 35.5 and 17.8 fF and the plan the model's
       figures. The lane's count stays far under its ceiling and the top's
       under 18,000.
     - The layout stages' decap counts and sign-off's size check
       (``runs/release_1_3.rst``).
   * - G7
     - The top's side of the lane boundary loses 0.417 ns, but only flat
       margins were quoted. A path with a long top side could pass flat and
       still exceed 2.333 ns on the top's side.
     - low
     - Not a fault of the design. The split constrains only the lane. The
       top is timed against the lane's own views, which carry the lane's
       real port paths, and flat timing judges the whole path, which is
       what the target asks.
     - Sign-off's slack check of the top with the lane's views, and flat
       timing's boundary paths (``runs/release_1_3.rst``).
   * - G8
     - Core scan ports go from 3.0 to 2.666 ns, against the statement that
       every port budget keeps its absolute value.
     - low
     - Not a fault of the design. The specification's limits give the scan
       and interrupt ports 40% of their clock's period. The plan and the
       integration notes now say that the SoC's side of the core scan ports
       tightens by 0.334 ns.
     - Sign-off's port budget check of the top.
   * - G9
     - The 2.69 ns of the IQ output was read as room from the register's
       clock pin, while it must also hold the register's insertion delay.
     - low
     - Not a fault of the design. Port delays count from the mean clock
       arrival at the registers, so insertion is already taken out. The
       plan now says so.
     - Sign-off's slack and port budget checks of the top.
   * - G10
     - The hold-buffer share does not say whether decap and spare cells
       count. With them in the denominator a lane at 10.9% would read 9.6%.
     - low
     - The hold-buffer check now leaves decap, filler and spare cells out
       of the standard-cell area.
     - Project check hold_buffers (``runs/release_1_3.rst``).
   * - H1
     - The plan's distances of the run rule's cells were wrong: measured
       between cell centers, the flop is 101.8 um from ``sad_high`` (66 in
       the plan) and 129.8 um from ``accept``'s AND (82), and the and2
       118.0 um from ``sad_high`` (53).
     - low
     - The plan gives the measured figures and the next group's distance
       (``spare_spine_18``, 135.6 um against 122.5). The choice of group
       stands.
     - The wire stage's log of the release run prints each part's group
       and mean distance.
   * - H2
     - The plan counted eleven inputs leaving their ties, where the five
       cells free thirteen (or2 A and B, flop RESET_B, and2 and nor2 A and
       B, mux2 A0, A1 and S, flop D, SCD and SCE), and 437 spare cells,
       where 115 of those are ties.
     - low
     - Counts corrected: 13 inputs, 322 spare gates and flops in the top.
     - Plan, section SAD runs.
   * - H3
     - The timing table mixed figures of different nets: the hold given for
       the new D of ``sad_high`` was that of the mux2's net, and the row
       ``previous_high`` to ``sad_high`` carried the new D's figure.
     - low
     - The table gives one row for each net or pin, with the values as the
       stage prints them.
     - ECO timing sessions, ``timing_func.txt`` and ``timing_shift.txt`` of
       the release run.
   * - H4
     - The figure marked "(shift)" came from the functional session, the
       shift report overwrote the functional one, and the final stage
       printed no line for the flop's scan data, scan enable and reset pins
       or for the paths whose nets gained load (``disp_last`` with 416 um of
       wire, ``accept`` into ``result_out``). The shift constraints were
       also read on top of the functional ones in one session, so the
       functional case analysis of ``scan_en`` stayed in force.
     - medium
     - Each mode is timed in a session of its own (``timing.tcl``), with a
       report file per mode, and prints a line for every new net and for
       the flop's SCD, SCE and RESET_B, ``result_out``'s D, ``sad_high``'s
       scan data and the ``disp_last`` port. Every one meets: worst new
       setup +0.899 ns, worst new hold +0.136 ns.
     - ECO stage reports of the release run (``eco2_final_func_*`` and
       ``eco2_final_shift_*``).
   * - H5
     - The plan said the new register-to-register paths see no skew between
       leaves. Only ``previous_high`` to ``sad_high`` and the flop's own
       loop stay on ``clknet_leaf_65``; the output stage's registers, the
       limit copy and both scan neighbours are on other leaves, some behind
       clock gates, and the thinnest new hold (0.136 ns) is on one of the
       scan hops.
     - low
     - Sentence corrected. The paths are timed with propagated clocks.
     - As H4.
   * - H6
     - No flat run over both levels backed the ECO: the final stage times
       the top with the lanes by their views, and the plan's flat hold
       figure was release 1.3's.
     - medium
     - Flat timing over both levels in both modes at both corners is a
       project check of ``make release VARIANT=eco2``, on sign-off's
       extraction of the ECO's layout.
     - Release 1.4 record, check flat_timing.
   * - I1
     - The plan called about 4 mW of its 8.8 mW estimate uncertain and
       said the goals held without it, but 38.2 - 4.8 = 33.4 mW a lane
       and 154.0 mW for the block miss both goals. Clock pins alone at
       the closed shares of the existing gates come to 5.6 to 5.8 mW, so
       the uncertain part is about 2 mW. Several counts were off: 1,909
       flops clocked on every edge (not 2,300), 1,755 newly gated (not
       1,860), and the compare tree changes on 13 to 14% of edges.
     - medium
     - The estimate is split into a firm part (clock pins at the measured
       closed shares, the leaves behind the gates, the cost of the gates
       and markers, 7.06 mW) and an uncertain part (1.9 mW). On the firm
       part the lane comes to 31.1 mW and the block to 145 mW. The counts
       are corrected, and the reserve measures are ordered.
     - Sign-off's power of ``sad_lane_low_power`` and
       ``sad_top_low_power`` against their goals, and ``make power-
       breakdown VARIANT=low_power`` group by group against the estimate
       (release 1.5 record).
   * - I2
     - A port-level lockstep barely sees a fault in one lag unit: a
       result carries only the SADs around the minimum, which sat at lag
       8 in about 90% of the reviewer's results. With lag 14's difference
       enable one stage late, 2 to 6 results a run differed at the lane
       port, first after 5,414 to 12,249 cycles, later than the lane's
       workload in four of five seeds.
     - high
     - The lockstep also compares inside each lane in the cycles in which
       values are read: window and kernel when the differences load,
       differences when accumulated, each lag's SAD, the minimum and its
       index at the update, the capture registers when a bank is written.
     - ``make lockstep VARIANT=low_power`` on every run of the testbench,
       seen to fail on a copy with one unit's enable wrong
       (``runs/lockstep_1.rst``).
   * - I3
     - A gate that opens more often than needed changes no value, so no
       planned check sees it, yet a stuck-open difference gate alone
       costs about 4 mW and puts the lane over its goal. A mutant that
       widens a new enable survives sign-off's draw, and the locked
       testbench cannot change.
     - medium
     - The lockstep checks that each gated group holds its value on every
       edge at which release 1.4's own markers say it is not read. A
       surviving mutant of the new RTL is run through it. The checks stay
       in the bench, not in the lane's RTL, so that the patch carries the
       change alone.
     - As I2; sign-off's mutant run of ``sad_lane_low_power`` and the
       lockstep runs of its survivors (release 1.5 record).
   * - I4
     - Two levels that each keep 0.35 ns of spread around means 0.1 ns
       apart can span 0.66 ns together, with the lane's free control port
       registers 0.31 ns off the top's port registers, once most lane
       sinks sit behind gates.
     - medium
     - The plan states that the split is a plan only. The clock report
       already measures skew over every core sink of both levels at once,
       with and without derates, and fails above 0.6 ns, so no new check
       is needed.
     - Project check clock_report of the release run.
   * - I5
     - The hold list missed the shortest new pairs: the word history into
       the window (a 4:1 mux), the wrappers' registers into the history
       and kernel (a 2:1 mux), and the accumulators and ranks into the
       compare stages and stage to stage (an AND-OR select, about two
       cells).
     - low
     - The plan lists every gated pair with the logic between. The banks
       keep their own gates, and hold repair takes what is needed. Hold
       cells count against 10% and their power is in the measured figure.
     - Project check hold_buffers and sign-off's hold at the fast corner,
       release 1.5.
   * - I6
     - The compare-stage enables were written for 17 lags: at 12 to 16
       lags there are two stages and ``last_pipe[6]`` is the update
       itself. A depth reads 20 words at 12 to 14 lags, not 21.
     - low
     - Stage k is opened by ``last_pipe[3 + k]`` over ``COMPARE_STAGES``
       stages, and the plan names ``READS``.
     - The RTL's generate loop. Only 17 lags, the released size, is
       simulated in the testbench.
   * - I7
     - Both RTL trees define the same modules, so one elaboration of both
       fails, and the plan did not say where the lockstep bench lives
       when the patch may not reach ``tb/``.
     - low
     - The bench lives with the variant's flow, outside the patch, and
       renames each side's modules at build time.
     - ``make lockstep`` from a clean checkout in the release run.
   * - I8
     - A zero-delay shift simulation has no corner, so the plan's 'zero
       delay and both corners' did not describe one run.
     - low
     - The plan states the three runs: zero delay, and the slow and fast
       corners' delays from the routed layouts.
     - Project check scan_shift of the release run.
   * - I9
     - The window is read only when the differences load, so its loads at
       the first five reads of a depth are never used.
     - low
     - The window is opened by ``kernel_pipe[1]`` like the kernel, about
       0.2 mW less a lane. The word history keeps the read marker.
     - As I2 and I3.
   * - M1
     - A start can be taken while a beat is accepted at the west port.
       ``rf_ready`` is a register computed from the core's copy of
       ``enable`` at the edge before. Firmware writes CTRL with ``enable`` 0
       and then ``MBIST_CTRL.start`` in the next AHB cycle, with
       ``rf_valid`` high. The copy falls to 0 at edge k, and the start is
       judged in cycle k to k+1. The copy reads 0, no line is in progress,
       no beat is held and every lane is idle, so the start is taken at
       edge k+1. ``rf_ready`` is still 1 from edge k, so the first beat of
       a new line is accepted at the same edge k+1. It passes the ingress
       head (k+1), the load skid (k+2) and the lane's capture (k+3), and
       the lane's SRAM writes it at edge k+4, the edge after which the
       start, through the spine register and the lane's port register,
       raises ``A_BIST_EN``. The wrapper's assertion fails, the test then
       overwrites word 0, and after the test the line resumes (``in_line``
       keeps ``rf_ready`` up without ``enable``) and depth 0 of that line
       is computed on the test's pattern. The new rows of Where requests
       meet cover only a CTRL write that sets ``enable``.
     - high
     - Add to the idle condition that ``rf_ready`` is 0 in the judging
       cycle (so no beat can be accepted at the take edge), and drive the
       new term of ``rf_ready`` from the take itself as well as from
       ``running``. Add a row to Where requests meet for a start and a CTRL
       write that clears ``enable`` in one period of crossing: either the
       start is refused or the test runs with no beat accepted from the
       take edge until the test ends.
     - Bench run of the new test: CTRL write of ``enable`` 0 followed by
       the start in the next AHB cycle, ``rf_valid`` held high, swept over
       the ``clk_core`` phase. An assertion in ``sad_top`` that no beat is
       accepted from the take edge to the end of the test.
       Release 1.6: the testbench's ``regs`` run starts one AHB cycle after
       clearing ``enable``, with a long and a one-beat line at both phases, and
       aimed at the cycle in which the core's ``enable`` falls, with the
       assertion in ``sad_top`` on (run ``release_1_6``).

   * - M2
     - The idle condition is incomplete and differs between the two
       documents. The plan's list leaves out the ingress head and spare
       entries and the four load skids, which the interface names. A
       one-beat short line accepted at edge a sits in the ingress head
       while ``in_line`` stays 0, and no lane shows busy for it, so a start
       judged in cycle a to a+1 is taken. The lane writes the beat at edge
       a+3, one edge ahead of the edge after which ``A_BIST_EN`` rises, so
       only the count of registers on the two paths keeps the write out of
       the cycle that the plan's rule keeps free. The plan also judges
       ``STATUS.lane_busy``, the AHB register of the status mirror, up to
       10 ``clk_ahb`` and 6 ``clk_core`` periods old, not the core's
       ``lane_busy``. Both documents list the merger's buffers
       but not its read return stages, its output FIFO and its output
       skid. A line's last word issued from its slot at edge e clears
       ``slot_used`` at e and reaches ``u_disp_skid`` at about e+5. A start
       judged in between is taken, and the word leaves the east port during
       the test, counts in RESULTS and sets ``line_done``, against
       "``disp_valid`` stays low" and "no line or result event can occur".
     - medium
     - State the idle condition once, in the interface, by register: the
       core's copy of ``enable`` is 0, ``rf_ready``, ``in_line``,
       ``head_valid`` and ``spare_valid`` of ``rf_ingress`` are 0, no load
       skid holds a beat, every core ``lane_busy`` and every result skid is
       empty, the fit arbiter and fit unit hold no result, the merger's
       ``slot_used``, ``return1_valid``, ``return2_valid`` and
       ``fifo_count`` are 0, its output skid and ``u_disp_skid`` are empty,
       and no test is running. The plan refers to that list.
     - Bench runs of starts refused with a one-beat short line in flight
       and with a line's last word between the merger's buffer and the
       east port, each at every cycle offset of the start from the beat or
       word.
       Release 1.6: the ``regs`` run refuses starts with a one-beat line in
       flight and with a line's last words leaving the merger, and the idle
       list stands in the interface specification by stage (run
       ``release_1_6``).

   * - M3
     - A start taken just before a core reset can be taken a second time
       after it. In release 1.5's ``cdc_handshake`` the acknowledge is a
       core flop that the reset clears. When the request's synchronizer
       resolves one edge late (allowed by the interface, section Status
       mirror latency) and ``rst_core_n`` falls one core cycle after the
       take, the acknowledge is high for one ``clk_core`` period (6.67 ns)
       between two ``clk_ahb`` edges and the AHB side never sees it. Its
       request stays high, and after the release the core captures it
       again. In the reviewer's model this happened in 10 of 20 clock
       phases. The first take starts a test that the reset abandons, and
       the second is judged on the reset value of ``enable`` (1), so it is
       refused, and sets ``refused`` and the ``mbist_done`` event, where the
       interface says that a core reset during a test sets no event. If the
       resent CTRL arrives first with ``enable`` 0, a second test runs.
       Release 1.5's configuration crossing has the same resend, which is
       harmless there because a value sent twice changes nothing.
     - medium
     - The start crossing's destination takes a request only if it has
       seen the request low since its own reset ends. A request already
       high at the release is acknowledged and dropped, so a request that
       was crossing at the reset is lost, one of the outcomes that the
       interface allows. The interface adds that a start written while
       ``rst_core_n`` is low is lost as well.
     - Bench run of ``rst_core_n`` one core cycle after the take, with the
       request's synchronizer forced to resolve one edge late and over the
       ``clk_core`` phase: no second take, no event, MBIST_STATUS 0.
       Release 1.6: the ``resets`` run resets the core 0 to 14 cycles after the
       key with no second test and no event, and ``tb_cdc`` sweeps the start
       crossing over random phases. The synchronizer cannot be forced late from
       the top's testbench (run ``release_1_6``).

   * - M4
     - The lockstep fails on release 1.5's own register run, which is
       not a case of a test never started. That run writes FFFF_FFFF to
       028 and 02C as unmapped addresses and reads 0 back. In release 1.6
       the write requests a test, so the read of 028 in the next cycle
       returns 1. The start is refused (``enable`` is 1), so INT_STATUS
       reads 8 at "INT_STATUS after unmapped writes", and 02C later reads
       ``refused``. The same run writes FFFF_FFFF to INT_ENABLE and
       expects 7, and release 1.6 returns F. ``ahb_hrdata`` differs at
       three reads, while the lockstep allows only the ID to differ.
     - medium
     - The plan states that release 1.6 equals release 1.5 at every port
       as long as no write sets ``MBIST_CTRL.start`` or ``INT_ENABLE[3]``,
       and that reads of 028, 02C and bit 3 of INT_STATUS and INT_ENABLE
       differ after such writes. The lockstep compares every output at
       every edge and masks only the read data of ID, and of those
       addresses and bits after such a write. The 1.6 testbench takes 028
       and 02C off its list of unmapped addresses and expects F from
       INT_ENABLE.
     - Lockstep on every run of release 1.5's testbench, the register run
       included, with the mask stated in the plan.
       Release 1.6: the key 4D42_0001 and the lockstep's mask of ID and
       INT_ENABLE[3], 12 of 12 runs (records ``lockstep_3`` and
       ``release_1_6``).

   * - M5
     - The two documents disagree on a refused start. A test ends with
       macro 5 failed, so MBIST_STATUS holds ``done`` 1 and ``fail[5]``
       1. Firmware then writes the start with ``enable`` 1. The interface
       says MBIST_STATUS then reads ``refused`` 1, ``done`` 0 and
       ``fail`` 0. The plan says the fail flags hold until the next start
       or a core reset and that a refusal changes nothing else, so
       ``fail[5]`` and ``done`` still read 1. A start refused while a test
       runs also sets ``mbist_done`` before the test ends, and the
       interface's rule would then show ``fail`` 0 while the running
       test's flags are set.
     - low
     - A refused start sets ``refused`` and the ``mbist_done`` event and
       changes nothing else, so ``done`` and ``fail`` keep the last test's
       result. The interface's sentence is corrected to that, and step 3
       of the firmware procedure waits for ``running`` 0 before it reads
       the result.
     - Bench run of a refused start after a test with an injected fault,
       and of a start refused while a test runs.
       Release 1.6: the ``regs`` run refuses a start while a test runs and
       after a clean test. No run refuses after a failing test, since the
       testbench has no faulty macro. The fault runs cover the flags (record
       ``mbist_faults_1``).

   * - M6
     - ``A_BIST_EN`` has no timing check in the Liberty, so no path to it
       is timed and nothing bounds when it settles, while the plan's
       rule needs it to change within the cycle that has no access. At
       ``rst_core_n`` during a test the plan drops it asynchronously in
       any cycle, together with ``A_BIST_MEN``, so in the plan's own bench
       run of a core reset during the test the wrapper's assertion (no
       access in the cycle before and after a change) fails.
     - low
     - The lane's and the top's constraints put a maximum delay of one
       core period less the uncertainty from the controller's enable
       register to every ``A_BIST_EN`` pin, with a written reason, and
       the clock report lists those paths. The wrapper's assertion is
       disabled while ``rst_core_n`` is low.
     - Sign-off timing of both levels, and the bench run of a core reset
       during the test.
       Release 1.6: sign-off's slack at both levels with the BIST enables'
       maximum delay, and the ``resets`` run with a core reset during the test
       and the wrapper's assertion on (run ``release_1_6``).

   * - M7
     - The plan times only setup of the BIST pins and its area does not
       add up. The macros' Liberty gives ``A_BIST_DIN`` and
       ``A_BIST_BM`` the same hold as ``A_DIN``, 1.08 ns at the slow
       corner and 0.42 ns at the fast one at small slews, and
       ``A_BIST_ADDR`` 0.85 ns and 0.34 ns. That is 1,862 new hold checks
       (107 a lane macro, 75 a merger macro). The near bank's path from a
       controller register through an inverter and two buffer levels is
       well under 1.08 ns at the slow corner, so hold repair is needed
       there, and repair at each pin would cost about a hundred delay
       cells a macro. The area of about 700 cells and 9,000
       um\ :sup:`2` a lane includes about 150 new flops, which alone take
       9,525 um\ :sup:`2` as ``sdfrbpq_1`` (63.5 um\ :sup:`2`). With the
       192 XORs, the OR trees and the buffers the lane gains about
       15,500 um\ :sup:`2`, 55.2% of the grade's core, not 54.5%.
     - low
     - The plan budgets hold of the BIST pins at both corners and places
       the delay on the controller's code and address nets ahead of the
       wrapper's expansion, so one delay chain serves 24 or 48 pins. It
       gives the area from a synthesis of the change before layout,
       counts hold cells in it, and names the utilization that the
       floorplan check then holds.
     - Synthesis of the lane with the change, sign-off's hold at both
       corners, hold-buffer share, floorplan check.
       Release 1.6: the lane grew by 8,003 um\ :sup:`2` at synthesis (73 flops,
       not 150), sign-off's hold at both corners passes, and the hold cells
       stay within the limit (run ``release_1_6``).

   * - M8
     - Several of the section's facts are wrong. The interface lists
       ``mbist_start``, ``mbist_busy`` and ``mbist_fail`` in the Top
       ports table, so ``sad_top`` would gain ports that the frozen check
       forbids. The plan gives the new lane ports 4.75 ns of external
       delay at the grade's period, where the lane's constraints at
       6.666 ns put 4.333 ns on every signal port. The IR-drop figures
       quoted as release 1.5's (lane 0.07%, top 0.29%) are release 1.4's,
       and release 1.5 reached 0.091% and 0.272%. The typical Liberty
       gives a 256x32 read 26.0 pJ, not 27.8 pJ, so a merger macro takes
       4.5 mW during the test.
     - low
     - Move the three rows to the Lane ports table, give the ports
       4.333 ns like every lane signal port, and correct the figures.
       The top's IR-drop margin during the test is then 0.272% times the
       merger macros' rise, about 3.5 times (from about 2 accesses in 7
       cycles to one a cycle), which the project's script must show
       under 1.0%.
     - Interface review, sign-off's frozen check of the top, the lane's
       port budgets and the project's IR-drop script with every macro
       accessed.
       Release 1.6: the three lane ports stand in the Lane ports table with the
       lanes' 4.333 ns, sign-off's frozen check of the top passes, and the
       IR-drop check with every macro accessed reads lane 0.096% and top 0.406%
       (record ``mbist_ir_1``, run ``release_1_6``).
