Specification of harwich_dss
============================

harwich_dss is the downstream scheduler of one 50G EPON OLT port. It keeps a descriptor queue per LLID, shapes every
LLID, ONU group and channel with token buckets, decides one frame every four core cycles, fetches the frame from the
packet buffer and sends it on one of two 25G channels. It also builds MPCP GATE frames from grants, stamps them with
MPCP local time and inserts them between data frames. The block is hardened as one flat level in ASAP7 at 800 MHz, with
about 50,000 cells and 13 SRAM macros. The top module is ``harwich_dss`` with the parameter ``NUM_LLID`` (128 to 256,
240 by default).

Everything visible at the ports and registers is defined in the interface note (Interface of harwich_dss), and we do not
repeat it here.

Units
-----

Data flows from west to east. Descriptors enter the queues, the scheduler and the shaper decide which frame leaves, the
fetch unit reads it into a channel FIFO, and the channel sends it. Grants take a separate path through the GATE queue
into the channels.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules (instances)
     - Clock
     - Macros
   * - decision
     - ``dss_decision`` (``u_decision``), queue manager, free list, pick and pipeline control
     - ``queues_clk``, ``sched_clk``
     - four link banks, head, tail
   * - shaper
     - ``dss_shaper`` (``u_shaper``), sweep, bucket pipelines, channel buckets
     - ``shaper_clk``
     - committed, peak, rate, group
   * - fetch
     - ``dss_fetch`` (``u_fetch``), ``dss_frame_fifo`` (``u_fifo0``, ``u_fifo1``), ``dss_gate_queue``
       (``u_gate_queue``), ``dss_grant_xfer`` (``u_grant0``, ``u_grant1``)
     - ``fetch_clk``, core_clk, tx0_clk, tx1_clk
     - FIFO 0, FIFO 1, grant
   * - channel
     - ``dss_channel_tx`` (``u_chan0``, ``u_chan1``), ``dss_mpcp_time`` (``u_time``), ``dss_time_rx``
       (``u_time_rx0``, ``u_time_rx1``, ``u_time_rx_core``)
     - tx0_clk, tx1_clk, ref_clk
     - none
   * - infrastructure
     - ``dss_clock_reset`` (``u_clock_reset``), ``dss_axi_slave`` (``u_axi``), ``dss_regfile`` (``u_regfile``),
       memory wrappers, clock gate and synchronizers
     - core_clk, axi_clk
     - none

Every macro is reached through its wrapper (``dss_sram_256x64``, ``dss_rf_128x64``, ``dss_rf_64x64``,
``dss_rf_64x64_2clk``), every clock gate through ``dss_clock_gate`` and every level synchronizer through ``dss_sync``.
Each unit gives its cycle-level behaviour in a note of its own:

* Decision pipeline (decision unit),
* Shaper,
* Frame fetch, frame FIFOs and GATE queue (fetch unit),
* Channel transmit and MPCP time (channel unit),
* Clocks, resets and register access (infrastructure).

The Implementation flow note covers the scripts that build the floorplan, clock tree and power grid planned below.

Decision pipeline
-----------------

A decision slot is four core cycles. One decision per slot gives 200 million decisions per second. The most that both
channels can carry is one 64-byte frame every 12.19 tx cycles each (10 frame words and on average 2.19 idle words under
the FEC rule), which is 64.1 million frames per second for the pair. The slot rate is therefore 3.1 times the frame
rate, and the remainder absorbs denied decisions.

Each decision passes four stages of one slot each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - PICK
     - Two-level 16 x 16 round robin over the request vectors: pickable count above zero, hint bits, class of the head
       frame, channel mask and the channel bucket sign. Green requests of any class go ahead of yellow ones, class 0
       is highest within a colour. The pick decrements the LLID's pickable count.
   * - HEAD
     - Read the head macro, then the head slot's link word. The LLID is compared with every older decision in CHARGE
       or COMMIT, and the head slot, next slot and dequeue count come from the youngest match.
   * - CHARGE
     - Read-modify-write of the committed, peak and group buckets and the channel bucket, read and write inside the
       slot. The colour and the allow come from the values read, with the writes of older decisions and of the sweep
       forwarded.
   * - COMMIT
     - On allow, advance the head, update the counts and push a frame job to the channel's fetch queue. On deny,
       restore the pickable count, update the hints and squash every younger decision of the LLID still in flight.

Decision slots alternate between the channels. A channel whose job queue cannot take four more jobs gives its slot to
the other. The hazards of the pipeline are handled as follows.

* The pickable count is kept per LLID in flops as frames queued minus decisions in flight, saturating at 3. A short
  queue is therefore never picked beyond its length, whatever the slot spacing.
* The class flop of an LLID follows its oldest frame not yet in a decision. The class of a new head is stored only in
  that frame's own slot, so after a pick the link word of the next slot is read as well and its class loaded. This
  look-ahead read is part of the link bank budget below. While a green LLID waits for its next class, no yellow
  LLID of that channel is picked, so that green goes first whatever the class.
* A deny squashes the younger decisions of the same LLID, so that the next frame cannot leave ahead of the denied one.
  The squashed frames stay queued and are picked again.

The outcome of every collision visible at the ports is listed in the interface note, section Where requests meet.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit cell
     - Count
     - Use
   * - link bank
     - ``fakeram_256x64``
     - 4
     - descriptor slots and their next pointers, bank chosen by the low two bits of the slot number
   * - head, tail
     - ``fakeregfile_128x64``
     - 2
     - per LLID head slot, dequeue count and group, or tail slot and enqueue count, two LLIDs per word
   * - committed, peak
     - ``fakeregfile_128x64``
     - 2
     - LLID buckets, two LLIDs per word
   * - rate
     - ``fakeram_256x64``
     - 1
     - per LLID configuration, read by the sweep
   * - group
     - ``fakeregfile_64x64``
     - 1
     - per group bucket, rate and burst
   * - FIFO 0, FIFO 1
     - ``fakeregfile_64x64``
     - 2
     - channel frame FIFOs, written on fetch_clk and read on the tx clock
   * - grant
     - ``fakeregfile_64x64``
     - 1
     - pending grants, 32 per channel

The kit's Verilog is not usable as it stands (the register files have the wrong ports, and the RAM ORs a write into the
old word), so simulation uses our own models of the three macros behind the wrappers. Every macro view is typical only.
Signoff derates the macros by 10%, and every figure that rests on them is an estimate.

The store has 1024 slots. Each LLID keeps one empty slot at its tail, so an enqueue writes the descriptor and the next
free slot number into that empty slot in a single write and never rewrites an older slot (the banks have no write mask).
The store therefore holds ``1024 - NUM_LLID`` descriptors. After reset LLID i owns slot i as its empty tail, and slots
``NUM_LLID`` to 1023 are free. Free slots form a LIFO through the same next field, with a small prefetch of free slot
numbers in flops. A slot makes at most four link bank accesses, one in each cycle (enqueue write, look-ahead read, free
list access and head read), so they fit even when all four hit one bank. The decision note (section Link-bank budget)
assigns them to cycles.

The link word holds the frame pointer (address bits 31:4), the length, the class and the next slot number. The head and
tail macros hold two LLIDs per word, each half with a slot number and an 11-bit count, and the head half also the ONU
group. The bit layouts are given in the decision note (Decision pipeline, section Memory words).

Enqueue writes only the tail macro and dequeue only the head macro, each with the half-word mask. The queue length is
the enqueue count minus the dequeue count modulo 2048, which is exact because at most 768 frames are queued. The group
number sits beside the head, so a decision never reads the rate macro.

The committed and peak macros hold two 32-bit buckets per word, the rate macro holds each LLID's table 0 word, and a
group word holds the rate, the burst and the bucket. The shaper note (Shaper, section Memories and words) gives the
layouts.

Each frame in a FIFO is a header word (length and LLID) followed by its data words, as laid out in the fetch note (Frame
fetch, frame FIFOs and GATE queue, section Word layouts). The grant macro holds the grant word exactly as it arrives on
``gate_req_data``.

Shaping arithmetic
------------------

The shaper follows the rules of the interface note, section Shaping. Here we derive its widths and periods.

* **Sweep period.** The rate macro is single-port and gives the sweep three reads in every four cycles. The fourth cycle
  is reserved for table access, so configuration never changes the period. One slot visits three LLIDs, so a period is
  ``ceil(NUM_LLID / 3)`` slots or ``4 * ceil(NUM_LLID / 3)`` core cycles. That is 344 cycles (430 ns) at 256 LLIDs and
  172 cycles (215 ns) at 128. The 64 groups are visited two per slot in the first 32 slots of each period, which fits
  because a period has at least 43 slots.
* **Rate unit.** Rates are in 1/16 byte per sweep period. At 256 LLIDs one unit is 1.163 Mb/s and the 16-bit field
  reaches 76.2 Gb/s, above the 50 Gb/s of the port. 1 Gb/s is exactly 860 units. At 128 LLIDs the unit doubles, and
  software reads the period from ``PARAMS``.
* **Bucket width.** A bucket is a signed byte count with 4 fraction bits in 32 bits. The largest burst is 4095 x 64 =
  262,080 bytes, and the floor is -2048 bytes, so every value lies between -32,768 and 4,193,280 in units of 1/16 byte
  and needs 24 bits. We keep 32 to match the table 2 format.
* **Saturation.** A charge is made only on a bucket that reads zero or more, and a frame is at most 2000 bytes, so in
  operation no bucket goes below -2000 bytes. The floor at -2048 bytes is a guard that keeps the width bounded under any
  configuration. A refill stops at the burst.
* **Channel bucket.** The channel buckets are flops with 8 fraction bits, refilled every core cycle by ``CHn_RATE``/256
  bytes. The reset value 0x400 gives 4 bytes per cycle, or 25.6 Gb/s. The largest value is 65,535 x 256 and the lowest
  -2000 x 256, so 25 signed bits are enough (the shaper keeps 26).
* **Hints.** The sweep sets an LLID's green and yellow hints from its own buckets, but only while its group bucket is
  zero or more, read from 64 group sign bits in flops. A charge updates the hints of its LLID from the new values, and a
  group deny clears them. The channel bucket signs mask the requests of each channel directly.
* **Sweep against CHARGE.** When the sweep reaches an LLID or group that a decision holds in CHARGE, it does not write
  the entry. It hands its refill to the decision, which adds it in its own write, on a deny too. Neither write is lost,
  and no refill is skipped.

Fetch and FIFOs
---------------

A frame job becomes read requests of at most 128 bytes (16 FIFO words). A request is issued only while its channel's
FIFO has room for all of it, and the requests alternate between the channels that can issue one (a frame to read and
room for its next request). Both channels share a pool of 14 skid entries, and each channel has its own width converter, which writes two FIFO
words per 128-bit beat. The return port carries 16 bytes per
core cycle (102.4 Gb/s), twice what the two channels can send.

**Read latency margin.** The FIFO holds 64 words. When a request leaves, up to 48 words are still queued ahead of it,
and the channel needs 48 x 2.56 ns = 123 ns to send them. Against this we count the latency bound of 80 ns (64 core
cycles) and about 19 ns for the registers and the two pointer crossings. That leaves about 24 ns of margin in steady
state, which the fetch note (section Read latency budget) counts step by step. The other channel's returns enter only
through ready-low cycles of the shared pool, at most 15 within one read's latency, which leaves 4 core cycles for
waits on ``fetch_req_ready``.

**Start of a frame.** The 48 words exist only once the FIFO has filled, so a frame's header is released to its channel
no earlier than 64 core cycles after the frame's first request was taken. With an empty FIFO the first four requests are
taken within 7.5 ns of each other, since each takes one of the alternating request cycles. At the release the first
request has returned. The second request's data are needed 17 words after the start word, at least 80 + 8 + 43.5 ns
after the first request. They are in the FIFO by 7.5 + 80 + 8 ns, which leaves 36 ns of margin. From the fifth request
on, the steady-state margin above applies.

**Old returns after a reset.** At most 32 beats per channel, 64 in total, can be outstanding when a reset arrives. Each
of them arrives within 64 counted cycles of its request, and the port takes one beat per cycle. So after a core or
channel reset the fetch unit takes and drops that channel's beats for 64 + 64 = 128 core cycles after release, and
issues no request for it meanwhile.

Channels
--------

Each channel sends one 72-bit word per tx cycle in the format of the interface note, section Channel ports, including
the CRC-8 of the start word and the FEC idle rule. The rule costs a 1518-byte frame (191 words) an average of 41.8 idle
words, so a channel carries at most 20.4 Gb/s of 1518-byte frames and 16.4 Gb/s of 64-byte frames.

The header word of the next frame is read during the last idle word before its start word, because the start word
already carries the LLID in lane 6. A GATE goes ahead of a waiting data frame at a frame boundary. The channel builds
the 64-byte MPCPDU from the grant, the OLT address and ``SYNC_TIME``, and computes the FCS as the words leave.

**Timestamp.** The channel samples its copy of MPCP time a fixed number N of tx cycles before the start word reaches the
port, with N at most 5, and writes the sample plus ``PHY_OFFSET`` plus one tick. We size the correction as follows.

* The sampled value is older than the ref_clk count by the synchronizer lag of 2 to 3 tx cycles (5.12 to 7.68 ns) plus
  at most 1.0 ns of Gray bus skew.
* From the sample to the port, N x 2.56 ns pass, at most 12.8 ns.
* The count therefore moves on for 15.4 to 21.5 ns (at N = 4 or 5) between the value sampled and the port edge.
* Ticks advance on ref_clk edges 12.8 ns and 19.2 ns apart in turn, so any interval shorter than 32 ns holds at most two
  of them. Local time at the port is the sample plus 0, 1 or 2 ticks.
* With one tick added, the stamp is within one tick of local time at the port. Without it the error would reach two
  ticks.

The stamp and the FCS update run in the cycles between the sample and the port, with no extra stage, because the latency
is constant and at most 5 tx cycles. The channel note gives the chosen latency and its own, narrower window.

Underrun counters (release 1.1)
-------------------------------

Release 1.1 counts the frames that a channel cuts because a data word was missing when due (interface note, Packet
buffer read port, Late reads) in ``CNT_UNDERRUN0`` and ``CNT_UNDERRUN1``. The change is an ECO on the routed layout of
release 1.0; the RTL of release 1.1 is the patch ``eco/patches/10-underrun-counters.patch`` on ``rtl/``.

The event arises in the tx domain, in ``dss_channel_tx``: the data state sends the error word because ``data_pending_q``
is low while the frame still has words to send and the channel's copy of the core reset is high. A frame cut by a core
reset goes through the other branch (``core_ok`` low) and a channel reset ends the frame without the error word, so
neither is an underrun. The channel flips ``underrun_toggle_q`` at the edge that registers the error word.

The count is kept where the AXI registers read it, on core_clk in ``dss_regfile``. Underruns of one channel are at
least a frame apart (a cut frame drops its remaining reads, and the next frame needs its header, start word and
reads), so a toggle into a two-flop synchronizer carries each one: a toggle value stays for at least one tx cycle of
2.56 ns, more than two core cycles. ``dss_event_sync`` compares the synchronized toggle with its copy one cycle older and
gives a one-cycle event, which steps the counter on the counters' clock gate (its enable gains both events).

No reset may add or lose a count:

* The toggle is cleared only by the channel's copy of the core reset (``txN_sees_core_rst_n``), never by the channel
  reset, so a tx reset with the toggle at 1 changes nothing on the core side, and a flip just before a tx reset still
  arrives.
* A core reset clears the counters. The channel's copy of it asserts two or three tx edges later and clears the toggle
  one edge after that, which reaches the core side through the synchronizer about 14 ns after the core reset asserted.
  While the core is in reset and for 15 core cycles after release (``hold_q``), the core side takes the synchronized
  toggle into its copy without an event. The core reset is at least one core cycle, so the hold ends at least 20 ns
  after the assertion, after the cleared toggle has arrived. A core reset inside a frame sends the error word with
  ``core_ok`` low, which is not an underrun, and an underrun in the few tx cycles before the copy asserts falls in the
  hold.
* No frame is sent for at least 260 core cycles after a core reset (the tables are cleared first), so no underrun
  falls in the hold after release and none is lost.

The synchronizer stages stay out of the scan chains like the others. The count appears by the fourth core edge after
the tx edge of the error word (the third without a synchronizer delay): two edges of the synchronizer, one for the
event to step the counter, and one more in silicon when the toggle changes close to a core edge.

Descriptor ready of the 1 GHz grade (release 1.2)
--------------------------------------------------

The 1 GHz grade (``harwich_dss_1g``) keeps the west port budgets of release 1.1, which leave -80 ps at 1.0 ns for a
path from a west input to a west output (integration notes, section 1 GHz grade). Release 1.1 has one such path. Its
``desc_ready`` is high while the queues clock gate is closed and the store has room, and a rising ``desc_valid``
pulls it low until the gate has opened, because the edge that takes a descriptor must reach the intake register. The
grade's RTL is release 1.1's with ``grade_1g/patches/40-desc-ready.patch``, which drops ``desc_valid`` from the ready.
Release 1.1 keeps its own ready.

In the grade, ``desc_ready`` is ANDed with ``awake``, the gate request registered on the gated clock, and reads no
input. The queues region still wakes from the gate's enable flop, whose request holds ``desc_valid``, so an offered
descriptor opens the gate for the next edge and is taken at the third edge that samples it, as in release 1.1. The
only visible difference is that ``desc_ready`` is low while the gate is closed. The decision note (section Clock
gating) gives the cycles.

The grade's other patches change no behaviour at the ports or registers. Patches 45 and 46 hold two late handshakes
of the west ports to a final select between sums formed from flops (fetch and decision notes). Patch 50 runs the
functional constraints at 1.0 ns and holds ``scan_en`` at 0 in functional mode, as the chip ties it in operation.

MPCP time
---------

The counter counts 16 ns ticks on ref_clk, adding 1, 0, 1, 0, 0 at successive edges (two ticks every five 6.4 ns
cycles). It wraps after 2^32 ticks (68.7 s). Its Gray code is synchronized by ``dss_time_rx`` into tx0_clk, tx1_clk and
core_clk. A Gray value changes in one bit per tick, so a sample taken during a change decodes to the old or the new
value. The bit-to-bit skew of the bus must stay under 1.0 ns, which the constraints bound and our own script measures on
the routed design.

A load from ``TIME_LOAD`` or a ref reset changes many bits at once, so it is never sent over the Gray bus. The new value
crosses as held data: the Gray bus carries a free tick count, and MPCP time is that count plus a held base. A load
changes only the base, and a ref reset drops a synchronized ready level until every receiver holds. Each receiver holds
its last value until the new one arrives, and the channels start no GATE in the meantime. The channel note gives the
details.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - port, chip PLL
     - 1.25 ns
     - queues, shaper, scheduler, fetch, GATE queue, register file
   * - ``axi_clk``
     - generated on the output of ``u_gate_axi`` from core_clk, ``-edges {1 2 5}``
     - 2.5 ns
     - AXI4-Lite slave
   * - ``tx0_clk``, ``tx1_clk``
     - ports, channel SerDes
     - 2.56 ns
     - channel transmit paths, FIFO read sides, grant receivers
   * - ``ref_clk``
     - port, OLT reference
     - 6.4 ns
     - MPCP time counter

The divider is a clock gate whose enable toggles every core cycle, so the tree builder balances axi_clk against core_clk
through the gate, and the two are timed both ways as synchronous clocks. Every signal from core_clk to axi_clk is
registered on axi_clk or held for two core cycles. The same net leaves the block as ``axi_clk_out``. A divider flop is
not used as a clock source, because the tree builder fails on a generated clock at a flop output.

tx0_clk, tx1_clk and ref_clk are asynchronous to every other clock. Every crossing is one of the following:

* a two-flop ``dss_sync`` of a level signal, including the cross-domain reset copies,
* a Gray-coded FIFO pointer or the MPCP time bus through ``dss_sync``,
* held data qualified by a synchronized toggle (time loads) or by a four-phase handshake (grants),
* quasi-static channel settings, taken by a channel only while its synchronized enable is low and it is idle.

Resets
------

Each domain has its own active-low reset port. ``dss_reset_sync`` asserts the synchronized reset as soon as the port
falls and releases it on the second edge of its clock after the port rises. All other registers use a synchronous reset
or none, because ASAP7 has no scan flop with an asynchronous reset. Every ready output is ANDed with its domain's
synchronized reset, so no port completes a transfer at the first edge of a reset or while the logic behind it is in
reset.

A crossing is reset on both sides when either side is reset. Each side uses a synchronized copy of the other domain's
reset and flushes its own half (FIFO pointers, job queue, grant handshake, time handshake). The regional clock gates
stay open while their region is in reset, because each enable is ORed with the region's reset, so the synchronous resets
act. The fetch region's enable also covers a reset of either channel, so the write side of a FIFO is flushed even when
the block is idle. The axi_clk divider is reset only while both core and axi are in reset, so a reset of one of them
alone keeps axi_clk and ``axi_clk_out`` running.

The port behaviour of each reset is listed in the interface note, section Resets of one domain. Inside the block it
works as follows.

* **core alone.** Every core_clk register is reset, including the register file and the counters. After release the
  units clear their macros, which takes 256 cycles for the largest and ends within 260, and ``desc_ready`` rises when
  all are done (in the 1 GHz grade only while the queues clock gate is open). The channels see the core reset through
  their copy, end a frame in progress with an error character and send idle. The FIFOs are emptied, and grants not yet
  sent are dropped. The fetch unit drops returned beats for 128 cycles after release and issues no reads. The AXI
  slave keeps an accepted access in its own state and answers it with SLVERR, and holds its readies low until the core
  is out of reset. The first descriptor is taken when ``desc_ready`` rises. An AXI access in the first cycle after
  release reads reset values.
* **axi alone.** The AXI slave and its half of the request handshake are reset, and it holds its readies low. The
  register file clears its response toggle, so no access is repeated afterwards. An access already passed to the
  register file may have taken effect. Registers and tables keep their values, and the first access after release is
  taken normally.
* **tx0 alone (likewise tx1).** The channel sends idle and its half of FIFO 0 and of the grant transfer is reset. The
  core side sees the reset through ``core_sees_tx0_rst_n``, empties the write side of FIFO 0, drops the jobs decided for
  channel 0, drops a grant in hand-over, and reports ``channel_in_reset`` so that no decision picks channel 0. Bonded
  LLIDs then use channel 1. Returns for channel 0 are dropped for 128 core cycles after release. The first word after
  release is idle, and the next frame for channel 0 is sent complete. Channel 1 is not affected.
* **ref alone.** MPCP time restarts at 0 and holds it for the two edges of its synchronizer after release. The new value
  reaches tx0, tx1 and core as held data, each receiver keeps its last value until then, and no GATE starts meanwhile.
  The register file clears its time load handshake, and a ``TIME_LOAD`` write made during the reset is dropped. Time
  then counts from 0 in the usual pattern.

Modes
-----

The block has two timing modes, with one SDC each.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - Clocks
     - Ports
   * - ``func``
     - 0, free
     - as in the clock table
     - 550 ps in and 500 ps out on the west edge, 1.1 ns out on the channels, 1.25 ns both ways on AXI, against the
       mean clock arrival
   * - ``shift``
     - 1, free
     - every clock port at 10 ns, no divided clock
     - 3.0 ns in and out at every port

In test mode every clock gate is open, so axi_clk equals core_clk and the shift SDC defines no generated clock. The
synchronized resets are taken from the ports directly. Every flop except the reset synchronizers becomes an ASAP7 SDFH
scan flop, swapped and stitched by our own script after placement. Each of the 12 chains stays within one clock domain.
Chains 0 to 8 are on core_clk with axi_clk, 9 on tx0_clk, 10 on tx1_clk and 11 on ref_clk, each about 1,000 flops. No
chain ends on the first stage of a synchronizer. The clock gates take ``scan_en`` on their test enable.

The ``shift`` mode covers the capture cycle as well. Only test_mode is held by case analysis, so the shift paths into
``SI`` and the capture paths into ``D`` are timed together at 100 MHz, with the axi_clk flops on core_clk through the
open divider gate. On the routed layout hold is met at FF with capture included. The worst ``D`` endpoint has +15.5 ps
(``axi_awaddr[3]`` into ``u_axi``), the worst register-to-register ``D`` path +19.5 ps (a Gray synchronizer stage on
core_clk), and core_clk into the axi_clk flops +37 ps, so capture needs no hold repair of its own.

Two exceptions of the test mode place a rule on the test program:

* A reset port changes only while the clocks are stopped, because the reset ports have no hold check in either mode.
  With that exception lifted, every ``D`` and macro input still meets hold at FF (+44.9 ps at the axi_clk divider
  flop). Only removal at the reset synchronizers misses, by up to 10.6 ps, and test_mode bypasses those flops.
* In capture one clock domain is pulsed at a time, because the paths between core_clk, tx0_clk, tx1_clk and ref_clk
  have no hold check.

Clock tree
----------

core_clk enters at the middle of the south edge and runs as a planned trunk of two buffers to the die centre, 62 um
away. The four regional gates (queues, shaper, scheduler, fetch) and the axi_clk divider are placed at the end of the
trunk for global placement, so that their enable logic is drawn to the centre. The tree builder then moves each gate
towards its sinks (the queues and scheduler gates by about 50 um to the west), so a gate is reached through the first
levels of the tree and not straight from the trunk. The GATE queue, the register file, the axi_clk divider, the reset
logic, the four enable flops and some registers of the grant and fetch paths are on the ungated branch. tx0_clk and
tx1_clk enter on the east edge beside their channel ports, and ref_clk on the south edge next to the MPCP time
counter.

The requirements allow 350 ps of insertion delay (420 ps on axi_clk) and 80 ps of skew in every domain. We share the
core_clk delay out as follows. The farthest sink from the centre is about 112 um away. The measured figures are the
trunk report's at the slow corner on the final layout of sign-off run S6, each from the worst branch for its segment,
so they do not add up to the total.

.. list-table::
   :header-rows: 1

   * - Segment
     - core_clk budget
     - core_clk measured
     - axi_clk budget
     - axi_clk measured
   * - port to trunk end
     - 120 ps
     - 68.8 ps
     - 120 ps
     - 68.8 ps
   * - trunk end to the gate output
     - 40 ps
     - 85.0 ps (scheduler)
     - 40 ps
     - 81.5 ps
   * - tree below the gate
     - 150 ps
     - 168.7 ps (shaper)
     - 150 ps
     - 102.4 ps
   * - margin
     - 40 ps
     - 71.2 ps
     - 110 ps
     - 167.3 ps
   * - total
     - 350 ps
     - 278.8 ps
     - 420 ps
     - 252.7 ps

The gate segment is over its budget because the gates no longer sit at the trunk end. The shaper's tree is over because
its gate is reached first (99.9 ps) and the tree builder balances the rest below it. The total keeps 71 ps of
margin.

All five branches at the trunk end are balanced as one tree, so the 80 ps skew limit holds across the regions and
between core_clk and axi_clk. At the slow corner the skew is 40.8 ps on core_clk, 12.0 ps on axi_clk, 3.7 ps on
tx0_clk, 13.7 ps on tx1_clk and 3.2 ps on ref_clk (run S6). The tx and ref trees are small and have no gates, so they meet the
limits with more room.

**Macro clock leaves.** Each macro clock pin hangs on a leaf buffer of its own, fed from the net of the register leaf
driver nearest to it and placed beside that driver. At first the leaf was a copy of that driver. The 869 registers of
the ungated branch arrived within 11 ps of each other (237.7 to 248.9 ps), but the GATE queue's neighbour drives a few
flops and is a ``BUFx4``, so its copy drove the macro's two 25 fF clock pins with 114 ps of slew and clocked it at
299.2 ps. That one macro set the branch's 61.4 ps and the core_clk skew, and the rate macro (287.3 ps) and the channel
FIFOs' read clocks were late for the same reason. Every macro leaf is now a ``BUFx12f`` (``MACRO_CLOCK_BUFFER``). On
the same netlist this took the core_clk skew to 40.8 ps and the tx0_clk and tx1_clk skew to 3.7 and 13.7 ps, and
setup slack rose by 3 ps. Alone it cost about 1 ps of hold at the fast corner, which the post-route ECO repairs.

**Trunk report.** ``make trunk-report`` reads a saved stage (``TRUNK_STAGE``, 4_cts by default, 6_final under ``make
signoff``) with extracted parasitics on the final stage and estimated ones before it. It runs once at the slow and once
at the fast corner, each in a session of its own, because with both loaded the divided clock would take the slow
latency up to its gate at the fast corner too. For each branch (the four regional gates, the ungated branch, axi_clk
behind its divider, tx0_clk, tx1_clk and ref_clk) it gives the arrival at the gate's clock input and output, the number
of sinks, their earliest, mean and latest insertion delay, the skew within the branch and the largest difference to a
sink of another branch of the same port. It names the earliest and latest sink of each branch, and gives the latency at
the trunk end and a verdict for each domain. The limits are judged at the slow corner only. The target fails when a
limit is missed, when a branch, gate or the trunk end cannot be found, when an arrival cannot be read, or when either
session fails. It was seen to fail on the placed stage (3_place), which has no trunk, and on the final layout with the
skew limit set to 60 ps (``TRUNK_MAX_SKEW``) on the layout of run S4, against its 61.4 ps on core_clk.

**Gate enables.** An enable flop clocked at its gate would run about 150 ps ahead of the gated flops that feed it, which
breaks the skew limit. Each enable flop is therefore an ordinary balanced sink, with no logic after it and its inputs
registered in the regions. The enable flops stay near the die centre while the tree builder moves the gates towards
their sinks, which adds up to about 60 um of wire to an enable path. The enable flop's launch clock arrives up to 150 ps
after the gate's capture clock, plus up to 80 ps of skew. From 1250 ps we take 37.5 ps of setup uncertainty, those 230
ps, about 60 ps of clock-to-output and about 50 ps of gate setup, which leaves about 870 ps on the enable path. Hold at
the gate is easy for the same reason, because the launch is late.

Floorplan
---------

**Area and outline.** The plan estimated 7,000 um2 of standard cells with scan. The macros take 5,571 um2 (five
``fakeram_256x64`` of 16.72 x 42.0 um, four ``fakeregfile_128x64`` of 8.36 x 33.6 um and four ``fakeregfile_64x64`` of
8.36 x 28.0 um). The outline was fixed once, at RTL freeze, from the frozen netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis
     - 7,162 um2
   * - Growth of the scan swap (flops to scan flops, synchronizers excluded)
     - 733 um2
   * - Macros
     - 5,571 um2
   * - Core at 54% starting utilization
     - 13,466 / 0.54 = 24,937 um2
   * - Core height, sqrt(24,937 / 1.5) rounded to 0.27 um rows
     - 129.06 um (478 rows)
   * - Core width, 1.5 x height rounded to 0.054 um sites
     - 193.59 um (3,585 sites)
   * - Die, with 30 sites at each side and 4 rows at top and bottom
     - 196.83 x 131.22 um, 25,828 um2

Both ratios are 3:2 within the grid's rounding, and the die lies under the locked goal of 25,850 um2. These numbers
stand in the flow settings. A later netlist is placed in the same outline, and the floorplan check fails it when its
starting utilization leaves 54% +- 2.

**Macro rows.** Every macro has its pins on one side edge on M4 and faces its logic (R0 with the pins to the west, or MY
with the pins to the east). None is rotated by 90 degrees. A row under 14 um long gets no tap cells, so a channel
between facing macros is either at least 10 um wide and blocked for placement, or at least 18 um wide, which leaves 14
um of rows between 2 um halos.

* South edge, west to east. The four link banks stand as two back-to-back pairs (R0 then MY), followed by the rate macro
  (R0). An 18 um channel lies west of the first pair, one between the pairs and one between the second pair and the rate
  macro. The row takes 5 x 16.72 + 3 x 18 = 137.6 um of the 187 um width.
* North edge, west to east. The head and tail macros (R0, MY) over the queues, then the committed and peak macros (R0,
  MY) and the group macro (R0) over the shaper. With three 18 um channels the row takes 5 x 8.36 + 3 x 18 = 95.8 um.
* East third. The FIFO 0, grant and FIFO 1 macros stand in one column with their pins facing west into the fetch logic,
  FIFO 0 at the south end beside the channel 0 ports and FIFO 1 at the north end beside channel 1. The column reaches
  down beside the rate macro, so an 18 um channel separates the two. That puts the column at x = 155.6 um and leaves
  23 um between it and the east edge for the channel logic.

The scheduler sits in the middle band between the rows, which is 125 - 42.0 - 33.6 = 49.4 um tall, between the queues to
the west and the shaper to the east.

**Pins.** The 592 signal ports are placed by edge as in the top-level port list.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Length per pin
   * - west
     - descriptors, packet buffer reads, grants
     - 306
     - 0.41 um
   * - east
     - both channels with their clocks and resets
     - 148
     - 0.84 um
   * - north
     - AXI4-Lite, ``axi_clk_out``, ``axi_rst_n``
     - 108
     - 1.73 um
   * - south
     - core_clk, ref_clk, their resets, test and scan
     - 30
     - 6.2 um

The densest edge needs one pin every 0.41 um, which is one in eight M4 tracks (0.048 um pitch), so the west pins fit on
M4 and M6 with room to spare. Signal routing uses M1 to M7. M8 and M9 carry the power grid, and the M9 straps are the
block's supply pins.

Power
-----

**Static IR drop.** The limit is 3% per rail, which is 18.9 mV at the 0.63 V of the slow corner. The block is flat, so
the whole budget is ours. The macros draw 34 mW in total (5 x 2 mW single-port and 8 x 3 mW two-port), which is 54 mA. A
two-port macro takes 4.8 mA and a single-port macro 3.2 mA, fed through its M4 supply stripes. The platform's layer RC
settings give one cut of each via level from M4 to M9 a total of 46.3 ohm (V4 and V5 at 11.8 ohm, V6 and V7 at 8.2 ohm,
V8 at 6.3 ohm). To keep a macro's own via drop under a third of the budget (6.3 mV), every via level above a two-port
macro needs at least 36 cuts per rail, and above a single-port macro at least 24. The wide M8 and M9 straps carry many
cuts per crossing, so the count that matters is the M4 to M5 level, one cut where an M5 strap crosses a supply stripe. A
``fakeram_256x64`` has 56 stripes per rail and a ``fakeregfile_128x64`` has 45, so one M5 strap per rail across each is
enough. A ``fakeregfile_64x64`` has only 19 or 20, so it needs two straps per rail across it. The other two thirds of
the budget are left for the straps and the cell rows. The cell current comes from the activity of the sustained workload
run.

**Idle power.** Idle standard-cell power must stay under 15% of the sustained figure. With the queues empty the queues,
scheduler and fetch gates close. The shaper gate closes once a full sweep has changed nothing, which happens when every
bucket has reached its burst. In the channels the GATE and FCS logic is gated while only idle words are sent. What stays
clocked is the ungated core branch, the axi_clk domain, the channel idle path and the MPCP time logic. The idle run of
the testbench gives the activity for that figure.

Reference model
---------------

The reference model in ``model/`` is written from this note and the interface note. It encodes the channel words,
applies the FEC idle rule, builds GATE frames with their FCS, counts MPCP time and does the bucket arithmetic. Its
scheduler works at the level of decision slots with the pick, the hints, the sweep and the group and channel buckets,
and predicts the bytes each LLID sends in a window for a given configuration and load. It writes the test inputs of
the testbench into ``tests/cases``, whose own note lists the shaping scenarios. ``python3 -m pytest model`` checks the
model against worked examples.
