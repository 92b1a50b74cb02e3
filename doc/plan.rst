Rosinweed-SAD specification
===========================

Rosinweed-SAD is the displacement tracker of an ultrasound elastography SoC in
IHP SG13G2. It takes pairs of RF lines from the beamformer, one recorded before
and one after compression, and estimates the axial displacement at every
16-sample depth step by block matching. It sends one result word per depth to
the strain stage. The core runs at 133 MHz (7.5 ns).

We build it as four identical lane partitions (``sad_lane``, instances
``u_lane0`` to ``u_lane3``) and a top (``sad_top``). The lanes do the matching.
The top steers lines to the lanes, fits each minimum to a parabola with one
shared divider, puts the results back in line order, carries the beamformer's
IQ bus across the die, and holds the AHB-Lite register slave. Ports and
registers are specified in Rosinweed-SAD interface, and the Python reference
model (``model/sad_model.py``) follows this specification bit for bit.

Data flow
---------

* ``rf_ingress`` registers the RF stream, counts beats and forwards each line
  pair to the lane whose turn it is.
* The lane writes the pair into the free one of its two banks. Each bank is a
  reference SRAM and a tracking SRAM (256x48, four samples a word), so the next
  pair loads while the other bank is processed.
* For every depth the lane reads the reference window and the tracking kernel,
  forms ``LANE_LAGS`` sums of absolute differences (SADs), picks the minimum
  and centers the next depth's search on it. It sends the minimum, its two
  neighbours and the integer displacement as one lane result word.
* ``fit_arbiter`` takes the four lane result streams round robin.
  ``fit_unit`` refines each integer displacement to 1/256 sample with the
  shared ``fit_divider``.
* ``merger`` writes each fitted word into one of two 256x32 line buffers and
  drains whole lines in order to the east port.
* ``ahb_slave`` and ``ahb_regs`` run on ``clk_ahb``. ``cdc_handshake`` carries
  the configuration into the core domain, and a second handshake mirrors
  status and counters back.
* ``iq_stage`` is instantiated twice (``u_iq_west``, ``u_iq_east``) and
  delays the IQ bus by two ``clk_core`` cycles.

Every handshake that crosses the spine is registered on both sides with a skid
buffer. No combinational path crosses a lane boundary.

Formats
-------

Samples are 12-bit two's complement. A beat carries four reference and four
tracking samples, earliest sample in the low bits.

.. list-table:: RF beat (``rf_data``, and ``ld_data`` at a lane)
   :header-rows: 1

   * - bits
     - content
   * - [11:0], [23:12], [35:24], [47:36]
     - reference (pre-compression) samples 4b to 4b+3
   * - [59:48], [71:60], [83:72], [95:84]
     - tracking (post-compression) samples 4b to 4b+3

.. list-table:: Lane result word (``res_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63:46]
     - ``sad_next``
     - SAD of the lag after the minimum, 3FFFF (hex) when the minimum is the last lag
   * - [45:28]
     - ``sad_min``
     - minimum SAD
   * - [27:10]
     - ``sad_prev``
     - SAD of the lag before the minimum, 3FFFF (hex) when the minimum is lag 0
   * - [9:1]
     - ``lag``
     - integer displacement of the minimum, signed
   * - [0]
     - ``edge``
     - the minimum is the first or the last lag of the window

``res_last`` marks the last depth of a line.

.. list-table:: Result word (``disp_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:16]
     - displacement
     - samples, signed, 8 integer and 8 fraction bits
   * - [15:0]
     - SAD
     - ``sad_min`` saturated at 65,535

``disp_last`` marks the last result of a line.

Lines and steering
------------------

A line pair of B beats has N = 4B samples. Lines of 32 to 256 beats are
processed as they are. We number the processed lines n = 0, 1, 2 and so on
from the last core reset, and line n goes to lane n mod 4 in strict order.

``rf_ingress`` forwards every beat of a line to the lane whose turn it is, with
``ld_last`` on the last forwarded beat. It cannot tell a short line before its
``rf_last``, so the lane does the discarding.

A line's first beat is accepted only while the lane whose turn it is has a
free bank. The ingress advances its turn when it forwards a line's last beat,
a few cycles after the port, so the top counts the turns again at the west
port, one for every line of 32 beats or more, and keeps a registered copy of
each lane's ``ld_ready``. Between lines ``rf_ready`` stays low until the copy
of the next lane shows a free bank. Every beat of an accepted line then goes
on to its lane without waiting, and a full lane holds no beat in the ingress
or its load skid.

* A line of fewer than 32 beats is forwarded in full. The lane rewinds its
  write address, keeps the bank free and returns no result. ``rf_ingress``
  does not advance the lane turn and flags a line error.
* A line of more than 256 beats has beats 0 to 255 forwarded. The rest, up to
  and including the ``rf_last`` beat, are accepted and dropped, and a line
  error is flagged. The 256th beat is forwarded with ``ld_last``, since it is
  the last one forwarded. The lane also ends a line by itself at its 256th
  beat, so such a line is processed at N = 1,024 either way.

Line errors set INT_STATUS.line_error and count in ERRORS.

Depth search
------------

A line has D = floor((N-64)/16)+1 depths, from 5 at N = 128 to 61 at
N = 1,024. With L = ``LANE_LAGS``:

* Depth d has its kernel at p = 16d, the tracking samples p to p+63.
* The reference window has W = 64+L-1 samples and starts at
  ws = clamp(p+c-floor(L/2), 0, N-W), where c is the current center.
  c is 0 at the first depth of a line.
* Lag j (0 to L-1) has SAD\ :sub:`j` = sum over k = 0..63 of
  \|track[p+k] - ref[ws+j+k]\|. It fits 18 bits (64 x 4,095 = 262,080) and is
  not saturated.
* Lag j stands for the displacement ws+j-p. At 17 lags and an unclamped
  window the lags cover c-8 to c+8 (c-8 to c+7 at 16).

The winning lag has the smallest SAD. Of equal SADs, the one whose displacement
is nearest the current center c wins, and of two equally near, the lower
(more negative) displacement. Flat data therefore holds the center where it is,
at any c. An equivalent form for the compare tree: with j\ :sub:`c` = p+c-ws,
rank lag j as 2(j-j\ :sub:`c`) when j >= j\ :sub:`c` and as
2(j\ :sub:`c`-j)-1 otherwise, and compare (SAD, rank) with the lower pair
winning.

The winner gives ``lag`` = ws+j-p, ``edge`` = (j = 0 or j = L-1), and the
neighbour SADs. The next center is ``lag`` clamped to -limit..+limit, where
limit is the center limit that the lane sampled for this line.

Examples at 17 lags (the same at 16):

* All SADs equal, c = 20, p = 160: ws = 172, and lag 20 (j = 8) wins.
* All SADs equal at the first depth (p = 0, c = 0): ws = 0, and lag 0
  (j = 0, an edge) wins.
* Equal minima at lags -1 and +1 with c = 0: lag -1 wins.
* A winning lag of 40 with a limit of 32 gives a next center of 32.

The limit is stored saturated at 119, so the displacement stays within
-127.5 to +127.5 at every accepted ``LANE_LAGS``. At 17 lags and c = -119 the
lags reach -127, an edge minimum there gets no fraction, and a lag one step
inside gets at most half a sample. A limit of 127 would let c = -127 and an
edge minimum at lag -135 wrap to +121.0 in the 8.8 field.

Depth pipeline
--------------

Each cycle of a depth the lane reads one reference word and, a few cycles
behind, one tracking word. The window need not start on a word boundary, so a
depth reads enough words to cover W+3 samples (21 words at 15 to 17 lags, 20 at
12 to 14) and every depth reads the same count. An aligned window register
feeds every lag unit four samples at its own offset. A lag unit forms four
absolute differences, adds them in a small tree and accumulates over 16
cycles. A pipelined compare tree then finds the minimum.

The search-center loop is counted from the edge R that samples a depth's last
reference address to the edge that samples the next depth's first. The SRAM
returns data one edge after the address, into the wrapper's output register.

.. list-table:: Loop at 12 to 16 lags
   :header-rows: 1

   * - edge
     - registered
   * - R
     - last reference address of depth d, sampled by the SRAM
   * - R+1
     - read data in the wrapper's output register
   * - R+2
     - aligned window
   * - R+3
     - absolute differences
   * - R+4
     - adder tree and accumulator, final SADs
   * - R+5
     - compare tree, levels 1 and 2
   * - R+6
     - compare tree, levels 3 and 4
   * - R+7
     - winner, next center and window start
   * - R+8
     - first reference address of depth d+1, sampled by the SRAM

At 17 lags the compare tree needs a fifth level and a third stage, so every
later edge moves by one. The period of a depth is (reads - 1) + loop.

.. list-table:: Loop and period by ``LANE_LAGS``
   :header-rows: 1

   * - ``LANE_LAGS``
     - W
     - reads
     - compare levels
     - loop
     - period
   * - 12 to 14
     - 75 to 77
     - 20
     - 4
     - 8
     - 27
   * - 15, 16
     - 78, 79
     - 21
     - 4
     - 8
     - 28
   * - 17
     - 80
     - 21
     - 5
     - 9
     - 29

The target is a loop of 10 cycles or less. A lane holds its next depth only
when its result registers are full. An assertion in the lane holds the loop to
10 cycles in every bench run, counting only cycles in which the lane's result
path is not full. The bound applies between two depths of one line. The first
depth of a line starts at c = 0 and does not depend on the previous line, but
we keep the same period there when the next bank is already loaded, to keep
the control simple.

Throughput
----------

A lane gives one depth every 29 cycles at 17 lags (28 at 12 to 16), whatever
the line length. Four lanes together give one result every 7 cycles, against the
required one result a lane every 32 cycles. Loading does not limit it: a
1,024-sample line loads in 256 cycles and takes 61 x 29 = 1,769 cycles to
process, so the RF stream is held off by ``rf_ready`` for most of the time.

The testbench measures it in the workload run, with the RF stream always valid
and the output always ready. It prints ``FIGURE cycles_per_result N``, where N
is four times the number of cycles per delivered displacement, counted from the
cycle in which the last lane starts its second line. N must be 32 or less,
and we expect 29 at 17 lags, since the lanes are never stalled in that run.

The fit unit needs one divide every 7.25 cycles at 17 lags (6.75 at 12) and
the divider takes a new divide every 6 cycles.

Subsample fit
-------------

``fit_unit`` takes a lane result word with S\ :sub:`-` = ``sad_prev``,
S\ :sub:`0` = ``sad_min`` and S\ :sub:`+` = ``sad_next`` and computes, in
integers:

* num = S\ :sub:`-` - S\ :sub:`+` (19 bits signed)
* den = S\ :sub:`-` + S\ :sub:`+` - 2 S\ :sub:`0` (19 bits, never negative,
  and \|num\| <= den because S\ :sub:`0` is the minimum)
* q = 0 when ``edge`` is set or den = 0, otherwise
  q = sign(num) x floor((256 \|num\| + den) / (2 den))

q is 128 num / den rounded to the nearest integer with halves away from zero,
and \|q\| <= 128. The divider works on magnitudes, producing two quotient bits a
cycle, and the sign is applied afterwards. The word sent out is:

* displacement = ``lag`` x 256 + q, as 16-bit two's complement
* SAD = min(S\ :sub:`0`, 65,535)

.. list-table:: Fit examples
   :header-rows: 1

   * - S\ :sub:`-`
     - S\ :sub:`0`
     - S\ :sub:`+`
     - q
     - note
   * - 300
     - 100
     - 200
     - 43
     - 42.67
   * - 1,257
     - 1,000
     - 1,255
     - 1
     - 0.5 rounds up
   * - 1,255
     - 1,000
     - 1,257
     - -1
     - -0.5 rounds down
   * - 1,259
     - 1,000
     - 1,253
     - 2
     - 1.5
   * - 500
     - 100
     - 100
     - 128
     - \|num\| = den
   * - 100
     - 100
     - 100
     - 0
     - den = 0

With ``lag`` = -3 and (200, 100, 300) the word is FCD5_0064 (hex), that is
-811/256 samples and a SAD of 100. With ``sad_min`` = 70,000 the SAD field is
FFFF.

Merger and order
----------------

Results leave in line order, and within a line in depth order. The merger keeps
eight slots of 64 words, four in each buffer. Result d of line n goes to buffer
floor(n/4) mod 2 at word (n mod 4) x 64 + d. The merger drains line n, word by word
as they are written, after line n-1 has left, and frees the slot after the
line's last word. ``fit_arbiter`` grants a lane only when the slot of that
lane's current line is free, so a lane can run at most one line ahead into the
other buffer and then waits. The oldest line's slot is always free, so the
scheme cannot deadlock under back-pressure or out-of-order finishes.

Each buffer is a single-port SRAM. A write and a read on one buffer in the
same cycle give the write priority, and the read waits a cycle.

Configuration
-------------

CTRL holds ``enable`` and ``center_limit``. The AHB domain keeps the register,
and the core domain keeps a copy that drives ``cfg_center_limit`` of every
lane and the enable of ``rf_ingress``. The copy is refreshed through
``cdc_handshake`` (a four-phase request and acknowledge through ``sync_2ff``,
with the data held stable) after every CTRL write and after either reset
releases. To know when a core reset has emptied its copy, the AHB side reads
a "copy valid" level from the core through ``sync_2ff`` and starts a transfer
whenever it is low and no transfer is in flight.

* A write of ``center_limit`` above 119 stores 119.
* A lane samples ``cfg_center_limit`` with the first load beat of each line
  and keeps it with that bank. The line uses it for all its depths. Since the
  first beat goes on to the lane at once, the line takes the limit that the
  core copy holds at the edge that accepts that beat at the west port.
* ``rf_ingress`` samples ``enable`` at the first beat of a line. With enable
  at 0 no new line starts and ``rf_ready`` is low between lines. A line already
  started is completed.
* STATUS.config_pending is set from a CTRL write until the core has
  acknowledged the value. A line whose first beat is sent after it reads 0
  uses the new value.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
   * - ``clk_core``
     - 7.5 ns (133 MHz)
     - 40 ns
   * - ``clk_ahb``
     - 10 ns (100 MHz), asynchronous to ``clk_core``
     - 40 ns

There are two modes, ``func`` and ``shift``. In ``func`` the constraints hold
``test_mode`` and ``scan_en`` at 0. In ``shift`` both clocks run at 25 MHz,
``test_mode`` is held at 1 and ``scan_en`` is a timed input, so its buffer tree
is built and checked. The SDC clock names equal the port names in both modes.
The two domains meet only in ``cdc_handshake``, the status mirror and the
"copy valid" level, all through ``sync_2ff``.

Resets
------

* ``rst_core_n`` is asserted asynchronously and released through a two-flop
  synchronizer in the top (bypassed when ``test_mode`` is 1). The lanes get the
  synchronized reset. It clears the lanes, ``rf_ingress``, the fit unit, the
  merger, the counters and the core copy of CTRL. Results in flight are lost.
  ``rf_ready`` stays low until the configuration has been resent and the core
  copy is valid, so the core never uses a value different from CTRL.
* ``rst_ahb_n`` is the bus's HRESETn, released synchronously to ``clk_ahb`` by
  the system. It goes to the AHB domain's flops with no synchronizer, so the
  slave takes an access in the first cycle after it rises. It sets the
  registers to their reset values and sends the CTRL reset value to the
  core, where it applies like a CTRL write. The core keeps running on its
  valid copy meanwhile, so ``rf_ready`` is not affected.
* Either reset alone abandons a transfer between the domains that it meets.
  The configuration is resent after the release, and events that were in
  flight in the status mirror may be lost.
* The IQ bus has no reset and keeps running through both.

Each reset must be held for at least 4 cycles of its own clock and 3 cycles
of the other clock, with both clocks running. At the rated clocks that is
30 ns for ``rst_core_n`` and 40 ns for ``rst_ahb_n``. Every control flop takes
the reset asynchronously, and 4 cycles cover the two-flop release synchronizer
twice over. The 3 cycles of the other clock let the destination of every
crossing capture or drop a request that the reset abandoned, and lower its
acknowledge, before the source can take a new word. No port accepts a transfer
while the logic behind it is in reset: ``rf_ready`` and ``disp_valid`` are low
during a core reset, and the AHB protocol allows no transfer during HRESETn.

Scan and clock gating
---------------------

Every flop is a scan flop. Each lane has four chains, the top's core domain
three and its AHB domain one. ``scan_in[4i+3:4i]`` serve ``u_lane<i>``,
``scan_in[18:16]`` the top core and ``scan_in[19]`` the AHB domain, and
``scan_out`` is numbered alike. No chain mixes the two domains, and no chain
ends on a synchronizer's first stage. The RTL ties ``scan_out`` to 0 and the
flow stitches the chains after placement.

Every register bank of 4 bits or more with a load enable is clocked through a
``clock_gate`` instance (``sg13g2_slgcp_1``) whose test enable is ``scan_en``.
Narrower control state keeps a plain enable, and free-running pipeline
registers have no gate.

Floorplan
---------

The top is 3,215.52 um by 2,014.74 um (1.60:1), wide west to east. The four
lanes sit in two rows with a spine of top logic between the rows. The plan
gave the spine about 300 um, but the lanes came out lower than first
estimated (see RTL freeze), so the spine takes the height that keeps the die
at 1.6:1 and is 540.5 um tall.

* ``u_lane0`` (northwest) and ``u_lane1`` (northeast) are placed R0.
  ``u_lane2`` and ``u_lane3`` below the spine are placed MX, so that every
  lane's pin edge faces the spine.
* The channels between the two lanes of a row are 39.84 um wide and hold only
  repeaters. The north channel carries the AHB nets and the south channel the
  clock, reset and scan nets to the spine.
* Two lanes of 1,542.72 um and a channel take 3,125.28 um of the width, and
  the die width leaves about 45 um at each end for the pins and the IQ
  stages. The height is then set by the 1.6:1 aspect, and the spine takes
  what the two rows of 699.30 um leave.

Pins by edge:

* West: the RF stream and ``iq_in``, at the spine's west end.
* East: the displacement stream and ``iq_out``, at the spine's east end.
* North: the AHB-Lite slave, at the north channel's mouth.
* South: clocks, resets, scan and ``irq``, at the south channel's mouth.

The IQ bus runs straight along the lower half of the spine on Metal3 and
Metal5, because the lanes block Metal1 to Metal5 and the top's horizontal
TopMetal2 carries power. Its pins alternate between Metal3 (even bits) and
Metal5 (odd bits), with bit 0 southmost on both edges and bits ascending
northwards, every east pin at the height and on the layer of its west pin. At
two tracks (0.84 um) a pin, the 129 pins take 108 um of the spine's lower
half, from 82 um to 189 um above its south edge. The RF and displacement pins
use the upper half.

The merger's two SRAMs (416.64 um by 118.78 um) lie in the upper half of the
spine, R0 with pins facing down, one on each side of the north channel's mouth
and clear of the lanes' pin corridors. The fit unit, the merger and the AHB
logic sit between and below them. The output runs east along the spine in
registered stages, and the top registers of each lane's ports sit in the spine
beside that lane's pins.

The lane is 1,542.72 um by 699.30 um, fixed at RTL freeze from 54%
utilization (the first estimate was 1,560 um by 840 um). Its four SRAMs (596.48 um by 118.78 um
each) are placed two along the far edge (R0, pins facing in) and two in the
corners of the spine-facing edge (MX, pins facing in), with the lag array
between them. The gap between the two lower SRAMs leaves a corridor of about
300 um in the middle of the spine-facing edge for the signal pins, on Metal2
and Metal4, with the clock pin in its middle.

Clocking
--------

The core tree starts at the south pin, runs up the south channel to the
spine's center and branches west and east along the spine to the lane pins
and to the top's sinks at both die edges. The AHB tree is separate and small.

* One lane latency, 1.6 ns at the slow corner from the lane's clock pin to the
  mean of its sinks (SRAMs included), holds in all four placements.
* The top delivers the clock to each lane pin 1.6 ns ahead of the mean of its
  own sinks, so both levels have the same mean arrival.
* Every sink must lie within 0.175 ns of its own level's mean, and each lane's
  mean within 0.1 ns of the top's mean.
* Two sinks in different lanes are then at most 0.175 + 0.1 + 0.1 + 0.175 =
  0.55 ns apart, against the 0.6 ns target. A lane sink and a top sink are at
  most 0.45 ns apart.
* The insertion delay target is 5.1 ns from the clock pin to any flop or SRAM
  clock pin. We estimate the top's mean near 3.0 ns, set by the path to the
  lane pins plus the 1.6 ns lane latency, which leaves about 1.9 ns. No clock
  tree has been built yet, so this is not a measured figure.

An SRAM and its wrapper's output register sit on one clock branch, because the
1.5 ns read margin is the tightest path in the lane.

Power
-----

The lanes have Metal1 rails, horizontal Metal5 straps (also across the SRAMs'
Metal4 supply pins) and vertical TopMetal1 straps, which are their supply pins.
The top has horizontal TopMetal2 straps over the whole die, joined to the
lanes' TopMetal1 by vias, and its own straps over the spine and channels. Any
TopMetal2 strap wider than 5 um keeps 5 um to its neighbours.

The 3% static IR-drop limit is shared out because the drops of the two levels
add: 2.0% in the lane, from its TopMetal1 pins to the cells, and 1.0% in the
top, from the die's supply to the lane pins.

Sizes and margins
-----------------

* SRAM read: the macros' slow-corner clock-to-output is 5.3 to 5.5 ns.
  7.5 - 5.5 - 0.225 (uncertainty) - 0.28 (5% OCV on the access) leaves about
  1.5 ns for the output register's setup and the wire, so nothing but the
  wrapper's register follows a macro output.
* Lane ports: each side of a lane boundary gets 2.75 ns, so the lane's
  constraints put 4.75 ns of external delay on its signal ports. The
  remaining 7.5 - 2 x 2.75 = 2.0 ns covers the 0.225 ns uncertainty, 5% OCV on
  the unshared clock branches (about 0.16 ns), up to 0.45 ns of skew between a
  lane sink and a top sink, and the wire across the channel.
* Cells: 19,000 a lane and 9,000 in the top, 85,000 placed in all. The
  signoff limits are twice these.
* Lane area: four SRAMs take 283,400 um\ :sup:`2`. We assume a 10 um ring
  inside the outline, so the core is about 1,540 um by 820 um. At 54% of it,
  398,000 um\ :sup:`2` remain for cells, or 21 um\ :sup:`2`
  a cell, which suits a flop-heavy datapath (a scan flop is 69 um\ :sup:`2`
  and a NAND2 7.3 um\ :sup:`2`).
* Hold buffers must stay under 10% of the standard-cell area at each level.
  SRAM input hold is met with delay cells, which we estimate at about 1% of a
  lane's cell area.

Size and LANE_LAGS
------------------

``LANE_LAGS`` is a parameter of ``sad_lane`` (accepted 12 to 17), with its
default set in the RTL. It moves the size most: the lag units and the compare
tree scale with it, and so does the search range, while the throughput does
not. We set it from the first synthesis of the lane against the budget of
19,000 cells a lane.

.. list-table:: Lane synthesis count, logic cells without buffers and SRAMs
   :header-rows: 1

   * - ``LANE_LAGS``
     - logic cells
     - registers
     - source
   * - 12
     - 12,819
     - 2,093
     - unit synthesis of the lane alone at commit 4ece5d3
   * - 16
     - 16,333
     - 2,485
     - unit synthesis of the lane alone at commit 4ece5d3
   * - 16
     - 16,850
     - 2,562
     - flow synthesis (registers kept) at commit 4ece5d3, 17,647 cells of
       which 793 buffers and 4 SRAMs
   * - 17
     - 17,414
     - 2,662
     - unit synthesis of the lane alone at commit 4ece5d3

The count grows by about 1,070 cells a lag, so 17 lags come nearest the
19,000 budget, and we set ``LANE_LAGS`` to 17. No logic was added or cut to
reach a size. At 17 lags the compare tree takes a third stage, the loop is 9
cycles and a depth takes 29 cycles. The test cases are generated at 17 lags.

RTL freeze
----------

The RTL is frozen at commit 9c418f9. The first full sign-off runs asked for
two changes, both made before the freeze: the lane's counters behind clock
gates now clear in reset from any start state (found by the testbench from
random starts), and the skid buffers reset their last flags (found by the
four-state reset simulation). Line and branch coverage reach 90% at both
levels and run in CI from here on. A later RTL change needs a reason from a
report, a review or a failing test.

The lane outline is fixed at 1,542.72 x 699.30 um from the 17-lag netlist:

* cells 281,753 um\ :sup:`2` (18,366 instances) and SRAMs 4 x 596.48 x
  118.78 um = 283,400 um\ :sup:`2`
* core area (281,753 + 283,400) / 0.54 = 1,046,578 um\ :sup:`2`
* core width 2 x 596.48 + 2 x 20 um (SRAM halos) + 300 um (pin corridor) =
  1,533.12 um, so the core height is 684.18 um (181 rows)
* die 1,542.72 x 699.30 um with the core 4.8 um in at the sides and 7.56 um
  at the top and bottom, 53.9% utilization

The figures come from lane run C of the first routed runs. The lane is lower
than the first estimate of 840 um because synthesis gave about 18,400 cells,
so the top keeps its 1.6:1 outline with a spine of 540.5 um. A narrower,
taller lane would give the die back its height only by cutting the pin
corridor below 300 um.

Compact outline
---------------

Release 1.0 uses the outline above. Its die is 6.48 mm\ :sup:`2`, and about
1 mm\ :sup:`2` of it is spine that holds nothing. The compact outline builds
the same netlists at the same 54% lane utilization in another shape, with
the die at most 5.75 mm\ :sup:`2`. RTL, testbench, constraints and every
target stay as they are. It is built with ``VARIANT=compact`` from settings
that change those of the first outline.

The spine needs less height than the first outline gave it. Stacked from
its south edge, it holds:

* the IQ band in the lower half: 129 pins at 0.84 um take 107.52 um, and
  the IQ stage regions reach 20 um past the end pins, so 147.52 um
* the merger SRAMs in the upper half: 20 um below the north lanes, 118.78 um
  of SRAM and a 10 um halo, so 148.78 um

Each half needs just under 150 um, so the spine needs 300 um, as first
planned. Area does not bind it. The top's cells took 170,000 to 175,000
um\ :sup:`2` after placement in both outlines, against some 836,000
um\ :sup:`2` of a 317.52 um spine outside the SRAMs and their halos.

The lane's width is set by its south row, two SRAMs flush with the side
edges and the pin corridor between their inner halos. Its 187 signal pins
need the corridor, and the narrower the corridor the closer the pins:

* 99 load pins west of the clock pin and 87 result, control and scan pins
  east of it, with one free slot between groups, give 100 slots on the west
  side.
* At two tracks (0.96 um) a slot, alternating Metal2 and Metal4, each side
  needs 96 um, so a corridor of 200 um holds the pins, with pins on one
  layer 1.92 um apart. The first outline's three tracks needed 300 um.
* Core width 2 x 596.48 + 2 x 20 (halos) + 200 = 1,432.96 um, or 1,433.28 um
  on the site grid.
* Core height (281,435 + 283,400) / 0.54 / 1,433.28 = 729.8 um, or 733.32 um
  (194 rows).
* Die 1,442.88 x 748.44 um = 1,079,909 um\ :sup:`2`, 53.7% utilization, and
  0.1% above the first outline's 1,078,824 um\ :sup:`2`.

The lane is 100 um narrower and 49 um taller, and its lag array between the
SRAM rows is 455 um tall instead of 406 um. The SRAM slots, the orientation
and the clock pin in the corridor's middle stay as they were.

The die follows from the lane:

* width 45.12 + 1,442.88 + 39.84 (channel) + 1,442.88 + 45.12 = 3,015.84 um
* height at 1.6:1 at least 1,884.9 um, with the lane rows on the 3.78 um row
  grid 1,890.00 um (1.596:1)
* spine 1,890.00 - 2 x 748.44 - 37.80 - 37.80 (edge strips, rounded to
  rows) = 317.52 um
* area 5,699,938 um\ :sup:`2` (5.70 mm\ :sup:`2`), 0.78 mm\ :sup:`2` or
  12.0% less than the first outline, and 0.9% under the 5.75 mm\ :sup:`2`
  bound

The lane rows start on the 3.78 um row grid, and the north row's origin is
rounded up, so the die is one row taller than the 1,886.22 um that the
aspect alone would allow. A corridor of 210 um would give a 340 um spine
and a die of 3,036.00 x 1,897.56 um (5.761 mm\ :sup:`2`), over the bound.
At 190 um the spine would fall under 300 um.

The cell area is that of the lane netlist of release 1.0, which synthesis
gives again byte for byte. The 281,753 um\ :sup:`2` of the RTL freeze
section belongs to the earlier netlist of lane run C.

Pins and wires use the routing grid that both levels make from the kit's
technology LEF, with tracks every 0.48 um on the vertical layers (Metal2,
Metal4) and every 0.42 um on the horizontal ones (Metal3, Metal5). The lane
pins at 0.96 um and the IQ pins at 0.84 um therefore sit on tracks, and
317.52 um of spine holds 756 tracks on each horizontal layer.

In the lower spine the lane streams, the IQ bus and the output all run west
to east through 317.52 um instead of 540.5 um. Across the spine east of the
merger SRAMs (where the north lanes' results turn west) about 450 wires
cross on Metal3 and Metal5, against 756 tracks a layer. Global routing of
the first compact layouts showed where this is tight, and the floorplan
took three changes from those runs (see the compact floorplan record):

* The reset synchronizer and its bypass, which drives all four lane reset
  pins, sit in a small region just above the south channel's mouth, between
  the lanes.
* The IQ stages' port buffers join their stage regions, so that they stay
  between the flops and the pins.
* Global routing keeps 90% of Metal3's tracks in the top instead of 80%.

Clock, power and channels are as in the first outline. Port budgets count
from the mean arrival of the core clock at the top's sinks (the interface
specification, section Top ports), so a later mean moves the port paths'
launch and capture alike. Skew is measured both between latencies and with
the 5% derates, from the earliest early arrival to the latest late one, and
both must stay within 0.6 ns. The top's trunk runs up the south channel to
the spine's middle and out to taps between the lane pins, which lie at the
same offsets in the narrower lanes. The lane latency is its own (1.6 ns at
the slow corner) in all four placements. The top's TopMetal2 straps (10 um
wide, 50 um apart) keep 15 um between them in any die height, and the
channels stay at 39.84 um. Under them the spine, channels and edge strips
carry vertical TopMetal1 strap pairs (4 um wide, 75 um apart), and the
merger SRAMs take horizontal Metal5 straps (2 um every 15.12 um) across
their Metal4 supply pins, joined to the TopMetal1 straps above. The
wide-metal spacing is measured on the layouts of both levels by the
project's TopMetal2 check.

SAD limit interrupt (ECO 1, release 1.2)
----------------------------------------

Firmware must learn when the tracker delivers a displacement whose minimum
SAD is high, which marks a decorrelated match, without reading every word.
Release 1.2 adds one register and one event for that. It is made as an ECO
on release 1.1's routed top, so the lanes and every placed cell of the top
stay as released.

* ``SAD_LIMIT`` at offset 024 (word address 9), RW, reset 0000_FFFF, field
  [15:0] ``sad_limit``.
* ``INT_STATUS[2]`` (``sad_high``, W1C) is set when a word is accepted at
  the east port (``disp_valid`` and ``disp_ready``) whose SAD field
  ``disp_data[15:0]`` is above the limit. ``INT_ENABLE[2]`` enables it into
  ``irq``.
* The SAD field saturates at 65,535, so at the reset value FFFF no word is
  flagged and the tracker behaves as release 1.1. Below FFFF a saturated
  SAD is flagged like any other above the limit.
* Reads of SAD_LIMIT, INT_STATUS and INT_ENABLE return the value after a
  write in the same cycle, as CTRL does, so a read right after a write
  returns what was written. Offset 024 read 0 with an OKAY response in
  release 1.1.

The released RTL, testbench and scripts are not edited. The change to the
RTL, the model and the testbench is a patch that make applies to a copy, and
the layout change is a scripted stage on the routed top.

Crossing and event path
~~~~~~~~~~~~~~~~~~~~~~~

The limit reaches the core domain through the configuration crossing, which
already carries CTRL. Its word grows from 8 to 24 bits, {``sad_limit``,
CTRL}, with the reset value {FFFF, CTRL's}. A write of SAD_LIMIT starts a
transfer exactly as a CTRL write does, and STATUS.config_pending covers it.
This costs no new synchronizer, request or acknowledge, and it inherits the
crossing's proven rules:

* All 16 bits of the core copy change on one edge, so a word is compared
  with the old limit or the new one, never a mix.
* A word accepted after STATUS.config_pending reads 0 again is compared with
  the new limit. A word accepted between the write and that read may be
  compared with either. The worst case, a write just after another transfer
  has started, finishes that transfer and then a second one, within 9
  ``clk_core`` and 6 ``clk_ahb`` cycles. The interface specification
  derives the bound. The testbench checks the bound of a lone write (1
  ``clk_ahb`` and 3 ``clk_core`` cycles) and, behind a transfer in flight,
  the limit in force once STATUS.config_pending reads 0.
* A core reset sets the core copy to FFFF, so no word is flagged until the
  resend. ``rf_ready`` stays low until the copy is valid again, and the merger
  is empty after the reset, so no word reaches the east port in between.
* An AHB reset sets SAD_LIMIT to FFFF and sends it with CTRL's reset value.
  Until that arrives the core keeps comparing with the old limit. The held
  data of the crossing has no reset, so an AHB reset never changes the word
  under a request, and the core copy takes the old word or the new one.
* A CTRL word resent unchanged with a new limit changes nothing in the
  core, since each lane samples the center limit at the start of a line.

The comparator sits in the core domain beside the east output stage. A new
register ``sad_high`` is set one cycle after a word is accepted above the
limit, in the same way as the existing ``result_out``. It joins the status
mirror as a third event bit beside ``line_done`` and ``line_error``, so the
snapshot grows from 138 to 139 bits and the event reaches INT_STATUS[2] in
the next snapshot, like bits 1:0. Set wins over a W1C clear in the same
cycle, as for the other bits, so an event that arrives in the cycle of its
clear stays visible. Each reset alone loses events in flight in the mirror
exactly as it does for bits 1:0.

An event is flagged against the limit in force when its word was accepted,
and reaches INT_STATUS[2] through the mirror some cycles later. After a new
limit, or after an AHB reset, INT_STATUS[2] can therefore still be set by
words accepted under the old limit. Firmware that wants only the new
limit's events waits until STATUS.config_pending reads 0, then for one more
snapshot of the mirror (the interface specification gives the bound), and
then clears the bit.

Registers and cells
~~~~~~~~~~~~~~~~~~~

======  ==================================================  =====  =======================
Domain  Registers                                           Flops  Clock
======  ==================================================  =====  =======================
AHB     ``u_ahb_regs.limit_value[15:0]``                    16     own clock gate
AHB     ``u_ahb_regs.int_status[2]`` and ``int_enable[2]``  2      AHB leaves
AHB     ``u_config.held_data[23:8]``                        16     held data gate
AHB     mirror ``dst_data[138]``                            1      mirror capture gate
core    ``u_config.dst_data[23:8]`` (core copy)             16     copy capture gate
core    ``sad_high``                                        1      core leaves
core    mirror ``event_held[2]`` and ``held_data[138]``     2      core leaf and held gate
======  ==================================================  =====  =======================

That is 54 scan flops (35 AHB, 19 core) and one clock gate. Synthesis of the
change alone gives 207 cells: the flops, the gate, a tie cell for the held
bits' reset pins (which take the released tie nets instead) and 151 logic
cells for the comparator and its AND with the handshake, the address decode
and write logic, and the read data. 32 of the 56 inverters come from the 32
registers that reset to 1, which synthesis stores inverted, as it does in
the released top and in the patched top. The seven data bits of
``ahb_hwdata`` that only SAD_LIMIT reads were unread in release 1.1 and get
port buffers. Existing registers whose next state changes get an OR in front of their
data pin instead of a new cone, because every term that the change adds is 0
wherever the old function was not:

* the read data bits [15:0] (SAD_LIMIT at word 9, bit 2 of INT_STATUS and
  INT_ENABLE, and the limit write in STATUS.config_pending)
* ``pending`` (a limit write) and ``irq`` (the third enabled bit)

No cell of the start is moved, resized or removed, and no old gate becomes
dead: released cells are held and marked dont-touch while the ECO repairs
timing, so repairs can only add cells and size new ones. With the port
buffers, the gate copies and leaf buffers of the clock plan below and the
repair cells, we plan about 250 cells and 5,000 um\ :sup:`2`.

About 365 nets touch a new cell: some 230 new nets and 136 released nets
that gain or lose a pin. The router also rips up and reroutes released
neighbours to clear its own conflicts in the dense spine, which the first
ECO run put at about 410 nets. The ECO's goals are 300 cells added, none
resized, removed or moved, and 850 nets routed again.

Placement
~~~~~~~~~

Every new cell goes to free sites, where release 1.1 has filler cells, near
the logic that it joins. A new register of a released bank (the core copy,
the held data, the mirror bits, INT_STATUS and INT_ENABLE) aims for the
middle of that bank. Every other new cell aims for the mean of the cells
that its data nets reach, and the new port buffers for their pins. The
filler cells cover 658,000 um\ :sup:`2` of the top's core, but the spine
near the AHB logic and the configuration crossing is 86% used, and free
sites there come in short pieces: a scan flop needs 35 sites in a row. The
legalizer therefore places the new cells at the nearest free pieces with
every released cell held, and the ECO reports how far each one landed
from its aim. The placement regions of the released groups are inclusive
and full, so the new cells join none.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

New registers join the existing tree of their domain, never a new root. A
leaf is a net of a clock buffer that drives registers or gates and no
further buffer, and no leaf takes more than the Liberty fanout of 8.

* A register on an ungated clock (``sad_high``, the mirror's event flag,
  INT_STATUS[2] and INT_ENABLE[2]) and the limit's new clock gate join the
  nearest leaf of their clock port that has room.
* One or two new registers of a gated bank (the mirror bits) join the
  nearest leaf of that gate's tree with room.
* A bank that grows by 16 registers (the held data and the core copy)
  would load its gate's output with more leaf buffers and delay the
  released registers behind it. It gets a copy of its gate, on the same
  clock, enable and scan enable nets, and the copy drives its own leaves
  through the same buffers that lie above the released gate's first leaf,
  so the new registers sit as deep as the old ones.
* The limit's gate drives its 16 registers through two ``sg13g2_buf_8``.

A new core leaf buffer is then sized on the routed wires to bring the mean
arrival of its registers nearest the top's mean, as the released tree's
delay cells were. The
top's core sinks today lie between 2.648 and 2.887 ns at the slow corner, mean
2.766 ns, against a budget of 0.175 ns around the mean. A leaf that takes a
few more registers moves by a few picoseconds, and the clock report measures
all sinks again after the ECO with the same bounds (insertion 5.1 ns, skew
0.6 ns over both levels with and without derates).

Each new register goes into a chain of its own domain just ahead of the
nearest released register of that domain, the nearer ones last. Every new
clock gate takes the scan enable. The AHB chain (``scan_in[19]``) grows
from 212 to 247 registers, and the core chains from 971, 972 and 972 to
971, 990 and 973, because the core copy lies beside chain 17. No chain
ends on a synchronizer's first stage. The scan shift
simulation runs all 20 chains at their new lengths.

Timing
~~~~~~

The new paths, at the slow corner:

* The comparator takes the output stage's registers and the core copy, both
  registered, through 16 bits of compare and one AND into ``sad_high``, a full
  7.5 ns cycle less uncertainty and setup.
* ``disp_ready`` enters that AND last. Its budget of 3.4 ns leaves about
  3.9 ns less setup to the register, as for ``result_out`` today, which
  meets it with margin.
* ``held_data`` to the core copy is a crossing, timed like the existing ones
  under the 7.5 ns maximum delay between the clocks, with no hold check.
* AHB paths into the new registers start at the address and data phase
  registers and the bus inputs (4.5 ns budget) and are as short as those
  into CTRL.

* The comparator's 16 inputs load the output stage's registers, whose
  outputs also drive ``disp_data`` to its 3.4 ns budget. The repairs and
  sign-off's port check see that load.

Hold is the risk. Release 1.1's top meets hold by 40 ps, and the new
same-clock paths (the limit into ``held_data``, the core copy into the
comparator, the event flags and the scan links) are short. Released cells
keep their size, so the ECO repairs hold with new cells only, with the
flow's own margin, on the routed and extracted wires.

Equivalence and the frozen check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change's cells come from synthesizing the changed logic alone (the new
registers, the comparator, the decode and the OR terms), with its inputs
and outputs bound to nets of the routed top. Each new register takes the
name that synthesis of the patched RTL gives it. Sign-off's equivalence then
proves the ECO's netlist against that synthesis, register by register, and
its RTL check proves it against the patched RTL. The ECO's own sign-off
configuration keeps ports, pins, pin order, outline and placement frozen
against release 1.1's routed top.

150 MHz grade (release 1.3)
---------------------------

Release 1.3 is a faster speed grade of release 1.2: the same function with
``clk_core`` at 6.666 ns (150 MHz), laid out afresh as new base layers, so
that the SoC can place it where release 1.2 stood. ``clk_ahb`` stays at
10 ns and the shift clock at 40 ns. The RTL is the released one with the
SAD limit patch applied by make to a copy, synthesized in full at both
levels, with no change to RTL, model, testbench or test cases. Every port
budget keeps its absolute value, so the block's share of each core cycle
shrinks by the whole 0.834 ns. It builds with ``VARIANT=150mhz`` in its own
build folder, from settings that source the compact outline's, and its
constraints set the core period before they read the project's own.

New base layers are also the time to give a production block what a later
metal-only change needs, so both levels carry decap and spare cells. Fill
stays with the SoC.

Where the 0.834 ns comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's sign-off names the core paths with less than 0.834 ns to
spare at the slow corner. Each gains its margin as follows.

==========================================  ==========  ==============================================
path                                        1.2 slack   at 6.666 ns
==========================================  ==========  ==============================================
lane ``res_ready`` into the result skid's   +0.820      The lane's own port budget is derived again
clock gate                                              below. At 4.333 ns outside the lane the
                                                        path gets 0.417 ns back and keeps about
                                                        +0.4 ns before any repair.
lane SRAM read into ``read_data``           +1.07       Nothing can go before the register, so the
                                                        path keeps its 0.24 ns. The SRAM's clock
                                                        may lead its read registers by up to 0.1 ns
                                                        and the lane's flow aims at 0.03 ns.
top fit arbiter into a result skid's clock  +0.911      Synthesized and repaired at the new period
gate                                                    with fresh placement. The arbiter sits in
                                                        the spine between the four result skids, so
                                                        the path is logic, not wire.
top AHB read data (``clk_ahb``)             +0.643      The period stays. The ECO's long path from
                                                        the new ``ahb_hwdata`` bits goes away once
                                                        the top is placed afresh.
==========================================  ==========  ==============================================

The SRAM read is the one path that no flow can improve. Its budget at the
slow corner is 6.666 - 5.5 (clock to output) - 0.225 (uncertainty) - 0.28
(5% OCV on the access) = 0.66 ns for the register's setup and the wire, and
release 1.2 used about 0.4 ns of it.

Budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~

* Top ports: the budgets stay in ns (RF 3.0, IQ 4.1 in and 3.75 out,
  displacement 3.4, AHB 4.5). Every port is registered next to its pin, so
  the tightest, the IQ output, leaves 6.666 - 3.75 - 0.225 = 2.69 ns from
  the east IQ register's clock to the pin. The constraints count port
  delays from the mean clock arrival at the registers, so this is room for
  the clock to output, the wire and the register's offset from the mean.
* Scan and interrupt ports carry 40% of their clock's period, as the
  specification's port limits state, so the core scan ports go from 3.0 to
  2.666 ns and the SoC's side of them tightens by 0.334 ns. The interrupt
  and the AHB chain stay at 4.0 ns.
* Lane ports: the cycle keeps 2.0 ns for the 0.225 ns uncertainty, 5% OCV
  on the unshared clock branches (about 0.16 ns), up to 0.45 ns of skew
  between a lane sink and a top sink and the wire across the channel, as at
  7.5 ns. Each side gets half of the rest, (6.666 - 2.0) / 2 = 2.333 ns,
  so the lane's constraints put 4.333 ns outside its signal ports. Release
  1.2's flat timing had at least 1.5 ns to spare on every boundary path,
  so the top side loses 0.834 ns and keeps margin.
* Crossings: the bound between ``clk_ahb`` and ``clk_core``, and the core
  reset's bound into its synchronizer, are one core period, 6.666 ns.
* Loop and throughput are counted in cycles and do not change: a loop of 8
  cycles, a depth of 28 and 32 cycles a result a lane or less.

Clock tree
~~~~~~~~~~

The targets and the structure stay: 5.1 ns of insertion delay, 0.6 ns of
core skew over both levels with and without the derates, 0.35 ns of spread
a level and 0.1 ns between the levels' means. The lane latency stays
1.6 ns at the slow corner, and the top delivers the clock to each lane pin
1.6 ns ahead of its own sinks' mean. A shorter period changes none of
these figures, but each skew now takes a larger share of the cycle, so we
judge the one lane latency again in all four placements on the grade's
flat timing. Spare flops add sinks to the ungated core tree at both levels.

The split of 0.35 + 0.1 + 0.35 ns is a plan, not the bound. With 5% OCV on
some 3.2 ns of unshared tree between a lane sink and a top sink (0.16 ns),
a level spread of 0.35 ns could not be spent in full. The clock report
therefore measures the skew over every core sink of both levels directly,
once nominal and once from the earliest early to the latest late arrival
with the derates, and fails above 0.6 ns. Hold across the boundary is
judged the same way, by flat timing at the fast corner in both modes with
each lane's own netlist and parasitics in all four places, not from the
slow-corner latency.

The grade's runs added two steps (design review, items F3 and F4). The
lane's latency trunk keeps to ``buf_4``, ``buf_8`` and ``buf_16``, since the
ECO routes a resized trunk's nets again and a weak buffer on the tree's
root net then moves the latency. The top's ECO sizes the buffers of every
branch whose sinks routing left more than 0.1 ns off the top's mean, and a
clock gate whose bank stays late takes its clock one level higher in the
top's tree.

Decap cells
~~~~~~~~~~~

We size decap to one cycle's switched capacitance of each level's logic,
a common first estimate. From release 1.2's sign-off power at the typical
corner, without the SRAMs and leakage, C = P / (V\ :sup:`2` f):

* lane: 26.5 mW / (1.2\ :sup:`2` x 133.3 MHz) = 138 pF
* top: 16.6 mW / (1.2\ :sup:`2` x 133.3 MHz) = 87 pF

``sg13g2_decap_8`` has 2.84 um\ :sup:`2` of gate (0.84 um and 2.0 um wide,
1 um long). Its bare oxide capacitance at the 2.24 nm oxide of the kit's
low-voltage devices would be 44 fF, but the kit's device model gives 35.5 fF
with the supply across it at the typical corner, and we use that figure
(17.8 fF for ``sg13g2_decap_4``). The lane then needs about 3,900
``decap_8`` (49,000 um\ :sup:`2`, an eighth of its free core) and the top about
2,450 (31,000 um\ :sup:`2`). The insertion mixes in ``decap_4`` where a gap is
small, so the counts come out somewhat higher. No dynamic drop analysis is
run, so the benefit is not measured. The static drop map only tells where
the rows far from the straps draw the most current, which is also where a
droop is deepest.

The flow inserts them after antenna repair and before detailed routing,
where the static drop of VDD is highest, and holds them in place (FIRM).
The router then sees their Metal1 and rule M1.b stays clean beside them.
The integration notes' earlier statement that decap breaks M1.b holds for
decap placed as filler on a routed layout, which the router never saw.
Decap cells are spacers in the library, as fillers are, and the stock
command that removes fillers takes them too. The ECO stages therefore
remove fillers by cell name, and each ECO stage fails if a decap cell has
moved or gone. Sign-off's DRC and the kit's full deck on the grade's top
GDS check M1.b.

The top's cell ceiling is 18,000. Release 1.2's top had 13,936 placed
cells, so about 2,450 decap and 450 spare cells fit under it even if every
one is counted, though with little room. The lane's ceiling of 38,000 is
far off.

Spare cells
~~~~~~~~~~~

A spare group holds the kit's common gates and two scan flops: two each of
``inv_2``, ``buf_2``, ``nand2_1`` and ``nor2_1``, one each of ``and2_1``,
``or2_1``, ``mux2_1`` and ``xor2_1``, and two ``sdfrbpq_1``, 240
um\ :sup:`2` in all, with four ``tielo`` and one ``tiehi`` that tie every
input (at most 8 pins each, the library's fanout limit), 276 um\ :sup:`2`
with the ties. The count is 2% of the standard-cell area at global
placement divided by the 240 um\ :sup:`2`, about 29 groups in a lane and
23 in the top.

* Placement: after global placement and the scan chains, by query. Each
  level names regions by instance patterns (the lag units and the control,
  compare tree and result path in the lane, the spine's logic at the top),
  and the groups of a region go to the centers of a k-means split of its
  cells' locations, in proportion to the cells. Detailed placement
  legalizes them.
* Ties and outputs: data, scan data and scan enable inputs are tied low and
  ``RESET_B`` high, so every output is constant. Outputs are left open.
  Gates and ties are dont_touch. Flops are left free, since a dont_touch
  flop stops the tree builder.
* Clocking: the spare flops hang on ``clk_core`` before the tree is built,
  so the tree builder balances them as sinks of the ungated core tree. A
  later change that uses one rewires only its data and output, and the tree
  keeps its load. For an AHB register, a change moves the flop's clock pin
  to the nearest AHB leaf, also in metal.
* Scan: the chains are stitched before the groups exist, so no spare flop
  joins a chain, and the chain lengths stay those of the logic. The
  floorplan and scan checks take every flop named ``spare_*`` off the list
  of flops that must be on a chain, and fail unless each one is off the
  chains with its data, scan data and scan enable tied low and its reset
  tied high.
* Hold buffers: the share is taken over the standard cells without decap,
  filler and spare cells, so the spares do not dilute it.
* Names: ``spare_<region>_<nn>_<cell>_<i>`` for the gates and flops and
  ``spare_<region>_<nn>_tie_low_<k>`` and ``_tie_high_<k>`` for the ties,
  which drive the nets ``spare_<region>_<nn>_low_<k>`` and ``_high_<k>``,
  so an ECO script finds the group nearest a change by name and location.
* A metal-only change disconnects the inputs that it needs from their tie
  net, wires the gates, and routes only the changed nets with the base
  layers held, as in the first ECO's route stage. A flop that becomes a
  register also needs its reset from the domain's reset net, and its scan
  data and scan enable joined into a chain, or it stays untestable. The
  change then runs the scan shift again with the new chain length.

No check can judge the function of a spare cell, since nothing reads it.
Equivalence and the testbenches do not see them, the scan shift does not
pass through them, and their faults are untestable. The integration notes
list the groups with their cells and places.

Pins
~~~~

The top keeps release 1.2's die, core, ports, pin shapes and pin order.
Its pins come from the compact outline's pin script and settings, as in
release 1.2. Sign-off's frozen check compares the grade's routed top with
release 1.2's, which make builds in the same run, and keeps ports, pins
(their layers and shapes), pin order and outline. Make also checks that
this build of release 1.2's routed top is byte for byte the released DEF,
so that a change to the compact scripts cannot move the reference along
with the grade. Placement and logic are new and are not kept. The
lane keeps the compact lane's outline, pin corridor and pin order, so the
top places the four lanes as release 1.2 did.

SAD runs (ECO 2, release 1.4)
-----------------------------

Release 1.4 changes when INT_STATUS.sad_high is set: a word at the east
port sets the core's event only when it is above the limit and the word
accepted just before it in the same line was too (interface
specification, section SAD runs). ID reads 5AD0_0101. The change is made
in metal alone on release 1.3's routed top, from that release's spare
cells, so that the base layers of both levels stay as released and only
the metal masks are remade. The lanes are release 1.3's, byte for byte.

Logic
~~~~~

The RTL adds one register, ``previous_high``, in ``sad_top`` beside the
event register ``sad_high``::

   previous_high <= accept ? above && !disp_last : previous_high
   sad_high      <= accept && above && previous_high

Here ``accept`` is ``disp_valid && disp_ready`` and ``above`` is the
comparison of ``disp_data[15:0]`` with the core's copy of the limit.
Release 1.3's netlist already has both as nets: ``accept`` is the D input
of the register ``result_out``, and the old D input of ``sad_high``
(``accept && above``) comes from a ``nor2b`` whose other input is
``!above``. So the rule needs four cells of a spare group:

========  ==================  ==========================================
cell      inputs              output
========  ==================  ==========================================
nor2      ``!above``,         ``above && !disp_last``
          ``disp_last``
mux2      S ``accept``,       D of the flop
          A0 the flop's Q,
          A1 the nor2
sdfrbpq   D the mux2,         ``previous_high``
          reset, scan
and2      old D of            new D of ``sad_high``
          ``sad_high``,
          ``previous_high``
========  ==================  ==========================================

``disp_last`` is taken at the Q of the output stage's flag register
(``u_disp_skid.out_flags``), ahead of the port's output buffer. The
event is still registered at the edge that accepts the second word, so
it adds no ``clk_core`` cycle before the status mirror, and the mirror's
bounds hold unchanged.

ID bit 0 reads 0 in release 1.3, so the read data register of bit 0
(``ahb_hrdata[0]``) takes an or2 of its old D and the read decode's
select of address 0. The select is found by its function: among the nets
of the read mux of all 32 bits, the ECO's tap script evaluates every gate
over the 1,024 word addresses with the registers behind the mux drawn at
random, and takes the net that is 1 for address 0 alone (``_01118_``,
from a ``nor2b_2``; its buffered copy ``net3100`` is the only other).
Equivalence with the resynthesized RTL proves the choice.

Groups and distances
~~~~~~~~~~~~~~~~~~~~

Each part takes the nearest spare group that still has every cell that it
needs unused, measured from the mean place of the registers it joins
(``sad_high``, ``result_out`` and the flag register for the rule,
``ahb_hrdata[0]`` for the ID). Distances are Manhattan, between cell
centers, in release 1.3's layout:

============  ===================  ==========================================
part          group                distance
============  ===================  ==========================================
run rule      ``spare_spine_16``   122.5 um on average from the three
                                   registers' mean place (the next group,
                                   ``spare_spine_18``, 135.6 um). The flop is
                                   102 um from ``sad_high`` and 130 um from
                                   ``accept``'s AND, the and2 118 um from
                                   ``sad_high``
ID            ``spare_spine_12``   or2 118 um from ``ahb_hrdata[0]``, 81 um
                                   from the select's gate
============  ===================  ==========================================

So the new D of ``sad_high`` runs out to the and2 and back, about 110 um
each way on the routed wires. The group's flop hangs on
``clknet_leaf_65``, the same ``clk_core`` leaf as ``sad_high`` and
``result_out``, so ``previous_high`` to ``sad_high`` and the flop's own
hold loop see no skew between leaves. The other new paths start on other
leaves, several of them behind clock gates (the output stage's registers,
the core's copy of the limit, the chain neighbours), and are timed with
propagated clocks like the rest.

Nets broken and made
~~~~~~~~~~~~~~~~~~~~

* Broken: the D pin of ``sad_high`` leaves ``_04969_`` (old D), the D pin
  of ``ahb_hrdata[0]`` leaves ``net3176`` (old read mux), the scan data
  pin of the chain register that the flop goes ahead of leaves its net,
  and thirteen inputs of the five spare cells leave their tie nets.
* Made: ``previous_high`` (flop Q to mux2 A0, and2 B and the next chain
  register's scan data), ``eco2_run_next`` (nor2 to mux2),
  ``eco2_run_hold`` (mux2 to flop D), ``eco2_sad_high_d`` (and2 to
  ``sad_high``) and ``eco2_read_data_0`` (or2 to ``ahb_hrdata[0]``).
* Gaining loads: ``accept``, ``!above``, ``disp_last``, the old D nets,
  the ID select, one core reset net and one scan enable net.

That is 18 nets with a changed pin. Their wires are removed and routed
again incrementally on the top's layers, and the router may move
neighbours' wires to make way. Antenna violations are cured by bridges
on upper metal alone, never by a diode or a repeater. The route stage
fails if any cell was added, moved or changed.

Reset and scan of the flop
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Reset: the flop's RESET_B leaves its tiehi for the net of the nearest
  core register whose reset comes from the same root as ``sad_high``'s
  and has room under the Liberty fanout limit of 8. That is ``net3357``
  (a buffer of the core reset tree beside ``u_config.dst_data[12]``),
  which goes from 7 to 8 loads. So ``rst_core_n`` clears the memory of
  the previous word, as the specification requires.
* Clock: the flop stays on its release 1.3 leaf. The clock tree keeps its
  cells, places and sinks.
* Scan: the flop goes into the core chain just ahead of the nearest core
  register on a chain (``u_config.dst_data[12]``, chain 18), takes the
  scan data net that fed it and feeds its scan data pin from
  ``previous_high``. Its scan enable comes from the nearest scan enable
  net with room (``net1023``, 2 to 3 loads). Chain 18 grows from 978 to
  979 flops. The scan shift simulation runs the new length with no delay
  and at both corners, and its enable probe checks the flop like every
  scan flop.

Timing at 6.666 ns
~~~~~~~~~~~~~~~~~~

The new paths, from the ECO's timing sessions on extracted wires (the
flow's own extraction with sign-off's corner scaling), one session a mode.
Each row is the worst path through the named net or to the named pin, as
the stage prints it:

====================================  =========  =========  ===============
net or pin                            slow       fast       worst setup from
                                      setup      hold
====================================  =========  =========  ===============
``eco2_run_next`` (nor2 to mux2)      +2.233     +0.369     ``out_payload``
``eco2_run_hold`` (mux2 to flop D)    +1.241     +0.254     ``disp_ready``
``previous_high``                     +5.473     +0.136     the flop
``eco2_sad_high_d`` (new D)           +0.899     +0.258     ``disp_ready``
``eco2_read_data_0`` (or2 to D)       +1.545     +0.388     ``ahb_haddr[9]``
flop SCD (shift)                      +38.882    +0.188     chain neighbour
flop SCE (shift)                      +14.818    +2.807     ``scan_en``
flop RESET_B (recovery, removal)      +1.924     +1.438     reset release
``result_out`` D (accept's load)      +1.534     +0.199     ``disp_ready``
``disp_last`` port (longer wire)      +1.349     +0.362     flag register
====================================  =========  =========  ===============

The functional and shift sessions give the same hold figures where a path
is timed in both. The worst new hold, 0.136 ns, is ``previous_high`` into
the next chain register's scan data. The port budgets are the
specification's (``disp_ready`` 3.4 ns, AHB 4.5 ns), so 3.04 ns remain
inside the block for ``disp_ready`` after uncertainty, of which the new
D of ``sad_high`` uses 2.14 ns. The top's thinnest hold stays +0.035 ns
in this session (sign-off's +0.031 ns, flat +0.025 ns in release 1.3) on
``rf_data`` into ingress, which the change does not touch, and its worst
setup stays +0.178 ns on the IQ bus. Flat timing over both levels is the
project check of the release run. No path needs a new or resized cell, so
no repair was needed; one would have had to use spare buffers and
inverters or the routes.

Unused after the change
~~~~~~~~~~~~~~~~~~~~~~~

Five of the top's 322 spare gates and flops (437 cells with their 115
ties) are used: four of ``spare_spine_16`` and the or2 of
``spare_spine_12``. The other flop of ``spare_spine_16``,
its inverters, buffers, nand2s, second nor2, or2 and xor2, every cell of
``spare_spine_12`` but its or2, the 21 other top groups and all 29 groups
of each lane stay tied as before. Tie cells whose last load was taken
stay in place, driving nothing.

Checks and the frozen comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off configuration ``sad_top_eco2`` has release 1.3's limits and a
frozen table against release 1.3's routed top, which make builds in the
same run and checks byte for byte against the released DEF. It keeps the
base layers, the clock tree, ports, pins, pin order and outline, and its
goals allow no cell added, removed, moved or resized. Equivalence proves
the ECO's netlist against the synthesis of the twice-patched RTL. The
floorplan and scan checks take a spare flop on a chain as a used
register, whose pins must all have left their ties, and hold the unused
ones to their ties as before.

Low power (release 1.5)
-----------------------

Release 1.5 is release 1.4 at lower power: the same function at every port
of ``sad_top``, cycle for cycle, with ``clk_core`` at 6.666 ns, the same
register map and ID (5AD0_0101), latencies, throughput (29 cycles a result)
and search-center loop (9 cycles). Only clock gating inside the lane, the
cells and the layout change. The goals are sign-off's power on the locked
sustained workload at the typical corner: 33.0 mW or less a lane and
151.0 mW or less for the block, against release 1.4's 38.2 mW and
173.2 mW. It builds with ``VARIANT=low_power`` in ``build/low_power/``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of release 1.4's final databases on sign-off's own inputs
(run ``power_1_4``, ``make power-breakdown VARIANT=eco2``) splits the lane
as follows. Flop clock-pin power is measured with every flop's data pins
at rest, so it is the power that a flop draws on a clock edge whatever its
data does.

=============================  ==========  =====
lane class                     mW          share
=============================  ==========  =====
flop clock pins (2,730 flops)  10.8        28%
flop data                      6.7         17%
clock tree (542 buffers)       6.4         17%
SRAMs (4)                      7.5         20%
other logic                    6.4         17%
spare cells, clock gates       0.5         1%
=============================  ==========  =====

The whole block is 4 x 38.2 mW of lanes and 20.4 mW of the top's own
cells, so the lanes carry 88% of it. Of the lane's 2,730 flops, 1,909 are
clocked on every edge. Of the ungated register groups, these take new data
on only part of the workload (the lane is busy 86% of it, and a depth
takes 29 cycles):

=================================  =====  ==========  ==========  =====================
group                              flops  clock pins  data (mW)   needs new data
                                          (mW)                    (share of edges)
=================================  =====  ==========  ==========  =====================
lag units' ``difference``          816    4.23        2.44        16 of 29, 47%
``window``                         240    1.18        1.04        16 of 29, 47%
``word_history``                   240    1.17        1.17        21 of 29, 62%
compare tree                       219    1.21        0.33        1 of 29 each stage,
                                                                  3%
SRAM wrappers' ``read_data``       192    1.00        0.38        27% on average over
                                                                  the four
``kernel``                         48     0.24        0.16        16 of 29, 47%
``beat_data``, ``beat_limit``      103    0.59        0.07        12% (``ld_valid``)
=================================  =====  ==========  ==========  =====================

The last column is the share of edges at which the group's value is ever
used, at 17 lags (``READS`` is 21 reference reads a depth at 15 to 17 lags
and 20 at 12 to 14). The measured share of edges at which the flops'
outputs change (``power_1_4``) is 24% to 33% for the differences, window,
history and kernel, because much of the data repeats, and 13% to 14% for
the compare tree, more than the share at which it is used. ``beat_data`` already sits behind a gate, but that gate opens on
every edge without a stall, which is nearly all of them.

Measures
~~~~~~~~

Each group gets a clock gate (the ``clock_gate`` wrapper, test enable
``scan_en``) whose enable is a pipeline marker that the lane already has,
so that the group loads exactly on the edges whose value is used later.
The values seen at every other register and port are then those of
release 1.4 in every cycle in which they are read.

* Difference registers: one gate a lag unit, opened by a register of the
  unit's own (like its ``clear``) that copies ``kernel_pipe[1]``, so that
  the registers load in the cycle before ``accumulate`` and the enable has
  a fan-out of one gate. The accumulator only reads them while
  ``accumulate`` is set.
* Word history: one gate, opened two edges after a reference read (a new
  two-stage marker of ``read_fire``), when the word is at the wrapper's
  output. A depth reads its words back to back, so the history holds the
  same words as before at every kernel cycle.
* Window and kernel registers: opened by ``kernel_pipe[1]``, one gate each,
  since the differences read them only in the cycle after. The window's
  loads at the first five reads of a depth are never read.
* SRAM wrappers: the output register loads only on the edge after a read,
  by a one-flop marker of the macro's enable without write inside the
  wrapper. Nothing is put between the macro's output and the register.
* Compare tree: one gate a stage, stage k (1 to ``COMPARE_STAGES``)
  opened by ``last_pipe[3 + k]``, the cycle in which it takes the final
  SADs on their way to the update cycle (``last_pipe[4]`` to
  ``last_pipe[6]`` at 17 lags, ``last_pipe[4]`` and ``last_pipe[5]`` at 12
  to 16). The tree's outputs are read only in that cycle.
* Load capture: the gate's enable adds ``ld_valid``, since ``beat_data``
  is only written into a bank when ``beat_valid`` is set.

The estimate has a firm part and an uncertain one. The firm part is each
group's clock-pin power times the share of edges at which its gate will be
closed, taken from the existing gates whose enables match (the lane
processes 82.6% of the workload by ``u_cg_read``), the clock tree's leaves
that will sit behind the new gates (3.2 mW of leaves feed these groups
today) at the same shares, less about 4 uW for each of the 27 new gates and
6 uW for each of the 23 new marker registers. The uncertain part is the
groups' data power and the logic behind them, which toggle less when a
register holds.

=========================  ======================  ===============================  ===========================
measure                    clock pins, firm (mW)   data and logic, uncertain (mW)   risk
=========================  ======================  ===============================  ===========================
difference registers       2.22                    1.0                              hold into the accumulators
compare tree               1.17                    0.2                              hold between stages
SRAM output registers      0.72                    0.2                              SRAM read path
window                     0.62                    0.2                              hold from the history
load capture               0.52                    0.05                             lane input port
word history               0.44                    0.2                              hold from the wrappers
kernel register            0.12                    0.05                             as window
gated clock tree leaves    1.5                                                      skew, latency
new gates and markers      -0.25
total                      7.06                    1.9
=========================  ======================  ===============================  ===========================

On the firm part alone that gives 38.2 - 7.1 = 31.1 mW a lane against
33.0 mW, and 4 x 31.1 + 20.4 = 145 mW for the block against 151.0 mW, if the
top's own power stays as in release 1.4. With the uncertain part, 29.2 mW
and 137 mW. The margins on the firm part are 1.9 mW and 6 mW, and hold
cells that the new branches need come out of them. Should the lane miss its
goal, the reserve measures below come next in this order.

Measures considered and not taken:

* Spare flops: 58 a lane (0.37 mW) and 46 in the top (0.29 mW) draw
  clock-pin power with no data. A gate held closed by a tie would stop
  their clocks, but then the timer sees them unclocked and a later
  metal-only change would have to open a gate and time a new clock branch.
  They stay on the ungated tree as in release 1.3, so that a later change
  clocks a spare flop as release 1.4 did.
* SRAM enables: the macros are enabled only on an access already. The
  macro's Liberty charges about 0.31 pJ a clock edge while idle with
  ``A_REN`` high, as the wrapper ties it, about 0.15 mW a lane. Sign-off
  evaluates the macro's conditional power from pin probabilities taken as
  independent, so tying ``A_REN`` to the enable would move the reported
  figure by far more than the physical saving. We leave the pin as it is,
  so that the figure stays comparable with release 1.4. Gating the SRAM
  clock itself would add delay on the read path, which keeps 0.66 ns at
  the slow corner.
* SRAM reads: 21 reference reads a depth are the architecture's. Reusing
  words across depths would change the loop.
* Clock tree structure: the latency trunk that brings the lane to 1.6 ns
  is five buffers and 0.1 mW, so matching the top costs little. The tree
  has 432 leaves for 2,788 sinks, where the fanout limit of 8 needs 349.
  Smaller leaf buffers (``buf_2`` in place of ``buf_4``, about 1 mW) are
  held in reserve as a second attempt, because they cost slew and skew.
* Cell sizing where slack allows (the router's power recovery in timing
  repair) is held in reserve as a third attempt.
* The top's own cells: the IQ bus registers (258 flops, 2.5 mW with their
  wires) take new data on every edge by definition, and the lane load
  ports behind their skid buffers are gated already (open 12%). The rest
  that could be gated (the merger SRAMs' read registers and the lanes'
  configuration copies) is about 0.5 mW. The top's RTL stays release
  1.4's, since the block goal holds through the lanes with 13 mW to spare.

Timing and clocks at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Enables: every new enable comes from a register, and each gate sits
  before its bank's subtree, so the enable has about a cycle less the
  gate's clock lead (0.3 to 0.5 ns). The load capture's enable takes
  ``ld_valid`` from the lane port, whose budget leaves 2.333 ns inside the
  lane, less the lead.
* Hold: the new gated branches meet on these paths, each between two
  gated banks with little logic in between: the word history into the
  window (a 4:1 shift mux, 240 bits), the wrappers' registers into the
  history and the kernel (a 2:1 bank mux, 96 bits), the window and kernel
  into the differences (a subtractor), the differences into the
  accumulators (an adder), and the accumulators and ranks into the first
  compare stage and each stage into the next (an AND-OR select, about two
  cells). Hold repair may add cells there. The hold cells stay under 10%
  of the lane's cell area (1.9% in release 1.3), and their power is part of
  the measured figure.
* Skew and insertion: 1,755 more flops sit behind 27 new gates, and the
  lane's free sinks are then its control port registers, the markers, the
  spare flops and the SRAM clocks. The tree builder balances gated against
  free branches coarsely. Two levels that each keep 0.35 ns of spread
  around means 0.1 ns apart can still span more than 0.6 ns together, so
  the split is only a plan. The clock report measures the skew over every
  core sink of both levels at once, with and without derates, and fails
  above 0.6 ns, and insertion above 5.1 ns.
* The top's tree: the first layout of release 1.5's top left the read
  registers of one merger SRAM 0.188 ns off the top's mean after its ECO,
  over the 0.175 ns a sink may lie from its level's mean (run
  ``low_power_1``). Three rounds on the extracted wires after the ECO size
  the leaves of late sinks, size a parent for its latest child and move a
  late gate's clock up its tree where the fanout limit allows.
* One lane latency: the lane's trunk brings the mean of its sinks to
  1.6 ns at the slow corner as before, and the top is built for it.
  Flat timing over both levels judges it in all four placements in both
  modes at both corners.
* Scan: every new gate is open in shift through its test enable, and the
  new marker registers join the chains like any flop. The scan shift
  simulation runs through every chain three times, at zero delay and with
  the slow and the fast corner's delays from the routed layouts.
  Capture cycles are not simulated, as before.
* Spare cells and decap: as release 1.3, listed in the integration notes.

Both levels are laid out afresh at 6.666 ns from synthesis, as in release
1.3: the lane on the grade's outline, and the top on release 1.3's die,
ports, pin shapes and pin order, which sign-off's frozen check holds
against release 1.3's routed top as make builds it in the same run
(release 1.4 shares them).

Function
~~~~~~~~

The change is a patch (``eco/low_power.patch``) applied by make after the
two released patches to a copy in the build folder. It changes RTL files
alone, and make refuses it when it reaches ``tb/``, ``model/`` or
``tests/``. The locked testbench and model run unchanged on the new RTL at
6.666 ns, on the RTL and both netlists. A lockstep simulation runs
release 1.4's RTL and the new RTL side by side on every run of the
testbench, the sustained workload included, and stops at the first
output of ``sad_top`` that differs at any edge of either clock. A fault in
one lag unit rarely reaches a port, because a result carries only the SADs
around the minimum, so the lockstep also compares inside each lane, in the
cycles in which they are read: the window and kernel when the differences
load, the differences when they are accumulated, every lag's SAD, the
minimum and its index at the update, and the capture registers when a bank
is written. It also checks that each gated group holds its value on every
edge at which release 1.4's own markers say it is not read, because a gate
that opens too often changes no value but costs its saving. The bench
lives with the variant's flow and renames each side's modules at build
time. A mutant of the new RTL that survives sign-off's draw is run through
it.

Memory test (release 1.6)
-------------------------

Release 1.6 adds a built-in self-test of all 18 SRAMs to release 1.5. Each
lane gets a controller for its four macros and the top one for the two
merger macros. All of them run the same sequence at the same time on
``clk_core``, through the macros' BIST ports, which every earlier release
ties off. Each macro has its own comparator and fail flag. Firmware starts
the test with an AHB write and reads one fail flag a macro. With the test
never started, release 1.6 behaves as release 1.5 with the same RF
admission (section Lines and steering) at every port of ``sad_top``, cycle
for cycle, and only the ID differs (5AD0_0102). Ports, pins, outline and
clock period are those of release 1.5, and the lane gains six ports. It
builds with ``VARIANT=mbist`` in ``build/mbist/``, from ``eco/mbist.patch``
applied after the admission and the three released patches.

Controllers
~~~~~~~~~~~

* ``mbist_controller`` (one a lane, one in the top, parameterized by data
  width and macro count) steps an address counter and an element counter
  through the algorithm below, one access a cycle. Its outputs are
  registers: the BIST enable, access, write, the 8-bit address, a 2-bit
  data code, a 2-bit mask code, and a compare flag with a 2-bit expected
  code. It drives every macro of its level with the same values.
* The SRAM wrappers expand the codes next to the macro pins. A data code
  selects all zeros, all ones, ``A`` (0101 pattern, bit 0 set) or ``~A``,
  and a mask code all ones, ``A`` or ``~A``. So about 20 nets run from the
  controller to each wrapper, and the 109 BIST pins of a macro are driven by
  a few wrapper cells beside it.
* The wrapper's output register, which release 1.5 loads only on the edge
  after a read, also loads on the edge after a BIST read. Its comparator
  checks the register against the expanded expected word in the next cycle
  and sets the wrapper's fail flag, which holds until the next start or a
  core reset. The comparator's compare flag and expected code travel in a
  two-stage pipeline inside the wrapper.
* ``A_BIST_EN`` is the controller's enable ANDed with the inverse of
  ``test_mode`` in the wrapper. ``A_BIST_CLK`` is the wrapper's ``clk``, the
  same net as ``A_CLK``, so the macro's internal clock select never switches
  between two clocks.
* In the top, ``mbist_control`` in the core domain takes the start from the
  AHB domain, checks that the block is idle (the interface specification,
  section Memory test, lists the registers that must be empty), holds
  ``rf_ready`` low from the edge that takes the start, sends a one-cycle
  start to
  the four lanes' ``mbist_start`` ports (through the spine registers) and to
  the top's controller, and sets ``done`` when all five controllers have
  reported not busy after a start. The lanes' ``mbist_busy`` and
  ``mbist_fail[3:0]`` come back through spine registers.
* Every controller and comparator register sits behind a clock gate opened
  only by a start, a running test or a reset, so the idle test costs only
  its leaves' clock-pin power.

Algorithm
~~~~~~~~~

March C- runs twice, with a solid and with a checkerboard background, and a
mask pass runs between the two. With N = 256 words:

========================  =========================================================  ==========
pass                      elements                                                   accesses
========================  =========================================================  ==========
solid                     up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)  10N
mask                      up(w1 under mask A, rA) up(w0 under mask ~A, rA)           4N
checkerboard              March C- with 0 read as the word D(a) and 1 as ~D(a)       10N
========================  =========================================================  ==========

In the checkerboard pass ``D(a)`` is ``A`` at an even address and ``~A`` at
an odd one. The mask pass starts on the all-zero array that the solid pass
leaves. Its first element writes ones with mask ``A``, so the bits of ``~A``
must keep 0 against data 1. Its second writes zeros with mask ``~A``, so the
bits of ``A`` must keep 1 against data 0. Each element reads the word just
written at the next cycle, so every word is read twice.

The test takes 24N = 6,144 accesses. Before the first the controller raises
``A_BIST_EN`` for two cycles with no access, and after the last it waits
three cycles for the last compare and then drops the enable for two more.
From the start pulse at a lane port to ``mbist_busy`` falling that is
6,153 cycles. The AHB write, the start's crossing (at most 3 ``clk_core``
cycles after the write's data phase plus the synchronizer), the spine
registers (2 cycles each way) and the return through the status mirror
(the bounds of the interface specification, section Status mirror latency,
at most 10 ``clk_ahb`` + 6 ``clk_core``) add under 70 core cycles, so the
test completes within about 6,230 core cycles of the write against the goal
of 8,192. The testbench counts core cycles from the write's data phase to
the rise of ``irq`` with ``INT_ENABLE.mbist_done`` set and prints it as
``FIGURE mbist_cycles``.

Fault coverage
~~~~~~~~~~~~~~

March C- detects, for unlinked faults of the array (van de Goor's fault
models):

* stuck-at faults (every cell is read as 0 and as 1)
* transition faults both ways (every cell is written 0 to 1 and 1 to 0 and
  read after each)
* address decoder faults of the four classic kinds (no cell for an address,
  no address for a cell, two addresses on one cell, two cells on one
  address), through the ascending and descending elements
* inversion, idempotent and state coupling faults between any two cells in
  different words, whatever their physical place

Between two adjacent bits of one word, the solid pass gives the states 00
and 11 and the checkerboard 01 and 10, and the checkerboard's elements turn
every bit opposite to its neighbours. State coupling faults between
adjacent bits are then detected in all four states. Inversion and
idempotent coupling faults between adjacent bits, modelled as a victim that
changes after a write in which its aggressor changes, are detected in both
directions of the aggressor. The mask pass detects a mask bit that does not
mask, and a bit that never writes is a stuck-at fault.

Not detected: data retention faults (there is no pause), read disturb and
deceptive read faults that need two reads of a cell in a row, stuck-open
faults of the sense path, linked coupling faults in general, neighbourhood
pattern sensitive faults, and faults of the macro's functional input port
and of its internal port select, which the test does not pass through.
Scan tests the logic up to the functional pins. The checkerboard is logical
(alternate bits within a word, inverted on odd addresses), because the
kit's datasheet does not give the column interleave, so its physical
pattern is not known.

Registers
~~~~~~~~~

The interface specification, section Memory test, gives the registers and
their rules. In short:

* ``MBIST_CTRL`` (028): a write of 4D42_0001 (the key 4D42 in bits
  [31:16] and 1 in ``start``) requests a test, and every other write is
  ignored. Releases up to 1.5 ignore every write to 028, and their own
  testbench writes FFFF_FFFF there, which must start nothing. ``start``
  reads 1 until the core domain has taken the request.
* ``MBIST_STATUS`` (02C): ``fail[17:0]`` (bit 4i + k for macro k of
  ``u_lane<i>`` in the order bank 0 reference, bank 0 tracking, bank 1
  reference, bank 1 tracking, bits 16 and 17 for merger buffers 0 and 1),
  ``running`` (24), ``done`` (25) and ``refused`` (26).
* ``INT_STATUS.mbist_done`` (bit 3) and ``INT_ENABLE[3]``: set when a test
  ends and when a start is refused. A refused start sets ``refused`` and
  the event and changes nothing else, so ``done`` and ``fail`` keep the
  last test's result, and a running test goes on.
* ID reads 5AD0_0102.

The request crosses to the core domain through a new ``cdc_handshake``
(one bit of data, the start taken at ``dst_arrive``). Its destination takes
a request only after it has seen the synchronized request low since its
own reset ended. A request that is already high when ``rst_core_n`` is
released is acknowledged and dropped, so the same request is never taken
twice across a core reset. The results return in
the status mirror, whose snapshot grows from 139 to 161 bits: ``fail``,
``running``, ``done``, ``refused`` and the ``mbist_done`` event. A start is
taken only when the core is idle by the interface's list of registers:
the core's copy of ``CTRL.enable`` 0, ``rf_ready`` 0 in the cycle that
judges the start, so that no beat is accepted at the edge that takes it,
no line in progress and no beat held in ``rf_ingress`` or a load skid,
every lane's ``sts_busy`` 0 as registered in the core, no word in a result
skid, the fit arbiter, the fit unit, the merger's slots, read stages and
output queue, its output skid or the east output stage, and no test
running. Otherwise it is refused. From the edge that takes the start until
the test ends, ``rf_ready`` is held low whatever CTRL holds, and no result
word can exist.

With no write of the key to 028 and no write that sets ``INT_ENABLE[3]``,
release 1.6 equals release 1.5 with the same admission at every port,
cycle for cycle, except the ID's value. Release 1.5's testbench writes FFFF_FFFF to INT_ENABLE and
reads it back, which gives F in release 1.6 and 7 in release 1.5, so the
lockstep masks the read data of ID, and bit 3 of INT_ENABLE's read data
after a write that sets it, and nothing else.

The lane's load capture register and the two registers behind the core's
copy of ``sts_busy`` are not in the idle list, so the last beat of a short
line can still be written into a lane SRAM at the edge that takes the
start. The lane's ``A_BIST_EN`` rises three edges later, through the spine
register, the lane's port register and the controller's setup cycle, so
that write ends two cycles before the macro's port changes. The end of the
test is declared once all five controllers have been seen busy and then
idle. There is no time-out, so a controller that never reports busy would
hold ``running`` until a core reset.

The function never reads an SRAM word that the current line has not
written: a lane reads only the words of the line that its bank holds, and
the merger only the slots that the fit unit has written. So no value that
the test leaves in an SRAM reaches a result, as after power-up. The
testbench checks results against the model after every test.

Resets and scan
~~~~~~~~~~~~~~~

* ``rst_core_n`` during a test clears every controller, comparator and
  ``mbist_control`` asynchronously, so ``A_BIST_EN`` falls with the reset,
  in any phase of the cycle, together with the BIST access pins. The test
  is abandoned with no ``mbist_done`` event. The SRAM contents are then
  undefined, which the function never sees, and since ``A_BIST_CLK`` and
  ``A_CLK`` are one net the macro's clock does not glitch. After the
  release the block works as after any core reset. A request that is
  crossing when the reset starts, or written while it lasts, is lost.
* ``rst_ahb_n`` during a test leaves the test running. ``MBIST_STATUS``
  reads 0 until the first snapshot after the release, and the
  ``mbist_done`` event of a test that ends while ``rst_ahb_n`` is low or
  within a snapshot before it may be lost, as any event in flight.
* ``test_mode`` at 1 forces every ``A_BIST_EN`` low in the wrapper, so in
  scan shift and capture the macros sit on their functional port as in
  release 1.5. Controller and comparator flops are scan flops on the
  ordinary chains, and their gates open in shift through ``scan_en``.
* The macro's Liberty has no timing check on ``A_BIST_EN``. The controller
  changes it only with no access on either port in the cycle before and
  after, which an assertion in the wrapper checks in every simulation
  while ``rst_core_n`` is high. So that it settles within that cycle, the
  lane's and the top's constraints put a maximum delay of one core period
  less the setup uncertainty from the controller's register to every
  ``A_BIST_EN`` pin.

Timing, clock and layout
~~~~~~~~~~~~~~~~~~~~~~~~

* BIST input pins have setup and hold checks to ``A_BIST_CLK``, which is
  the macro's own clock net, so they are timed like the functional pins at
  6.666 ns at both corners. Every path starts at a controller register and
  ends at a macro pin after a wire and the wrapper's code expansion (an
  inverter and a buffer tree to 48 pins), about 1.5 ns at most for the far
  bank of a lane, against 6.666 ns less the pin's setup. The comparator's
  path is the wrapper register, 48 XORs and an OR tree into the fail flag,
  about 1.5 ns.
* Hold at the BIST pins is the same as at the functional ones: 1.08 ns at
  the slow corner and 0.42 ns at the fast one for ``A_BIST_DIN`` and
  ``A_BIST_BM``, 0.85 and 0.34 ns for ``A_BIST_ADDR``, 1,862 new checks in
  all. The near bank's paths are shorter than that, so hold repair adds
  delay. Because the controller sends codes, repair can put one delay
  chain on each code net ahead of the wrapper's expansion, where it serves
  24 or 48 pins, not one chain a pin. The hold cells stay under 10% of
  each level's cell area (1.75% in the lane of release 1.5).
* Lane ports ``mbist_start`` (in), ``mbist_busy`` and ``mbist_fail[3:0]``
  (out) are registered next to their pins like every lane port, with the
  same 4.333 ns of external delay as every lane signal port at the grade's
  period. They sit on the spine-facing edge in the corridor's east group,
  which grows from 87 to 93 pins of its 100 slots.
* Clock: the 18 ``A_BIST_CLK`` pins are new clock sinks on the net of their
  macro's ``A_CLK``, so the clock report counts two pins a macro at one
  arrival. The tree builder clusters the two pins of a macro apart and gave
  each BIST pin a leaf of its own, up to 0.19 ns off the top's mean in the
  first layouts, so both levels put the BIST pin back onto its functional
  pin's net after the tree is built, and the SRAM clock buffer (lane) or
  delay line (top) drives both. About 150 new flops a lane and 120 in the top join the trees.
  The lane's trunk keeps its 1.6 ns latency.
* Routing: each macro has 109 BIST pins (8 address, 48 data, 48 mask,
  ``MEN``, ``WEN``, ``REN``, ``EN``, ``CLK``) on its pin edge beside the
  functional pins, reached on Metal2 to Metal4 from the wrapper cells in
  front of it. Global routing judges the corridor between the macros'
  pin edges.
* Area: about 150 flops (9,525 um\ :sup:`2` as scan flops), 192 XORs, the
  OR trees and the code buffers add about 15,500 um\ :sup:`2` a lane to
  its 566,000, which moves its utilization at synthesis from 53.9% to
  about 55.2% on the grade's outline, and about 600 cells go into the top.
  The lane's synthesis of the change gives the figure that the floorplan
  check then holds.
* Power: on the sustained workload the test is idle, so only the new clock
  leaves and BIST clock pins add power, well under a milliwatt a lane.
  During the test every macro is accessed every cycle. From the macros'
  typical Liberty (48.4 pJ a write and 37.8 pJ a read for 256x48, 33.4 pJ
  and 26.0 pJ for 256x32), half reads and half writes at 150 MHz give
  6.5 mW a lane macro and 4.5 mW a merger macro, 113 mW for the 18, against
  about 32 mW of SRAM power on the sustained workload. With the lanes'
  datapath idle, we expect 140 to 170 mW for the block during the test. The
  goals hold on the sustained workload, and the test's figure is reported.
* Static IR drop: release 1.5 reached 0.091% in the lane (share 2.0%) and
  0.272% in the top (share 1.0%). The test about triples the lane macros'
  current and raises the merger macros' about 3.5 times (from about two
  accesses in seven cycles to one a cycle). The project's own script reads the final database of each
  level with every macro accessed on every cycle and fails above the
  level's share.
* Scan: the new flops are stitched with the others, and the scan shift
  simulation runs through every chain at zero delay and with both corners'
  delays.

Both levels are laid out afresh at 6.666 ns from release 1.5's flow, with
decap and spare groups. The lane keeps the grade's outline. The top keeps
release 1.3's die, ports, pin shapes and pin order, which sign-off's frozen
check holds against release 1.3's routed top built in the same run. Release
1.5's top clock rounds did not converge. Each round now keeps only the
changes that bring the worst sink nearer its level's mean and undoes the
rest, and the rounds stop when a round keeps nothing.

Verification
~~~~~~~~~~~~

* The model gains the registers' behaviour, and the testbench (twelve runs
  as before) gains a fault-free test with every fail flag clear, the
  interrupt and ``FIGURE mbist_cycles``, results equal to the model's after
  it, starts refused while enabled, while a lane is busy and while the
  merger holds a word, with traffic unaffected, a start in the AHB cycle
  after a CTRL write that clears ``enable`` with ``rf_valid`` high, a start
  refused while a test runs, each reset alone during the test with an
  access in the first cycle after it ends, and a core reset just after the
  take, with no second take. An assertion in ``sad_top`` checks that no beat
  is accepted from the take to the end of the test.
* A fault test replaces the kit's macro by a model with the same ports
  that can hold one fault: stuck-at 0 and 1, a transition fault each way,
  two aliased addresses, an inversion and an idempotent coupling between
  adjacent bits, and a mask bit that does not mask. Each fault on each of
  the 18 macro positions must set that macro's flag and no other, and the
  same test with no fault, and with the kit's model, must pass.
* A lockstep of release 1.5's RTL and the new RTL on every run of release
  1.5's testbench, with the test never started, compares every output of
  ``sad_top`` at every edge of both clocks, with the mask of section
  Registers above.
