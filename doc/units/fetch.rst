Frame fetch, frame FIFOs and GATE queue
=======================================

The fetch unit turns each frame job of the decision unit into packet-buffer reads and steers the returned data into
one frame FIFO per channel. The GATE queue holds the grants of the bandwidth allocator and hands them one at a time
to each channel. Four modules make up the unit.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Clock
     - Contents
   * - ``dss_fetch``
     - ``u_fetch``
     - ``fetch_clk``, job input stage on ``core_clk``
     - job queues, read requests, shared skid pool, width converters, header release, flush after reset
   * - ``dss_frame_fifo``
     - ``u_fifo0``, ``u_fifo1``
     - ``fetch_clk`` to ``tx0_clk`` or ``tx1_clk``
     - 64-word FIFO on one ``dss_rf_64x64_2clk``, Gray pointers through ``dss_sync``
   * - ``dss_gate_queue``
     - ``u_gate_queue``
     - ``core_clk``, ungated
     - two 32-grant rings in one ``dss_rf_64x64``
   * - ``dss_grant_xfer``
     - ``u_grant0``, ``u_grant1``
     - ``core_clk`` to ``tx0_clk`` or ``tx1_clk``
     - one grant held behind a four-phase handshake

Frame path
----------

Job queue
~~~~~~~~~

A job (channel, LLID, pointer, length) is first registered on the ungated ``core_clk``. The decision unit sends a job
with no warning, and the fetch gate opens only in the cycle after ``fetch_busy`` rises, so the job is taken from this
stage one cycle later. Each channel then has an 8-entry job queue. ``job_room[c]`` is registered and high while the
queue, counting the job in the input stage and the one on ``job_valid``, holds 4 jobs or fewer, so at least 4 more fit.

Read requests
~~~~~~~~~~~~~

A channel loads the oldest job into its current-frame registers and reads it as requests of 128 bytes at
``pointer``, ``pointer + 128`` and so on, with a shorter last request. A request of n bytes fills ceil(n/8) FIFO
words, plus the header word for the first request of a frame. It is issued only when those words fit in the FIFO
beside every word already allocated to earlier requests. The channel's allocation counter is compared with the
FIFO read pointer synchronized into ``fetch_clk``.

Both channels share one request register. When both have an eligible request they take turns. A request whose
channel enters reset before the packet buffer takes it is withdrawn.

Returns and width conversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both channels share a pool of 14 entries of 128 bits, and each channel has a width converter. Every beat is written
into the lowest free entry, and each channel keeps the indices of its kept beats in arrival order. The converter
writes the header word of a frame and then two FIFO words per beat, one per cycle, with the lower half first, and frees
the entry after its second word. A request with an odd word count ends on the lower half of its last beat.
``fetch_rsp_ready`` is registered and high while the pool will have a free entry, because the channel of the next
beat is not known in advance. A channel reset frees the entries of that channel.

Ready falls only when one channel's returns come faster than its converter drains them, one beat in two cycles, and
the pool is full. Those cycles do not count towards the other channel's read latency. The cycle model
``model/pool_bound.py`` (a channel's whole 64-word allowance returned as fast as ready allows, with new requests as
its tx side frees room) gives at most 15 ready-low cycles within 64 counted cycles for 14 entries, 21 for 12 and 42
for the five-beat buffers per channel that the unit had; ``model/test_pool_bound.py`` checks the first and the last.
The model leaves out the other channel's older beats in the pool and the header words.

A beat for a channel with no beats outstanding is discarded, so a stray return cannot shift the frame data. A
request taken at the same edge counts as outstanding, so the first beat of a read with zero latency is kept. The skid
buffer's data registers load every beat of their channel and only the write pointer follows the kept ones, so the
request handshake reaches the pointer and the count but not the 128-bit enables.
In the 1 GHz grade (``grade_1g/patches/45-fetch-outstanding.patch``) the count of outstanding beats takes one of three
sums formed from flops, with and without a taken request and a kept beat, and the two handshakes, which arrive 550 ps
after the clock, only select one. The sums are kept apart in synthesis, which would otherwise build one adder with
the handshakes on its carry (-82.8 ps at placement, run P2). The count is the same in every cycle.

``fetch_rsp_data`` reaches both skid buffers through 128 AND gates with ``fetch_rsp_valid``, so the bus is zero
between beats. The interface allows any value on the bus while valid is low, and each bit fans out to ten skid
entries, so the random data that the testbench leaves on the idle bus cost about 0.3 mW of buffers in the idle run.
The gates are library cells (``g_rsp_isolate``), because synthesis may drop plain logic whose output is only read
while valid is high.

Word layouts
~~~~~~~~~~~~

Each frame occupies one header word followed by ceil(L/8) data words, where L is the frame length in bytes.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - header
     - 10:0
     - frame length in bytes (64 to 2000)
   * -
     - 23:16
     - LLID
   * -
     - 15:11, 63:24
     - zero
   * - data
     - 8k+7:8k
     - frame byte 8w+k of data word w, so byte 0 of the frame is in bits 7:0 of the first data word. Bytes past
       the frame length in the last word carry whatever the packet buffer returned

Read latency budget
~~~~~~~~~~~~~~~~~~~

In steady state a channel issues its next 128-byte request as soon as 16 words of room open up. At that moment up to
48 words are allocated ahead of the request, and the channel needs 48 x 2.56 ns = 122.9 ns to send them. The request
must be written and published before then.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (ns)
   * - read pointer into ``fetch_clk`` (Gray register, two flops, decode register)
     - 6.3
   * - request register and port
     - 1.3
   * - packet-buffer latency, 64 core cycles
     - 80.0
   * - first word from the skid buffer into the FIFO
     - 1.3
   * - published pointer and its Gray register
     - 2.5
   * - into the tx clock (two flops, decode register)
     - 7.7
   * - total
     - 99.1

This leaves 23.8 ns (19 core cycles) for ready-low cycles and for waits on ``fetch_req_ready``: 15 for the first,
by the model above, and 4 (5 ns) for the second, the allowance that the interface note gives. Later words of the
request arrive at one per 1.25 ns and are needed at one per 2.56 ns, so the first word is the critical one. With
256-byte requests only 32 words (81.9 ns) would be ahead of a request, which does not cover the latency.

Header release
~~~~~~~~~~~~~~

The steady-state budget does not hold at the start of a frame, when the FIFO is empty. Each channel therefore keeps
a record per frame, from its first read to its release. The record holds the time of that first read and, once the
header word is written, the header's FIFO position. The oldest frame whose 64 cycles have not yet passed holds the
published write pointer at its header. The frame after it cannot be published earlier in any case, because its
header lies behind.

The release timer counts only cycles with ``fetch_rsp_ready`` high, exactly as the read latency is counted, so every
read issued before the release has returned by then. A first version counted every core cycle, and the testbench
found an underrun at word 0 of a frame whose first beats had been held back by ready-low cycles. Later requests of the
frame leave at most a few cycles after the first, and their words are needed 41 ns (16 words) apart, so they are in
time.

The release costs nothing in steady state, because the next frame's first read leaves about 48 words before its
header is needed. In the testbench with every beat at the latency bound, a channel waited only for the first frame
after idle.

Frame FIFO crossing
~~~~~~~~~~~~~~~~~~~

The write side keeps two pointers. Words are written at ``wr_ptr``, and the channel sees only the published pointer,
which follows ``wr_ptr`` one step per ``fetch_clk`` cycle and stops at ``wr_hold_ptr`` while ``wr_hold`` is high.
Stepping by one keeps the Gray bus to one bit change per cycle, also when a held header is released with many words
behind it. The published pointer goes through a Gray register (``publish_gray_q``) and ``u_sync_write_ptr`` into the
tx clock. The read pointer comes back through ``rd_gray_q`` and ``u_sync_read_ptr``. ``fifo_words`` is the
synchronized write pointer minus the read pointer. It drops as soon as a word is read, and a read while it is zero is
ignored.

Resets and flush
----------------

Each half of a crossing is reset when either side is reset. The write side of FIFO c and the fetch state of channel
c use ``core_rst_n_sync & core_sees_txc_rst_n``. The read side uses ``txc_rst_n_sync & txc_sees_core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Event
     - Fetch and FIFO write side
     - FIFO read side and hand-over
   * - core reset
     - Jobs, requests, skid buffers and records of both channels are cleared and ready is low. For 128 cycles
       after release every return is taken and discarded and no request is issued
     - FIFOs emptied, grants in the rings and in hand-over dropped
   * - channel c reset
     - Jobs, a request not yet taken, the skid buffer and the records of channel c are cleared. Returns for c are
       discarded from the start of the reset until 128 cycles after release. Ready stays high, and the other
       channel carries on
     - FIFO c emptied, a grant in hand-over to c dropped. Grants queued for c are kept

The 128 cycles cover 64 cycles of latency plus up to 64 old beats of both channels queued on the one return port.
``channel_in_reset[c]`` is high while channel c is in reset or in this window, and the decision unit picks nothing for
c meanwhile. A job that arrives for c in that time is dropped.

Two details keep the Gray buses clean across a reset:

- The write side clears its published pointer only 8 ``fetch_clk`` cycles into its reset, and keeps the fetch gate
  open until then. After a core reset the tx side enters reset within 3 tx cycles (7.7 ns), so the pointer jump
  happens while the tx side is in reset. The read pointer may jump while the write side is still running after a
  tx reset. The write side can then issue one extra request for that channel, whose returns the flush discards.
- After its own reset the read side shows no words until it has seen the published pointer at zero. The write side
  may clear that pointer after a short tx reset has already ended.

Each reset port must stay low for at least two cycles of the slower clock of every crossing it affects (5.12 ns for
core and tx), so that the other side's synchronizer sees it.

Clock enable
------------

``fetch_busy`` is the OR of ``job_valid``, a request on the port, and per channel any job, current frame, tracked
request, frame record, outstanding beat, pool entry, flush window or FIFO write side that is still flushing or
publishing. The clock and reset unit adds both channel resets as seen on core_clk, so the fetch region is clocked
through a channel reset while its gate was closed, and ``fetch_busy`` keeps it clocked for the flush after release.
Every legal return arrives while a read is outstanding, so the region is clocked whenever a beat can come.

GATE queue and hand-over
------------------------

The grant port writes grant words into one ``dss_rf_64x64``, at ``{channel, index[4:0]}``, so each channel has a
ring of 32 entries. ``gate_req_ready`` is registered and low while either ring would be full after the current
cycle, because the channel of the next grant is not known. ``event_grant_accepted`` pulses one cycle after each
grant is taken.

When a channel's hand-over is free, the queue reads that channel's oldest grant, taking turns when both channels are
waiting, and loads it into ``dss_grant_xfer`` in the next cycle. The hand-over is a four-phase handshake. The core
side raises ``request_q`` with the grant held in ``held_data_q``, and the tx side registers the grant when the
synchronized request rises and shows ``grant_valid``. On ``grant_take`` the tx side raises its acknowledge, and
both levels then fall in turn. A reset on either side can only lower a level, which the other side takes as a
withdrawal, never as a new grant. The channel takes a grant with the decision that starts its GATE, and the hand-over
offers the next one from the 7th or 8th tx edge after the GATE's start word (channel note), inside a GATE frame with
its idle words (12 tx cycles, 30.7 ns).

The two 64-bit data registers of a hand-over are clocked only when they load. ``u_gate_held`` opens on
``load & load_ready`` and ``u_gate_grant`` in the tx cycle that takes the grant, and both take ``test_enable``
(``test_mode`` or ``scan_en``).

Ports
-----

.. list-table:: dss_fetch
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``core_clk``
     - in
     - ``fetch_clk``, and the ungated ``core_clk`` for the job input stage
   * - ``rst_n``, ``channel_rst_n[1:0]``
     - in
     - ``core_rst_n_sync`` and ``{core_sees_tx1_rst_n, core_sees_tx0_rst_n}``
   * - ``job_valid``, ``job_channel``, ``job_llid[7:0]``, ``job_pointer[31:0]``, ``job_length[10:0]``
     - in
     - frame job, one cycle, from the decision unit. Pointer bits 3:0 are ignored
   * - ``job_room[1:0]``, ``channel_in_reset[1:0]``
     - out
     - 4 more jobs fit, and channel in reset or flush
   * - ``fetch_req_*``, ``fetch_rsp_*``
     - out, in
     - packet-buffer ports of the top level. ``fetch_rsp_ready`` still needs the AND with ``core_rst_n_sync``
   * - ``fifo_wr_en[1:0]``, ``fifo_wr_data[1:0][63:0]``, ``fifo_wr_hold[1:0]``, ``fifo_wr_hold_ptr[1:0][6:0]``
     - out
     - FIFO write sides, element c to ``u_fifo<c>``
   * - ``fifo_wr_ptr[1:0][6:0]``, ``fifo_wr_read_ptr[1:0][6:0]``, ``fifo_wr_busy[1:0]``
     - in
     - from ``u_fifo<c>``
   * - ``fetch_busy``
     - out
     - fetch region enable request

.. list-table:: dss_frame_fifo
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``wr_clk``, ``wr_rst_n``, ``wr_sees_rd_rst_n``
     - in
     - ``fetch_clk``, ``core_rst_n_sync``, ``core_sees_txc_rst_n``
   * - ``wr_en``, ``wr_data[63:0]``
     - in
     - word written at ``wr_ptr``
   * - ``wr_hold``, ``wr_hold_ptr[6:0]``
     - in
     - the published pointer does not pass ``wr_hold_ptr`` while ``wr_hold`` is high
   * - ``wr_ptr[6:0]``, ``wr_read_ptr[6:0]``, ``wr_busy``
     - out
     - next write position, read pointer as seen on ``fetch_clk``, flush or publish still running
   * - ``rd_clk``, ``rd_rst_n``, ``rd_sees_wr_rst_n``
     - in
     - ``txc_clk``, ``txc_rst_n_sync``, ``txc_sees_core_rst_n``
   * - ``fifo_rd_en``, ``fifo_rd_data[63:0]``, ``fifo_words[6:0]``
     - in, out, out
     - read interface of the channel. Data comes the cycle after the read

.. list-table:: dss_gate_queue and dss_grant_xfer
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and ``core_rst_n_sync`` of the queue
   * - ``gate_req_valid``, ``gate_req_ready``, ``gate_req_data[63:0]``, ``event_grant_accepted``
     - in, out, in, out
     - grant port and counter event of the queue. ``gate_req_ready`` still needs the AND with ``core_rst_n_sync``
   * - ``grant_load[1:0]``, ``grant_load_data[63:0]``, ``grant_load_ready[1:0]``
     - out, out, in
     - from the queue to ``load``, ``load_data`` and ``load_ready`` of ``u_grant<c>``
   * - ``core_clk``, ``core_rst_n``, ``core_sees_tx_rst_n``
     - in
     - ``core_clk``, ``core_rst_n_sync`` and ``core_sees_txc_rst_n`` of a hand-over
   * - ``test_enable``
     - in
     - ``test_mode`` or ``scan_en`` for the two data clock gates of a hand-over
   * - ``tx_clk``, ``tx_rst_n``, ``tx_sees_core_rst_n``
     - in
     - ``txc_clk``, ``txc_rst_n_sync`` and ``txc_sees_core_rst_n`` of a hand-over
   * - ``grant_valid``, ``grant_data[63:0]``, ``grant_take``
     - out, out, in
     - hand-over to the channel, registered on the tx clock

Constraints
-----------

- Each FIFO has two 7-bit Gray buses whose bit-to-bit skew must stay under 1.0 ns. One runs from
  ``u_fifo<c>/publish_gray_q`` to ``u_fifo<c>/u_sync_write_ptr/stage1_q``, the other from ``u_fifo<c>/rd_gray_q``
  to ``u_fifo<c>/u_sync_read_ptr/stage1_q``.
- The grant word in ``u_grant<c>/held_data_q`` is stable for two tx cycles before ``u_grant<c>/grant_data_q``
  samples it, so a maximum delay of one tx period (2.56 ns) is enough on that path.
- ``u_grant<c>/request_q`` and ``acknowledge_q`` enter the synchronizers ``u_sync_request`` and
  ``u_sync_acknowledge``.
- The FIFO macro is written on ``fetch_clk`` and read on the tx clock. A word is read at least three tx cycles after
  its write, through the pointer crossing.

Review items
------------

.. list-table::
   :header-rows: 1

   * - Item
     - How it is handled
     - Covered by
   * - Plan review, finding 5 (reset on one side of a crossing)
     - Both halves of every FIFO and hand-over reset together, old returns are discarded for 128 cycles, the Gray
       pointers jump only while the other side is in reset or is waiting for zero, and a reset can only withdraw a
       grant
     - tx0 reset and core reset with reads outstanding, grant in hand-over at a tx0 reset
   * - Plan review, finding 9 (FIFO hides too little latency)
     - 128-byte requests, a 14-entry skid pool shared by the channels, requests alternated between channels, budget above
     - 1518-byte frames with every beat at 64 cycles
   * - Plan review, finding 13 (header read too late)
     - The header word is written ahead of each frame's data, so the channel can read it during the last idle word
     - every frame of every run
   * - Second review, case 1 (old returns taken as new data)
     - No reads and discarded returns for 128 cycles after a core or channel reset
     - tx0 reset and core reset with reads outstanding, old beats delivered after release
   * - Second review, case 2 (underrun at frame start)
     - Header release 64 counted cycles after the frame's first read
     - latency varied per request from 1 to 64 cycles
   * - Second review, case 5 (channel reset with the fetch gate closed)
     - Channel resets open the fetch gate, and ``fetch_busy`` covers the flush
     - tx1 reset while idle with the fetch clock stopped, and a 6 ns tx0 reset while idle

Verification
------------

We checked the four modules together in a unit testbench, with the real clock and reset unit, the
``fakeregfile_64x64`` model and a behavioural clock gate. It has a job source, a packet-buffer model, two channel
readers and two grant takers. The packet-buffer model is not reset with the block. It returns each channel's beats in
order, counts latency only in cycles with ready high, and delivers every beat within 64 such cycles. It draws a
latency from 1 to 64 cycles per request and sends a request's beats either back to back or one every two cycles.
Each reader behaves as a transmit path. It reads the header in the last idle word, reads one data word in every
following cycle with no pause, and waits out the idle words of the FEC rule. Then it checks the header, every frame
byte and the time from the first read to the header, and counts underruns. Tx1 runs at 2.586 ns, unrelated to tx0.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 60 frames per channel, 64 to 2000 bytes, latency 1 to 64 per request
     - all frames and bytes correct, no underrun
   * - 40 frames of 1518 bytes per channel, every beat at 64 cycles
     - no underrun. A channel waits only for the first frame after idle, 30 to 52 of about 9300 tx cycles
   * - 80 frames of 64 to 72 bytes per channel
     - correct
   * - tx0 reset (30 ns) with 12 or more beats outstanding, channel 1 busy
     - channel 1 unaffected, channel 0 correct from its next frame
   * - core reset (30 ns) with reads outstanding on both channels
     - old beats discarded, both channels correct afterwards
   * - tx1 reset (30 ns) and tx0 reset (6 ns) while idle, fetch clock stopped, FIFO pointers not zero
     - no frame read, FIFO empty on both sides
   * - 3 grants for channel 0, a tx0 reset with the first in hand-over
     - the first is dropped and the other two arrive in order
   * - grants with the takers stopped, then resumed
     - ready falls when one ring holds 32 grants, all grants arrive in order, one event each
   * - every control output checked for unknown values after reset (four-state run)
     - none
   * - 20 seeds in each return mode (Verilator) and 6 seeds (four-state simulator)
     - all pass

Every check was seen to fail on a bad input. A flipped bit in one beat and a latency of 160 cycles made the testbench
fail, and so did each of these changes to the RTL: no reset of the release timer, a release after 16 cycles, a flush
of 8 cycles, a two-entry skid buffer, no write-side reset on a channel reset, no wait for zero on the read side, a ring
limit of 33, and no hand-over flush on a channel reset.

Lint with ``verilator --lint-only -Wall`` is clean for each module. Not checked here: the unit with the real decision
unit and channels, timing and area after synthesis, the Gray bus skew, and scan.
