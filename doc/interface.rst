Rosinweed-SAD interface
=======================

The tracker is seen from outside through an RF input stream on its west
edge, a displacement output stream on its east edge, the IQ bus that crosses
between them, and an AHB-Lite register slave on its north edge. Inside, each
of the four lanes meets the top through a load stream, a result stream and
its configuration and status pins. The function behind these ports is given
in the Rosinweed-SAD specification, sections Lines and steering, Depth
search, Subsample fit and Merger and order.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``rf_valid``
     - 1
     - in
     - ``clk_core``
     - RF beat valid
   * - ``rf_ready``
     - 1
     - out
     - ``clk_core``
     - tracker accepts a beat
   * - ``rf_data``
     - 96
     - in
     - ``clk_core``
     - four reference samples in [47:0], four tracking samples in [95:48]
   * - ``rf_last``
     - 1
     - in
     - ``clk_core``
     - last beat of a line pair
   * - ``disp_valid``
     - 1
     - out
     - ``clk_core``
     - result word valid
   * - ``disp_ready``
     - 1
     - in
     - ``clk_core``
     - strain stage accepts a word
   * - ``disp_data``
     - 32
     - out
     - ``clk_core``
     - displacement (8.8, signed) in [31:16], SAD in [15:0]
   * - ``disp_last``
     - 1
     - out
     - ``clk_core``
     - last result of a line
   * - ``iq_in``
     - 129
     - in
     - ``clk_core``
     - beamformer IQ bus, west edge
   * - ``iq_out``
     - 129
     - out
     - ``clk_core``
     - ``iq_in`` two cycles later, east edge
   * - ``ahb_hsel``
     - 1
     - in
     - ``clk_ahb``
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``clk_ahb``
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - ``clk_ahb``
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - ``clk_ahb``
     - write when 1
   * - ``ahb_hsize``
     - 3
     - in
     - ``clk_ahb``
     - transfer size
   * - ``ahb_hburst``
     - 3
     - in
     - ``clk_ahb``
     - burst type, ignored
   * - ``ahb_hprot``
     - 4
     - in
     - ``clk_ahb``
     - protection, ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - ``clk_ahb``
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - ``clk_ahb``
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``clk_ahb``
     - always 1 (no wait states)
   * - ``ahb_hrdata``
     - 32
     - out
     - ``clk_ahb``
     - read data
   * - ``ahb_hresp``
     - 1
     - out
     - ``clk_ahb``
     - always 0 (OKAY)
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 133 MHz (150 MHz in release 1.3)
   * - ``clk_ahb``
     - 1
     - in
     -
     - AHB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``rst_ahb_n``
     - 1
     - in
     - ``clk_ahb``
     - HRESETn, active low, released synchronously
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan modes
   * - ``scan_in``
     - 20
     - in
     - both
     - chain inputs
   * - ``scan_out``
     - 20
     - out
     - both
     - chain outputs
   * - ``irq``
     - 1
     - out
     - ``clk_ahb``
     - interrupt, active high level

Either clock may run at any frequency up to its rated one, in any ratio to
the other, and may stop while the other runs. Bounds in cycles count cycles
of running clocks.

The west edge takes the RF stream and ``iq_in``, the east edge the
displacement stream and ``iq_out``, the north edge the AHB-Lite slave, and the
south edge the clocks, resets, scan ports and ``irq``.

.. list-table:: Port timing (from the mean clock arrival, functional mode)
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - RF stream, ``rf_ready`` included
     - 3.0 ns
     - 3.0 ns
   * - IQ bus
     - 4.1 ns
     - 3.75 ns
   * - displacement stream, ``disp_ready`` included
     - 3.4 ns
     - 3.4 ns
   * - AHB-Lite and ``rst_ahb_n``
     - 4.5 ns
     - 4.5 ns
   * - ``irq``
     -
     - 40% of the period
   * - scan ports (shift mode)
     - 40% of the period
     - 40% of the period

Minimum delays are 0 ns on every port. Inputs are driven by ``sg13g2_buf_4``
and outputs load 20 fF.

Lane ports
----------

Every lane port is registered inside the lane next to its pin, and every top
net to a lane is driven by or captured in a top register in the spine.

.. list-table::
   :header-rows: 1

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - core clock
   * - ``rst_core_n``
     - 1
     - in
     - ``clk_core``
     - synchronized core reset, active low
   * - ``ld_valid``
     - 1
     - in
     - ``clk_core``
     - load beat valid
   * - ``ld_ready``
     - 1
     - out
     - ``clk_core``
     - lane accepts a load beat
   * - ``ld_data``
     - 96
     - in
     - ``clk_core``
     - beat, as ``rf_data``
   * - ``ld_last``
     - 1
     - in
     - ``clk_core``
     - last forwarded beat of a line
   * - ``res_valid``
     - 1
     - out
     - ``clk_core``
     - lane result valid
   * - ``res_ready``
     - 1
     - in
     - ``clk_core``
     - top accepts a lane result
   * - ``res_data``
     - 64
     - out
     - ``clk_core``
     - ``{sad_next[17:0], sad_min[17:0], sad_prev[17:0], lag[8:0], edge}``
   * - ``res_last``
     - 1
     - out
     - ``clk_core``
     - last depth of a line
   * - ``cfg_center_limit``
     - 7
     - in
     - ``clk_core``
     - center limit, 0 to 119, sampled with the first load beat of a line
   * - ``sts_busy``
     - 1
     - out
     - ``clk_core``
     - lane holds a line (loading, loaded or in process) or an unsent result
   * - ``sts_error``
     - 1
     - out
     - ``clk_core``
     - the last line that the lane ended was discarded as short, or had 256 beats without ``ld_last``
   * - ``mbist_start``
     - 1
     - in
     - ``clk_core``
     - start the lane's memory test (release 1.6), one cycle
   * - ``mbist_busy``
     - 1
     - out
     - ``clk_core``
     - the lane's memory test runs (release 1.6)
   * - ``mbist_fail``
     - 4
     - out
     - ``clk_core``
     - fail flags of the lane's macros, in ``MBIST_STATUS.fail`` order
       (release 1.6)
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan modes
   * - ``scan_in``
     - 4
     - in
     - ``clk_core``
     - chain inputs
   * - ``scan_out``
     - 4
     - out
     - ``clk_core``
     - chain outputs

The lane's constraints put 4.75 ns of external delay on every signal port
(the specification, section Sizes and margins). A long line reaches the lane
as 256 beats with ``ld_last`` on the last. The lane also ends a line at its
256th beat when ``ld_last`` is missing, and then sets ``sts_error``. A line
that ends with ``ld_last`` before its 32nd beat is discarded, with
``sts_error`` set and no result. ``sts_error`` updates at each line end and
resets to 0.

Streams
-------

The RF, displacement, load and lane result streams follow one valid/ready
rule.

* A beat or word is transferred at a rising edge of ``clk_core`` at which both
  valid and ready are high.
* Once valid is high, the source holds valid, data and last unchanged until
  the transfer. Valid never depends combinationally on ready.
* Ready may rise and fall without valid. The tracker drives each ready from a
  register.
* A source may leave gaps (valid low) anywhere in a line, and a sink may hold
  ready low for any time.

``rf_ready`` is low during a core reset, until the core copy of CTRL is valid
after it, while CTRL.enable is 0 between lines, and while the lane whose turn
it is has no free bank. The turn passes to the next lane with the
``rf_last`` beat of every line of 32 beats or more. Once that lane frees a
bank, its next line's first beat can be accepted at the third ``clk_core``
edge after the edge that freed it, and no beat of a line then waits in the
tracker for a bank. ``disp_valid`` is low during a core reset.

A line pair ends at its ``rf_last`` beat. The first beat accepted after a core
reset is the first beat of a new line, whatever the source was sending before.

IQ bus
------

``iq_out[k]`` equals ``iq_in[k]`` two ``clk_core`` cycles later, through two
register stages (one beside the west pins, one beside the east pins) with no
logic between them. The stages have no reset and run through both resets, so
``iq_out`` is unknown for the first two cycles after the clock starts.

The pins are in the lower half of the spine, on Metal3 for even bits and
Metal5 for odd bits. Bit 0 is the southmost pin on both edges, bits ascend
northwards, and every east pin is at the height and on the layer of its west
pin (the specification, section Floorplan).

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out``
     - chains
   * - [4i+3:4i], i = 0 to 3
     - the four chains of ``u_lane<i>``
   * - [18:16]
     - the top's core domain
   * - [19]
     - the top's AHB domain

In shift mode ``test_mode`` is 1, both clocks run at 25 MHz and ``scan_en``
is 1 while shifting. ``test_mode`` bypasses the core reset synchronizer. Every
clock gate is enabled while ``scan_en`` is 1.

AHB-Lite slave
--------------

* A transfer starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and
  ``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY are ignored.
* ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always OKAY, so every data
  phase takes one cycle.
* Writes with ``ahb_hsize`` other than word (010) are ignored. Reads of any
  size return the whole word.
* ``ahb_haddr[1:0]`` is ignored. Unmapped addresses read 0 and ignore writes.
* A register takes a write at the end of its data phase. A read in the cycle
  after a write to the same register returns the new value.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 000
     - ID
     - RO
     - 5AD0_0101
     - design identifier, 5AD0_0100 in releases 1.0 to 1.3, 5AD0_0102 in
       release 1.6
   * - 004
     - CTRL
     - RW
     - 0000_2001
     - configuration
   * - 008
     - STATUS
     - RO
     - 0000_0100
     - lane status and configuration state
   * - 00C
     - INT_STATUS
     - W1C
     - 0000_0000
     - interrupt events
   * - 010
     - INT_ENABLE
     - RW
     - 0000_0000
     - interrupt enables
   * - 014
     - LINES_IN
     - RO
     - 0
     - lines given a lane
   * - 018
     - LINES_OUT
     - RO
     - 0
     - lines completed at the east port
   * - 01C
     - RESULTS
     - RO
     - 0
     - result words delivered
   * - 020
     - ERRORS
     - RO
     - 0
     - short and long lines
   * - 024
     - SAD_LIMIT
     - RW
     - 0000_FFFF
     - SAD limit of the ``sad_high`` event
   * - 028
     - MBIST_CTRL
     - RW
     - 0000_0000
     - memory test start (release 1.6)
   * - 02C
     - MBIST_STATUS
     - RO
     - 0000_0000
     - memory test state and fail flags (release 1.6)

Offsets and reset values are in hex. Bits not listed read 0 and ignore
writes.

.. list-table:: Fields
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - CTRL
     - [0]
     - ``enable``
     - 1
     - start new lines
   * - CTRL
     - [14:8]
     - ``center_limit``
     - 32
     - limit of the search center in samples, a write above 119 stores 119
   * - STATUS
     - [3:0]
     - ``lane_busy``
     - 0
     - bit i is the core's registered copy of ``sts_busy`` of
       ``u_lane<i>``, 1 while the lane loads or processes a line. The copy
       is set at the fifth ``clk_core`` edge after the edge that accepts the
       first beat of a line of 32 beats or more, and cleared once the lane
       holds no line and has handed its last result word to the top, at
       least 14 ``clk_core`` cycles before that word leaves the east port,
       and more when the word waits for an older line or for
       ``disp_ready``. A short line of one beat never sets it, and one of 2
       to 4 beats sets it for 1 to 3 cycles, which a snapshot can miss.
   * - STATUS
     - [7:4]
     - ``lane_error``
     - 0
     - bit 4+i is the core's registered copy of ``sts_error`` of
       ``u_lane<i>``, set at the fourth ``clk_core`` edge after the edge
       that accepts the last beat of a line that the lane discards
   * - STATUS
     - [8]
     - ``config_pending``
     - 1
     - a CTRL or SAD_LIMIT value has not yet been acknowledged by the core domain
   * - INT_STATUS
     - [0]
     - ``line_error``
     - 0
     - a short or long line was seen
   * - INT_STATUS
     - [1]
     - ``line_done``
     - 0
     - a word with ``disp_last`` left the east port
   * - INT_STATUS
     - [2]
     - ``sad_high``
     - 0
     - two words in a row of one line whose SAD fields are above
       ``sad_limit`` left the east port (one word in releases 1.2 and 1.3)
   * - INT_STATUS
     - [3]
     - ``mbist_done``
     - 0
     - a memory test ended or a start was refused (release 1.6)
   * - INT_ENABLE
     - [2:0]
     - ``enable``
     - 0
     - enables of the INT_STATUS bits, [1:0] in releases 1.0 and 1.1,
       [3:0] in release 1.6
   * - SAD_LIMIT
     - [15:0]
     - ``sad_limit``
     - FFFF
     - SAD limit, compared with ``disp_data[15:0]``
   * - MBIST_CTRL
     - [0]
     - ``start``
     - 0
     - a write of 4D42_0001 (key 4D42 in [31:16], 1 in [0]) requests a
       memory test, every other write is ignored, reads 1 until the core
       domain has taken the request
   * - MBIST_STATUS
     - [17:0]
     - ``fail``
     - 0
     - bit 4i + k: macro k of ``u_lane<i>`` failed (k = 0 bank 0 reference,
       1 bank 0 tracking, 2 bank 1 reference, 3 bank 1 tracking), bit 16 and
       17: merger buffer 0 and 1 failed
   * - MBIST_STATUS
     - [24]
     - ``running``
     - 0
     - a test is running
   * - MBIST_STATUS
     - [25]
     - ``done``
     - 0
     - the last test taken ran to its end, and ``fail`` holds its result
   * - MBIST_STATUS
     - [26]
     - ``refused``
     - 0
     - the last start request was refused

In the notes below, Ta and Tc are the ``clk_ahb`` and ``clk_core`` periods.

* The counters are 32 bits and wrap. They live in the core domain, are reset
  by ``rst_core_n`` and are read through the status mirror. LINES_IN counts a
  line when its 32nd beat is accepted. LINES_OUT counts every accepted word
  with ``disp_last``, and RESULTS every accepted word. ERRORS counts a short
  line at its ``rf_last`` beat and a long line when its 256th beat is
  accepted without ``rf_last``.
* STATUS[7:0] and the counters read the latest mirror snapshot, which is at
  most 10 Ta + 6 Tc old while ``clk_core`` runs and ``rst_core_n`` is high.
  They read 0 after ``rst_ahb_n`` until the first snapshot arrives, which may
  have been taken before the release; the bound holds again from 10 Ta + 6 Tc
  after it.
  One snapshot holds all values of one ``clk_core`` cycle, but two reads may
  see different snapshots. A snapshot taken at the second ``clk_core`` edge
  after the edge that accepts a counted beat or word, or later, includes
  it.
* A core event sets its INT_STATUS bit within 10 Ta + 6 Tc (section Status
  mirror latency). Writing 1 to a bit clears it, and writing 0 leaves it.
* ``irq`` is ``|(INT_STATUS & INT_ENABLE)`` registered on ``clk_ahb``, so it
  follows a change one cycle later.
* After a CTRL or SAD_LIMIT write, or after either reset releases,
  STATUS.config_pending falls within 9 Ta + 11 Tc while ``clk_core`` runs
  and ``rst_core_n`` is high.

Status mirror latency
---------------------

The status mirror sends a snapshot of the core's status, counters and
events to the AHB domain through a four-phase handshake, and starts the
next snapshot as soon as the last one has been acknowledged. Below, E is
the ``clk_core`` edge that registers a core event, which is the edge that
accepts the event's beat or word (a short line's ``rf_last``, a long
line's 256th beat, a word with ``disp_last``, the second word of a run),
and for ``mbist_done`` the edge that ends the test or refuses the start.
S is the ``clk_ahb`` edge at which INT_STATUS takes the event, and Tc and
Ta are the ``clk_core`` and ``clk_ahb`` periods. A wait for the other
clock's first edge lasts more than 0 and at most one period. A
synchronizer that resolves late counts as a sample on the next edge, so
the bounds hold for any phase of the clocks.

* A snapshot taken at edge T carries every event registered before T.
  If the source is free to take one in the cycle after E, the event goes
  into the snapshot at E + Tc.
* If the event just missed a snapshot taken at E, that handshake finishes
  first. Its four crossings (the request, the acknowledge, the request's
  fall and the acknowledge's fall) each take a wait for the first edge and
  two more periods of the receiving clock, so the next snapshot is at most
  6 Ta + 6 Tc after E.
* The snapshot's request reaches the first ``clk_ahb`` edge after T, the
  second synchronizer stage and the capture take the next two edges, and
  INT_STATUS takes the event on the edge after the capture. S is thus more
  than 3 Ta and at most 4 Ta after T.

Together, 3 Ta + Tc < S - E <= 10 Ta + 6 Tc. In ``clk_ahb`` edges, S is
at the earliest the 4th edge after E and at the latest the
(10 + ceil(6 Tc / Ta))th.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - S - E
     - edges after E
     - spread
   * - 7.5 ns (133 MHz)
     - 37.5 to 145.0 ns
     - 4th to 15th
     - 11
   * - 6.666 ns (150 MHz)
     - 36.7 to 140.0 ns
     - 4th to 14th
     - 10

Release 1.4's rule of two words registers the ``sad_high`` event at the
edge that accepts the second word, as the single word's event was, so E
and these bounds are unchanged (section SAD runs).

The spread is the largest difference between the edges S of two events
whose edges E lie within one ``clk_core`` period of each other, measured
from a ``clk_ahb`` edge. That is the case of one transfer at a port
repeated from the same ``clk_ahb`` edge with another ``clk_core`` phase.
S then falls in a window of 7 Ta + 6 Tc, which holds at most
7 + ceil(6 Tc / Ta) ``clk_ahb`` edges, so the spread is
6 + ceil(6 Tc / Ta) edges.

SAD limit
---------

SAD_LIMIT and INT_STATUS.sad_high were added in release 1.2, as an ECO on
release 1.1. Ports, pins and every other register are unchanged.

A word accepted at the east port (``disp_valid`` and ``disp_ready`` high)
whose SAD field ``disp_data[15:0]`` is above ``sad_limit`` sets
INT_STATUS.sad_high, which is cleared by writing 1 like the other bits and
reaches ``irq`` through INT_ENABLE[2]. A SAD of exactly ``sad_limit`` does
not set it. With the reset value FFFF no word can be above the limit, so
the tracker behaves as in release 1.1 until firmware writes the register.

The AHB domain keeps SAD_LIMIT, and the core compares against its own copy.
The copy travels with CTRL's as one 24-bit word through the configuration
crossing, so a SAD_LIMIT write starts a transfer exactly as a CTRL write
does and sets STATUS.config_pending until the core has acknowledged it.
Each word is compared with the copy as it stands at the ``clk_core`` edge
that accepts the word, and the result is registered as the core's
``sad_high`` event. It then sets the INT_STATUS bit through the status
mirror, like ``line_done``.

The time from a write to the copy follows from the handshake:

* The write takes effect at the end of its data phase. With no transfer in
  flight (the write comes 3 ``clk_ahb`` and 3 ``clk_core`` cycles or more
  after a read of STATUS.config_pending 0, with no other write or reset
  since), the next ``clk_ahb`` edge takes the word and raises the request.
* The request passes the two-flop synchronizer of the core domain, and the
  third ``clk_core`` edge after it rises loads the copy.
* The copy therefore holds the new limit at most 1 ``clk_ahb`` cycle and 3
  ``clk_core`` cycles after the end of the write's data phase, 32.5 ns at
  the nominal clocks (30 ns at 150 MHz).
* When a transfer is in flight, it must finish its four phases first: the
  capture (3 ``clk_core`` cycles), the acknowledge seen and the request
  lowered (3 ``clk_ahb``), the acknowledge lowered (3 ``clk_core``), and
  the acknowledge's fall seen and the next word taken (3 ``clk_ahb``). With
  the new transfer's capture the bound is 6 ``clk_ahb`` and 9 ``clk_core``
  cycles, 127.5 ns (120 ns at 150 MHz).

A new limit therefore applies as follows:

* Words accepted before the end of the write's data phase use the old
  limit.
* Words accepted after STATUS.config_pending reads 0 again, or more than
  the bound above after the write, use the new limit.
* Words accepted in between use the old or the new limit. The copy is one
  register loaded from a word held stable, so a word never sees a limit
  made of bits of both.

Firmware that needs to know when a new limit is in force polls
STATUS.config_pending.

An event reaches INT_STATUS.sad_high some cycles after its word, in the
status mirror's next snapshot. A word accepted under the old limit can
therefore still set the bit after STATUS.config_pending reads 0. If the
event just missed a snapshot, that snapshot's handshake finishes and the
next one crosses: at most 13 ``clk_ahb`` and 8 ``clk_core`` cycles after the
word, 190 ns at the nominal clocks (183 ns at 150 MHz). Firmware that wants only the new
limit's events clears the bit once that time has passed after
STATUS.config_pending reads 0. The same holds after ``rst_ahb_n`` alone,
for words compared with the firmware's limit before the reset value
arrived. The bound is derived from the handshake and is not measured by
the testbench. A line of words can reach the east port with
different limits if the write falls while the line is being delivered.

The testbench checks the first bound at every SAD_LIMIT write of the
traffic run, the flag of every word against the bench model at limits 0,
FFFF, FFFE, at a word's own SAD and one below it, and the cases of the
next section that involve the limit. When a transfer is in flight it checks
STATUS.config_pending and the limit in force after it, but not the copy's
bound.

Resets and the limit:

* ``rst_ahb_n`` alone sets SAD_LIMIT to 0000_FFFF, which a read in the
  first cycle after the release returns, and clears INT_STATUS and
  INT_ENABLE. The reset value is sent to the core with CTRL's and applies
  like a write. Until it arrives the core keeps comparing against the
  firmware's limit.
* ``rst_core_n`` alone sets the core copy to FFFF and clears the core's
  ``sad_high`` event. SAD_LIMIT keeps its value and is sent again after the
  release, and ``rf_ready`` stays low until the copy is valid, so every word
  after the reset is compared with the firmware's limit.
* Both resets together leave the core on the reset value FFFF.
* An event in flight in the status mirror at either reset may be lost, as
  for the other INT_STATUS bits. After ``rst_ahb_n`` alone, an event taken
  into a snapshot before the reset may still set INT_STATUS.sad_high after
  the release.

SAD runs
--------

Release 1.4 changes when INT_STATUS.sad_high is set, as an ECO on release
1.3 made in metal alone. Firmware tells the two rules apart by ID, which
reads 5AD0_0101 in release 1.4 and 5AD0_0100 in releases 1.2 and 1.3.
Ports, pins, the lanes and every other register are unchanged.

A word accepted at the east port is above the limit when its SAD field
``disp_data[15:0]`` is above the core's copy of ``sad_limit`` at the
``clk_core`` edge that accepts it. A word sets the core's ``sad_high``
event when it is above the limit and the word accepted at the east port
just before it, in the same line, was above the limit too. So that a
single outlier of speckle raises no interrupt, a run of two words is
needed, and every further word of the run sets the event again.

* Each word is judged against the copy of the limit at its own accepting
  edge. A limit that changes between two words judges the first word by
  the old value and the second by the new one.
* A word with ``disp_last`` ends the line. The first word of the next line
  never sets the event, whatever the last word of the line before was.
* Clock cycles without an accepted word (``disp_valid`` or ``disp_ready``
  low) between the two words do not break a run.
* With the reset value FFFF no word is above the limit, so no word sets
  the event, as in releases 1.2 and 1.3.

The core keeps one bit of memory, whether the last word accepted in the
current line was above its limit. The event is registered at the edge
that accepts the second word of the run, as the single word's event was,
so it reaches INT_STATUS through the status mirror with the bounds of
section Status mirror latency, unchanged.

Resets and the run:

* ``rst_core_n`` alone clears the memory and any event not yet taken by
  the status mirror. The first word accepted after the release never sets
  the event. The reset also clears the east output stage, so no word of
  the line in progress reaches the port after it.
* ``rst_ahb_n`` alone leaves the memory as it is, since it is held in the
  core domain. The limit in force follows section SAD limit: until the
  reset value arrives in the core, words are still judged by the
  firmware's limit, so a run can go on across the reset and set the event.
  Once FFFF is in force no word is above it, and no word sets the event.
* Both resets together clear the memory, and the core runs on the reset
  value FFFF.

Memory test
-----------

Release 1.6 tests its 18 SRAMs with a built-in self-test at the core clock,
all at once. Each macro has its own fail flag. With the test never started,
the block behaves as release 1.5 at every port, cycle for cycle, and only
the ID differs.

Firmware runs the test as follows:

1. Write CTRL with ``enable`` 0 and wait until STATUS reads
   ``config_pending`` 0 and ``lane_busy`` 0 and the last result word has
   left the east port.
2. Write 4D42_0001 to MBIST_CTRL, with ``INT_ENABLE.mbist_done`` set if
   ``irq`` is to signal the end.
3. Wait for ``INT_STATUS.mbist_done``, or poll MBIST_STATUS until
   ``running`` is 0 and ``done`` or ``refused`` is 1.
4. Read MBIST_STATUS once ``running`` is 0. With ``done`` 1, a macro passed
   when its ``fail`` bit is 0. Clear ``mbist_done`` and write CTRL with
   ``enable`` 1 to resume.

The core domain takes a start request within 3 ``clk_core`` cycles after it
has crossed the request's synchronizer. It then starts the test only if the
core is idle in the cycle that judges the start:

* the core's copy of ``CTRL.enable`` is 0
* ``rf_ready`` is 0, so that no beat is accepted at the edge that takes the
  start
* no line is in progress at the west port, and no beat is held in the
  ingress or in a load skid
* every lane's ``sts_busy``, as registered in the core, is 0
* no result word is held in a lane's result stage, the fit arbiter, the fit
  unit, the merger's slots, read stages or output queue, the merger's
  output stage or the east output stage
* no test is running

Otherwise the start is refused: MBIST_STATUS reads ``refused`` 1, the
``mbist_done`` event is set, and nothing else changes, so ``done`` and
``fail`` keep the last test's result and a running test goes on. An
accepted start clears ``fail``, ``done`` and ``refused`` and sets
``running``. ``fail`` reads 0 while a test runs and takes the test's flags
when it ends. A start refused in the cycle in which a test ends leaves
both ``done`` and ``refused`` set, with one event.

From the edge that takes the start until the test ends:

* ``rf_ready`` is low whatever CTRL holds, and ``disp_valid`` stays low,
  since the block holds no word.
* The IQ bus and the AHB slave work as always. CTRL and SAD_LIMIT writes are
  taken and sent to the core, and apply to lines after the test.
* ``irq``, INT_STATUS and the counters behave as always. No line or result
  event can occur.

The test ends 6,160 ``clk_core`` cycles or less after it was taken. Then
``running`` falls, ``done`` rises with the 18 ``fail`` bits in the same
snapshot, and the ``mbist_done`` event is set. Both reach the AHB domain
through the status mirror with the bounds of section Status mirror latency.
From the data phase of the ``MBIST_CTRL`` write to ``irq`` the test takes at
most 8,192 ``clk_core`` cycles. After it the block works as release 1.5.
The SRAMs hold values that the test left, and the block never reads a word
that the current line has not written, so no such value reaches a result.

Resets and test mode during the test:

* ``rst_core_n`` abandons the test. MBIST_STATUS reads 0 once the next
  snapshot arrives, no ``mbist_done`` event is set, and the block works as
  after any core reset. A start request that is crossing when the reset
  begins, or written while it lasts, is lost: the core takes a request
  only after it has seen the request low since its reset ended.
* ``rst_ahb_n`` leaves the test running. MBIST_CTRL and INT_STATUS take their
  reset values, and MBIST_STATUS reads 0 until the first snapshot after the
  release. The ``mbist_done`` event of a test that ends while ``rst_ahb_n``
  is low may be lost, as any event in flight. A start request that is
  crossing when ``rst_ahb_n`` falls is either taken or lost.
* With ``test_mode`` at 1 the macros' BIST enables are held low, so in scan
  shift and capture every macro works on its functional port as in release
  1.5.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AHB write of 1 to an INT_STATUS bit and a new event on that bit in the same cycle
     - The bit stays set. This holds for ``sad_high`` as for the other bits,
       and in release 1.4 for an event of any word of a run.
   * - AHB write to ID, STATUS or a counter
     - Ignored. Counters change only from the core.
   * - AHB write to CTRL while a transfer to the core is in flight
     - The register takes the value at once. The transfer in flight
       completes, and another follows with the latest value. Values in
       between may never reach the core, and config_pending stays 1 until the
       latest one is acknowledged.
   * - AHB read of STATUS or a counter in the cycle a snapshot arrives
     - The read returns either the old or the new snapshot, and the order is
       free.
   * - two or more lanes with a result at the fit arbiter in one cycle
     - Round robin, starting after the lane granted last. Order within a
       line is fixed by the lane, and the merger restores order across lines,
       so the output does not depend on the grant order.
   * - merger write and read on one buffer in one cycle
     - The write goes first and the read waits a cycle.
   * - CTRL write during a line
     - A line takes the center limit that the core copy of CTRL holds just
       after the ``clk_core`` edge that accepts its first beat, and keeps it
       to its end. The copy takes a written value as section SAD limit
       gives for SAD_LIMIT, at the earliest at the third ``clk_core`` edge
       after the first ``clk_ahb`` edge that follows the write's data phase.
       A write whose data phase ends after a line's first beat is accepted
       therefore applies from that lane's next line, and a line whose first
       beat is accepted after STATUS.config_pending has read 0 takes the
       new value.
   * - CTRL.enable cleared during a line
     - The line is completed and no new line starts.
   * - SAD_LIMIT write during traffic
     - Words accepted before the write use the old limit, and words
       accepted after config_pending reads 0 use the new one. Words in
       between use either, whole. Lines in progress are not held.
   * - SAD_LIMIT write that reaches the core between the two words of a run
       (release 1.4)
     - Each word is judged by the limit at its own accepting edge. The event
       is set only if the first word was above the old limit and the second
       is above the new one.
   * - two words above the limit across a line's end, the first with
       ``disp_last`` (release 1.4)
     - No event. The first word of a line never sets it.
   * - ``rst_core_n`` between two words above the limit (release 1.4)
     - No event from the second word. The reset clears the memory of the
       first.
   * - SAD_LIMIT write while a transfer to the core is in flight, a CTRL
       value for example
     - As for a second CTRL write. The transfer in flight completes, and
       another follows with both latest values. config_pending stays 1
       until that one is acknowledged.
   * - a reset of one domain during a transfer between the domains
     - The transfer is abandoned and the configuration is resent after the
       release. Events in flight in the status mirror may be lost, and at
       ``rst_ahb_n`` only those already taken into a snapshot when it
       falls. Counters restart at 0 after a core reset.
   * - ``rst_ahb_n`` alone
     - Registers take their reset values and ``irq`` falls. The reset values
       of CTRL and SAD_LIMIT are sent to the core and apply like a write.
       The core, its counters and ``rf_ready`` are not affected.
   * - ``rst_core_n`` alone
     - The lanes, ``rf_ingress``, the fit unit, the merger and the counters
       are cleared and results in flight are lost. ``rf_ready`` and
       ``disp_valid`` are low, and ``rf_ready`` stays low after the release
       until the current CTRL and SAD_LIMIT values have arrived. The AHB
       registers keep their values. From the third ``clk_ahb`` edge after
       ``rst_core_n`` falls, STATUS.config_pending reads 1 until those
       values are acknowledged.
   * - both resets together
     - As for each alone, and the core runs on the reset values of CTRL and
       SAD_LIMIT.
   * - AHB access in the first cycle after ``rst_ahb_n`` rises
     - Accepted like any other.
   * - RF beat in the first cycles after ``rst_core_n`` rises
     - Not accepted until ``rf_ready`` rises.

   * - ``MBIST_CTRL`` start written while a test runs or a request is
       crossing (release 1.6)
     - A write while ``start`` reads 1 is merged with the request. A request
       taken while a test runs is refused, and the running test goes on.
   * - ``MBIST_CTRL`` start and a CTRL write that sets ``enable`` in one
       period of crossing (release 1.6)
     - The core judges the start by the copy of ``enable`` that it holds
       when it takes the start, and the order of the two crossings is free.
       Either the test runs and lines start after it, or the start is
       refused.
   * - RF beat while a memory test runs (release 1.6)
     - Not accepted, since ``rf_ready`` is low.
   * - ``MBIST_CTRL`` start and a CTRL write that clears ``enable`` in one
       period of crossing, with ``rf_valid`` high (release 1.6)
     - Either the start is refused, or the test runs and no beat is
       accepted from the edge that takes the start until the test ends. A
       beat accepted before that edge keeps the block busy and the start
       is refused, except the last beat of a short line that has passed
       its load skid, which is discarded as any short line, and the test
       runs.
   * - write of FFFF_FFFF or any value other than 4D42_0001 to MBIST_CTRL
       (release 1.6)
     - Ignored. No test starts.

The minimum length of each reset is given in the specification, section
Resets. No port accepts a transfer while the logic behind it is in reset.
