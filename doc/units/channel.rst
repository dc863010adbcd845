Channel transmit and MPCP time
==============================

Each channel has its own ``dss_channel_tx`` on its tx clock (``u_chan0`` on tx0_clk, ``u_chan1`` on tx1_clk). It reads
frames from its frame FIFO, builds GATE frames from the grants it is handed, and sends one 72-bit word per tx cycle
with the idle that the PCS needs for FEC parity. MPCP time counts in ``dss_mpcp_time`` (``u_time``) on ref_clk and
reaches tx0, tx1 and core through one ``dss_time_rx`` each (``u_time_rx0``, ``u_time_rx1``, ``u_time_rx_core``).

Ports
-----

.. list-table:: dss_channel_tx (all on the tx clock unless stated)
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - tx clock and ``txN_rst_n_sync``
   * - ``core_rst_n``
     - in
     - ``txN_sees_core_rst_n``. Low cuts a frame in progress, drops the header in hand and clears the enable
       synchronizer
   * - ``test_enable``
     - in
     - ``test_mode`` or ``scan_en``, opens the frame clock gate
   * - ``enable``
     - in
     - channel enable from ``CTRL`` (core_clk, synchronized inside)
   * - ``olt_mac[47:0]``, ``phy_offset[15:0]``, ``sync_time[15:0]``
     - in
     - register values (core_clk, held), copied while the channel is disabled and idle
   * - ``fifo_rd_en``, ``fifo_rd_data[63:0]``, ``fifo_words[6:0]``
     - out, in, in
     - FIFO read side. Data comes the cycle after the read, and ``fifo_words`` no longer counts a word once it is read
   * - ``grant_valid``, ``grant_data[63:0]``, ``grant_take``
     - in, in, out
     - grant hand-over. ``grant_take`` is the GATE start decision itself, high for the one cycle before the start word
   * - ``time_now[31:0]``, ``time_valid``
     - in
     - MPCP time from ``u_time_rxN``
   * - ``txd[63:0]``, ``txc[7:0]``
     - out
     - channel port, registered

.. list-table:: dss_mpcp_time (ref_clk) and dss_time_rx (receiving clock)
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ref_clk and ``ref_rst_n_sync`` for the time unit, the receiving clock and its synchronized reset for a
       receiver
   * - ``test_enable``
     - receiver in
     - ``test_mode`` or ``scan_en``, opens the gate of the held base
   * - ``load_toggle``, ``load_value[31:0]``
     - in (time)
     - ``time_load_toggle`` and ``time_load_value`` of the register file, core_clk
   * - ``time_gray[31:0]``
     - time out, receiver in
     - Gray code of the tick count (``u_time.gray_q``)
   * - ``time_base[31:0]``
     - time out, receiver in
     - held base, added to the decoded count (``u_time.base_q``)
   * - ``time_ready``
     - time out, receiver in
     - low while a load or a restart is in progress (``u_time.ready_q``)
   * - ``time_now[31:0]``, ``time_valid``
     - receiver out
     - MPCP time in the receiving domain, and whether it may be used

Data frames
-----------

The FIFO holds a header word before each frame (length in bits 10:0, LLID in bits 23:16) and then the frame bytes in
lane order. The channel reads the next header as soon as the last data word of the current frame has been requested,
so the header is in hand during the idle words before its start word. The start decision is made in the cycle before
the start word (cycle s-1), and the first data word is read in that same cycle.

A 65-byte frame (W = 10 words) goes out as follows, with s the edge at which the start word appears on the port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Word on the port
     - ``txc``
   * - s-1
     - last idle word. Decision, read of data word 0
     - ``FF``
   * - s
     - ``FB 55 D5 55 55 00 LLID CRC-8`` (lane 0 first)
     - ``01``
   * - s+1 to s+8
     - frame bytes 0 to 63
     - ``00``
   * - s+9
     - byte 64 in lane 0, ``FD`` in lane 1, idle in lanes 2 to 7
     - ``FE``
   * - s+10, s+11
     - idle
     - ``FF``

The CRC-8 of the start word (interface note, section Channel ports) is computed from the LLID each time. It shifts
right with 0xE0, the polynomial reflected, so each octet is taken least significant bit first. Four of its five input
bytes are constant, so synthesis folds it to a few gates.

When the length is a multiple of 8 the last data word is full and a word with ``FD`` in lane 0 follows it. A frame of
L bytes therefore has W = 2 + floor(L/8) words.

Frame clock
-----------

Most registers of the channel change only around a frame, so they sit behind a clock gate (``u_gate_frame``). They are
the port word (``txd_q``, ``txc_q``), the copies of ``OLT_MAC``, ``PHY_OFFSET`` and ``SYNC_TIME``, the header in hand,
the word and GATE counters, the grant fields, the stamp and the FCS. The state, the idle deficit, the FIFO read flags
and the time history stay on the tx clock.

The enable is a flop, ``frame_clock_on_q``, set for the next cycle while any of these holds:

* the channel is in reset or disabled,
* a frame is in progress or starts in this cycle,
* a header is read, on its way or in hand.

A data frame starts at the earliest one cycle after its header is seen, so the gate is open at its start word. A GATE
can start in the first cycle that its grant is offered, so ``grant_valid``, itself a flop of the hand-over, is ORed
onto the enable at the gate. A frame counts as in progress in the cycle after its last word, which loads the idle word
back into ``txd_q``. While only idle is sent the port word therefore holds the idle word with its clock stopped. The
copies of the configuration load one cycle late after a disable, which nothing can see, because no frame starts while
the channel is disabled.

Idle rule
---------

We keep the deficit counter of the interface note (section Channel ports) in ``deficit_q``. Every non-idle word adds
14, every idle word subtracts 64 down to 0, and a start word may follow only when at least one idle word has gone since
the last frame word and the counter is below 64. With frames waiting, the channel starts at the first slot the rule
allows.

Worked example, starting from an empty counter:

- A 1518-byte frame has W = 191 words and leaves the counter at 14 x 191 = 2674.
- 41 idle words bring it to 2674 - 41 x 64 = 50, which is below 64, so 41 idles follow (ceil((2674 - 63)/64) = 41).
- The carry of 50 goes into the next frame. A 64-byte frame then brings the counter to 50 + 140 = 190, and two idles
  bring it to 62.

The gaps measured against this rule are listed under Unit checks.

GATE frames
-----------

A GATE has priority over a waiting data frame at every frame boundary. It starts only while ``time_valid`` is high and
has been high for the three cycles before, and only while the channel is enabled. The time history runs whether or not
a grant is offered, so a grant that arrives while the time is valid can start a GATE in its first cycle. The grant
fields, the stamp and the FCS are held in registers that load only when a GATE starts or while its words leave, so this
logic does not toggle while the channel sends idle and data.

.. list-table::
   :header-rows: 1

   * - Edge
     - Word on the port (bytes)
   * - s-1
     - decision and ``grant_take``. Grant fields and stamp are registered at edge s
   * - s
     - start word with the grant's LLID
   * - s+1
     - 0 to 7: destination, ``OLT_MAC`` bits 47:32
   * - s+2
     - 8 to 15: ``OLT_MAC`` bits 31:0, type 0x8808, opcode 0x0002
   * - s+3
     - 16 to 23: timestamp, flags 0x01, grant start bits 31:8
   * - s+4
     - 24 to 31: grant start bits 7:0, grant length, ``SYNC_TIME``, pad
   * - s+5 to s+7
     - 32 to 55: pad
   * - s+8
     - 56 to 63: pad, FCS least significant byte first
   * - s+9
     - ``FD`` in lane 0, idle in the rest
   * - s+10, s+11
     - idle

The CRC register starts at ``FFFFFFFF`` with the decision and takes one 64-bit word per cycle as the words of edges s+1
to s+7 are built. In the cycle that builds the last word it is advanced over the four zero bytes 56 to 59 and
inverted, which gives the FCS with no extra stage.

Queued grants leave at consecutive frame boundaries, ahead of waiting data. The grant is taken with the decision in
cycle s-1, and the hand-over offers the next grant from edge s+7 or s+8, depending on the phase of the tx clock against
core_clk. With one extra edge at each of its four synchronizers it comes at s+10 or s+11, still in time for the decision
in cycle s+11 that starts the next GATE at s+12, the earliest boundary that the idle rule allows.

Timestamp
---------

The stamp is the channel's copy of MPCP time three tx cycles before the start decision, plus ``PHY_OFFSET``, plus one
tick. We do not keep a 32-bit delay line for it. The channel keeps the two low bits of ``time_now`` for three cycles, and
when they differ from the current ones a tick has passed, so the stamp is ``time_now + PHY_OFFSET`` with the one-tick
correction dropped. Ticks reach the tx domain at least four tx cycles apart (12.8 ns less one cycle of synchronizer
uncertainty), so at most one tick falls in that window.

The budget, counted back from the start-word edge s:

- ``time_now`` after edge e holds the count that ``u_sync_gray.stage1_q`` captured at edge e-2.
- The stamp uses ``time_now`` after edge s-4, sampled into the history at edge s-3. The latency from the sample to the
  port is therefore 3 tx cycles, and the count in the stamp is the one captured at edge s-6.
- Between that capture and the port edge, 6 x 2.56 = 15.36 ns pass, and up to 1.0 ns more of Gray bus skew, so the
  count moves on for 15.4 to 16.4 ns. Counted from a tick on ref_clk the receiver shows it 2 to 3 tx cycles later,
  but whether the stamp holds the tick depends only on the edge at which the first stage captured it.
- Ticks come on ref_clk edges 12.8 ns and 19.2 ns apart in turn. A window of 15.4 to 16.4 ns holds no tick when it
  lies inside a 19.2 ns gap, and two when it spans a 12.8 ns gap, so it holds 0, 1 or 2 ticks.
- The one added tick turns this into an error of -1, 0 or +1 tick. Without it the error would reach two ticks. Any
  window shorter than 32 ns stays within one tick with the correction, so the result does not hang on the exact skew.

MPCP time
---------

``u_time`` keeps a tick count ``tick_q`` that adds 1, 0, 1, 0, 0 at successive ref_clk edges, starting at the third
edge after ``ref_rst_n`` rises. MPCP time is ``tick_q + base_q``. The Gray code of the tick count goes out on
``gray_q`` and changes by one bit per tick. A load changes only ``base_q``, so the Gray bus never jumps for a load. A
ref reset restarts the tick count, and the bus is then frozen and moved only while every receiver ignores it.

Each receiver synchronizes ``time_gray`` and ``time_ready`` with ``dss_sync``, decodes the Gray code and adds its own
copy of the base. It takes ``time_base`` in the first cycle that ``time_ready`` is seen high, and shows
``time_valid`` from the cycle after. While ``time_ready`` is seen low it holds ``time_now`` and drops
``time_valid``. The base register is clocked only in the cycle that takes it (``u_gate_base``).

A load and a restart run the same sequence on a 3-bit counter ``settle_q``, which is cleared by the load request or
held at 0 through the reset.

.. list-table::
   :header-rows: 1

   * - ``settle_q``
     - Load
     - Restart after ``ref_rst_n``
   * - 0
     - ``time_ready`` low, ``load_value`` registered
     - ``time_ready`` low and Gray bus frozen since the first reset edge
   * - 1
     -
     - Gray bus released, it takes the new count at the next edge
   * - 3
     - ``base_q`` = value - tick count of the next edge, so MPCP time equals the value from that edge
     - ``base_q`` = 0
   * - 7
     - ``time_ready`` high
     - ``time_ready`` high, toggle changes accepted again

The base therefore changes four ref cycles after ``time_ready`` falls and three before it rises, and every receiver has
seen it low before the change (the synchronizer needs at most three receiver cycles, 7.7 ns at tx). The toggle is
synchronized in ref_clk and a load takes effect within 8 ref cycles of the toggle change. A second load during the
sequence starts it again, and the later value is taken. Two ``TIME_LOAD`` writes must be at least two ref cycles
(12.8 ns) apart, because the synchronizer can miss a toggle that changes twice between its samples.

During a restart a change of the toggle is tracked and ignored, because the register file clears its toggle with
the ref reset and the synchronizer is cleared too. A load written while the ref domain is in reset, or in the 7 cycles
after it, is lost. The time then counts from 0.

The count and the sequence take the reset one ref edge late, through ``rst_q``. A reset assertion that lands in the
setup window of a ref edge then reaches only ``ready_q`` and ``publish_q``, which fall in any case, and the Gray bus
cannot take a half-reset count.

Resets and cut frames
---------------------

- **Core reset** (``core_rst_n`` low). A data or GATE frame in progress ends with a word of ``FE`` in lane 0 and idle in
  lanes 1 to 7, then idle. The header in hand and the rest of the frame are dropped, because the FIFO is emptied on
  both sides. The error word counts as a frame word for the idle rule.
- **Channel reset.** The port shows idle from the first edge of the reset, with no error word, and the first word after
  release is idle. The deficit counter starts at 0. During the first reset after power-up the idle word comes one edge
  later, because ``frame_clock_on_q`` starts at random and may hold the frame clock for the first edge.
- **FIFO underrun.** If a data word is missing when it is due, the channel sends the error word and then reads and drops
  the rest of the frame as it arrives, so the next header is found again. The header release rule of the fetch unit
  should make this case unreachable.
- **Channel enable.** Low stops new frames and GATEs. A frame in progress finishes.
- **Configuration.** ``OLT_MAC``, ``PHY_OFFSET`` and ``SYNC_TIME`` are copied into the channel only while it is
  disabled in ``CTRL`` and idle. A write while the channel is enabled takes effect at the next disable. The copies
  have no reset, and the enable synchronizer (``u_sync_enable``) is cleared by the core reset, which clears ``CTRL``
  too, and not by the channel reset. A channel reset therefore never shows an enabled channel as disabled, and it
  neither clears nor reloads the copies. After a core reset the channel is disabled, so it takes the reset values as
  soon as it is idle.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
   * - ``u_time.gray_q``
     - ``u_time_rx*.u_sync_gray.stage1_q``
     - Gray bus, bit-to-bit skew under 1.0 ns
   * - ``u_time.ready_q``
     - ``u_time_rx*.u_sync_ready.stage1_q``
     - level
   * - ``u_time.base_q``
     - ``u_time_rx*.base_q``
     - held data, stable for three ref cycles before ``time_ready`` rises
   * - ``time_load_toggle``
     - ``u_time.u_sync_load.stage1_q``
     - toggle
   * - ``time_load_value``
     - ``u_time.load_value_q``
     - held data, taken two ref cycles or more after the toggle changed
   * - ``ch0_enable``, ``ch1_enable``
     - ``u_chanN.u_sync_enable.stage1_q``
     - level
   * - ``olt_mac``, ``phy_offset``, ``sync_time``
     - ``u_chanN.olt_mac_q``, ``phy_offset_q``, ``sync_time_q``
     - held data, copied only while the synchronized enable is low and the channel is idle

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Handling
     - Covered by
   * - 4, GATE timestamp two ticks off
     - one tick added to a sample taken three cycles before the decision, window 15.4 to 16.4 ns
     - stamp sweep over tx start phases across the 32 ns pattern and three tx periods
   * - 6, time load or ref reset breaks the Gray bus
     - loads change only the held base. A restart freezes the bus until every receiver holds. No GATE starts while
       ``time_valid`` is low or was low in the three cycles before
     - loads and a ref reset during GATE traffic, and the Gray bus check
   * - 13, header word read too late
     - the header is read right after the last data read of the previous frame
     - back-to-back frames at the minimum gap

Unit checks
-----------

The unit was run in the simulator (four-state) on its own with models of the FIFO read side and the grant hand-over,
and also built with Verilator. A separate script parsed every word on the port, computed the CRC-8 and the FCS (CRC-32
as in Ethernet) in software, checked the GATE fields and the idle rule, and compared each stamp with MPCP time at the
start-word edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - frames of 64, 65, 71, 72, 1518 and 2000 bytes and 20 random lengths, back to back
     - bytes and framing correct. Every gap is the least the idle rule allows
   * - start words of LLID 0, 1 and 0xFF, from the channel's own function in a stand-alone simulation
     - CRC-8 0x07, 0x96 and 0xC8
   * - 32 queued grants and no data, with the real grant hand-over, at nine tx clock offsets, and again with a third
       flop in every synchronizer
     - every gap the least the idle rule allows (12 tx cycles, 13 where the carry asks for it). The next grant is
       offered at edge s+7 or s+8, and at s+10 or s+11 with the slower synchronizers
   * - channel enabled with settings A taken and B written, then a channel reset of 25 ns, and one of 12 ns between the
       two halves of ``OLT_MAC``, each followed by a GATE, then a disable and a GATE
     - source MAC, sync time and offset of A in both GATEs after a reset, B after the disable
   * - 201 GATEs among data frames, one GATE and one frame at the same boundary
     - FCS and fields correct. The GATE leaves ahead of the waiting frame
   * - 400 GATEs each at 40 tx start phases (0 to 31.2 ns) and tx periods of 2.558, 2.560 and 2.562 ns
     - 48,000 stamps: 3,870 at -1 tick, 38,390 at 0 and 5,740 at +1. None beyond one tick
   * - 600 GATEs with 14 loads (0x0000_0FFF to 0x1234_0000 among them) and a ref reset
     - all stamps within one tick, no grant lost, no GATE while the time is not valid, no Gray bus change of more than
       one bit while ``time_ready`` is high, time restarts at 0
   * - core reset in a data frame and in a GATE, FIFO underrun, channel disabled, channel reset in a frame
     - error word then idle where required, the next frame complete
   * - idle and data only
     - no change of the CRC and stamp registers

Each check was also seen to fail on a bad input: a wrong ``PHY_OFFSET`` in the checker, one flipped FCS bit, one idle
word removed, a Gray bus forced to jump while ``time_ready`` was high, a register file that clears its load toggle
after the restart instead of during it, a CRC-8 that shifts left with 0x07, a time history that is cleared while
no grant is offered, and copies of the configuration and an enable synchronizer that the channel reset clears.

Not checked here: the unit with the real FIFO, the real grant hand-over outside the queued-grant case, timing after
placement, and the Gray bus skew on the routed design.
