Testbench
=========

The testbench ``harwich_dss_tb`` places ``harwich_dss`` as ``dut`` among models of its neighbours and checks every
output in every cycle in which the interface note (Interface of harwich_dss) defines it. It was written from that note
alone. It builds in Verilator (``--binary --timing``) and in the simulator, reads nothing but ``tests/cases``, and
runs once for each plusarg ``+test=NAME``. A run ends with ``BENCH PASS`` when no check failed, and with
``BENCH FAIL`` otherwise. Every run has its own watchdog.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/harwich_dss_tb.sv``
     - the design and the components below, table access, traffic helpers, the twelve runs and the cases
   * - ``tb/tb_pkg.sv``
     - register map, frame and grant records, and the class ``bench`` with the scoreboard, the packet-buffer
       content, both CRCs and the MPCP time model
   * - ``tb/tb_clock_reset.sv``
     - the four clocks and the five reset ports
   * - ``tb/tb_desc_source.sv``, ``tb/tb_grant_source.sv``
     - descriptor and grant sources
   * - ``tb/tb_packet_buffer.sv``
     - packet buffer on the read port
   * - ``tb/tb_axi_master.sv``
     - AXI4-Lite master on ``axi_clk_out``
   * - ``tb/tb_channel_monitor.sv``
     - one monitor per channel
   * - ``tb/tb_scoreboard.sv``
     - handshakes on the west ports, read requests and the readies during resets
   * - ``tb/tb_mpcp_time.sv``
     - feeds ``ref_clk`` edges and ``ref_rst_n`` to the MPCP time model
   * - ``tb/tb_gate_checker.sv``
     - edge counts of the clock gates and the gate checks
   * - ``tb/harwich_dss_gate_tb.sv``
     - the gate bench, the main bench with a probe bound to every clock gate cell
   * - ``tb/tb_reset_timing.sv``
     - the exact edges after resets and time loads, counted from the clock and reset ports

Stimulus
--------

The core clock takes its period from ``+period_ns`` (1.25 ns by default). The tx clocks run at 2.56 ns and
``ref_clk`` at 6.4 ns, each with its own fixed offset. A reset port changes a quarter period after a falling edge of
its own clock, so we know which rising edge saw it first.

The descriptor and grant sources hold valid and data until the word is taken, also across a reset of the block. Every
descriptor has its own pointer with random bits 3:0, and the ignored fields of descriptors and grants are random.

The packet buffer needs no storage, because the byte at address ``a`` is a fixed function of ``a``. The monitors use
the same function for the expected frame bytes. Bytes past the request length in the last beat are random. Each request
gets one latency (fixed, drawn from 1 to 64 cycles, or alternately 16 and 64 cycles on each channel), which its last
beat takes when nothing is in the way. Beats return one per cycle in request order, so the beats of one channel stay
in order and the two channels interleave. A beat is released early enough that it is taken within 64 cycles behind
the beats ahead of it, counting only cycles with ``fetch_rsp_ready`` high. The packet buffer is never reset, so data
requested before a reset arrives after it. For the underrun case the bench can name one request address, whose beats
then come a given number of cycles after their latency, and the beats behind them wait.

For ``zero_latency`` the packet buffer answers with zero latency. When the return port is free and
``fetch_rsp_ready`` is high for the next edge, it offers the first beat of the request on the port after the falling
edge of ``core_clk``, so that the request and its first beat are taken at one edge. The other beats of that request
follow one per cycle.

For ``shared_ready`` every beat waits for its latest counted cycle. Beats stand in request order, which is also the
order of their limits, and the oldest beat goes when the beats up to some limit need every counted cycle left before
that limit. When the beat that goes belongs to the bursting channel, every beat of that channel then waiting follows
in the next counted cycles that the other channel's limits leave free. These beats are placed after the falling edge,
and only when ``fetch_rsp_ready`` is high for the next edge, so each is taken in the counted cycle chosen for it.
The bench fails the case if a beat is taken later than 64 counted cycles after its request.

For ``shared_ready_deadline`` the oldest waiting beat goes by the same rule, and its channel then bursts. A bursting
channel sends every beat it has waiting, and those of the requests that follow, in each counted cycle that no limit
needs, until it has neither a beat waiting nor a request on the port. Both channels burst. When both do, the later
burst goes first, so the beats of the earlier one wait for their limits while the later burst fills its own input
buffer and lowers ``fetch_rsp_ready``. The beats are placed after the falling edge as for ``shared_ready``, and the
same 64-cycle check applies.

The AXI master changes its outputs on falling edges of ``axi_clk_out`` and samples on rising edges. Reads and writes
are queued and served one at a time on each channel. An AXI reset drops the access in flight.

Checks
------

The scoreboard records every descriptor, grant and read request taken. The first read of a frame is matched to its
descriptor by address, and the following reads of that channel must continue at ``pointer + 128`` and so on, with the
lengths that the interface note gives. A frame may be read only for a channel of its LLID's mask and only once. Frames
of one LLID are read in descriptor order on each channel, and an LLID on one channel may not skip an older frame.
Every read of a new frame puts that frame next in line on its channel.

Each monitor parses every word of its channel:

- between frames only idle words and start words are allowed,
- a start word must equal the fixed lanes with the LLID and its CRC-8 (IEEE 802.3 clause 65, each octet least
  significant bit first), and must obey the FEC idle rule,
- a data frame must be the next frame read for that channel, with every byte and the end word exact, except that
  the frame whose read the bench made late may end with the error word of an underrun,
- a GATE must be the oldest grant of that channel, with every byte exact except the timestamp, and a correct FCS,
- the timestamp must be within one tick of the MPCP time model at the edge that launched the start word, plus
  ``PHY_OFFSET``,
- only idle words may leave while the channel's reset port is low and in the word after.

When a data frame and a grant of the same LLID are both next in line, the destination address decides. The MPCP time
model counts 1, 0, 1, 0, 0 ticks at successive ``ref_clk`` edges from the third edge after ``ref_rst_n`` rises.

These checks run at every core edge:

- ``desc_ready``, ``gate_req_ready`` and ``fetch_rsp_ready`` are low at every edge at which ``core_rst_n`` is low,
  the first one included, and ``fetch_req_valid`` is low from the second edge of a core reset on,
- ``desc_ready`` is low in the two edges after a core reset and has risen by the 261st edge after the release
  (tables cleared within 260 cycles, then one registered edge),
- a store below ``1024 - NUM_LLID`` descriptors (by the bench's own count) takes a held descriptor within 4 cycles,
- no read is issued in the 128 core cycles after a core reset, and none for a channel from the seventh edge of its
  reset to 128 cycles after it. A channel reset shorter than seven core edges still ends the frame being read,
- ``axi_clk_out`` rises at every second core edge, except around a reset of both the core and the AXI domain and
  while ``test_mode`` is 1.

The AXI readies must be low at every ``axi_clk_out`` edge at which ``axi_rst_n`` or ``core_rst_n`` is low, from the
first edge of either reset on. A read of an address without a register must answer SLVERR with data 0. At a channel
reset only the oldest grant of that channel, the one in hand-over, may be lost.

Clock gates
-----------

The main bench may not reach inside the design, so the clock gates are judged in a second bench,
``harwich_dss_gate_tb``. It places the main bench and binds a probe to every ICG cell of the kit, which counts the
edges of the clock and of the gated clock. Each of the 23 gates is one such cell behind ``dss_clock_gate``, and the
cell keeps its place in the flat model of the mutant runs, where the wrapper is gone. The sign-off command runs the
gate bench with ``+test=idle`` as an extra bench, which counts for coverage and mutants but not at a release. In the
main bench the same phases run, and the gate checks print that no probes are present. A gate added to the RTL
changes the probe count, which fails every gate check until ``GATE_COUNT`` and the table of gate states follow.

The checks follow the table of gate states in the note Clocks, resets and register access (section Clocks and gates).
In ``idle`` they are:

- from 2 us after the scheduler is enabled to the end of the 6 us idle window, no gate passes an edge except the
  divider, the shaper gate and the four gates inside the shaper, whose buckets still fill at the full rate and burst,
- with ``test_mode`` at 1, every gate passes every edge of its clock for 200 ns,
- in operation again, the four regional gates pass every edge from the second edge of a core reset,
- with a burst of 64 bytes for LLID 1 and group 0, a window of 1 us that starts 3 us after the configuration sees no
  edge at any gate but the divider,
- a descriptor for LLID 1 opens the queues, scheduler and shaper gates by the second core edge at which
  ``desc_valid`` is high, and 2 us after its frame has left, a window of 1 us again sees no edge,
- a tx1 reset of the quiet block opens the fetch gate by the fifth core edge after the port falls, and 1 us after the
  release a window of 500 ns sees no edge.

Times after resets and loads
----------------------------

``tb_reset_timing`` counts the rising edges of every clock and places the edges that the interface note gives in its
section Times after a reset or a time load. It finds the core edge that takes a ``TIME_LOAD`` write from the rise of
``axi_bvalid``, and the core edge at which a read takes the registers from the rise of ``axi_rvalid``. Its checks
are armed by the timing cases at the end of ``reset_ref_axi``:

- the first GATE on each channel after a ref reset or a load starts at exactly the 8th tx edge after the edge at which
  time is ready again, and its stamp is within one tick of the time counted from the restart or from the exact edge
  of the load, with no old-time allowance,
- ``STATUS`` bit 2 reads 0 from the 3rd core edge after time stops up to the 4th core edge after it is ready, and 1
  after, and ``TIME_NOW`` does not change in between,
- the first read for a channel after its reset is taken between the 17th and 20th core edge after the read hold ends,
- ``gate_req``, ``desc`` and the three AXI address and data channels are held valid across core and AXI resets, and
  each is taken at exactly its first allowed edge with its ready low at every edge before.

At the end of the run the bench fails unless each of these checks ran the expected number of times (36 GATEs and
stamps, 18 first reads on each channel, 13 first transfers, and ``STATUS`` reads on both sides of the rise).

The read window is four edges wide because the decision slot phase is internal. With a frame queued during the
reset, the first read fell at each of the four edges in our runs. On the unchanged RTL the checks failed when we
moved the read window, the GATE edge or any first transfer edge by one edge either way. The ``STATUS`` check is exact
for each read, but the polled reads are about ten core cycles apart, so it did not fail when we moved its edge by
one. It sees a shift of several cycles, such as the two ref cycles of mutant 3.

The timing cases pass on the synthesized and on the final netlist from three random starts and from all ones
(``gatesim_timing2``). In an earlier run of the same kind (``gatesim_timing1``), ``order`` failed once on the final
netlist from random start 2 with "three frames in a row read for channel 0 while both channels had work". The bench
without the timing cases fails the same way on that build and start, so the cause lies in the random power-up state
and not in the new cases. It did not recur in ``gatesim_timing2``.

The cause was found for release 1.1 by running the failing binary again from its command file, which failed the same
way. The check counted a channel as having work when it had a frame waiting, even with its FIFO too full for the next
request; the interface note lets requests alternate only between channels that can issue one, and the fetch unit
passes a full channel's turn. In the failing run channel 1's FIFO lacked room for its next 90-byte read for 129 ns,
and channel 0 started two short frames alone. The random start only changed which lengths the bench drew: at
power-up ``fetch_req_valid`` held its random value for one edge, and the packet buffer model took a junk read whose
beats used up random numbers. The same check failed 15 of 200 RTL seeds from a zero start. Release 1.1's bench (patch
``eco/patches/25-bench-order.patch``) runs the frame-start check on frames that always fit, adds a check at request
level worded like the note, releases every reset port from a falling edge (a reset port that powers up at 0 otherwise
never clears its synchronizer) and keeps the packet buffer model idle until the first core reset ends.
``make seed-sweep`` runs every case from random start states: on the old bench ``order`` failed 17 of 200 seeds, on
the new one none (seeds 1 to 200), and a copy of the RTL with fixed priority to channel 0 failed 4 of 4.

Drains
------

A run waits for a drain before it starts a new phase or compares counters. At that point the block may still hold a
long backlog, because besides the queued frames up to eight decided frames wait in each channel's job queue, and every
one of them takes its full line time. In ``workload`` this backlog is about 19 us of line time per channel. We
therefore bound a drain by progress and by the work left, not by a fixed window.

While a descriptor, frame or grant is still open, a drain fails when:

- no frame or GATE ends on either channel within the progress bound,
- a channel holds frames whose first read was taken and ends none of them within the progress bound, counted from
  that read or from its last frame end,
- the drain lasts longer than the line time of the backlog it started with, plus the progress bound,
- a data frame follows more idle words than the FEC rule requires although its first read was taken 125 ns before
  the previous frame ended (the gap check of ``latency`` is on in every drain).

The progress bound is the longest time between two frame ends on a block with open work. A GATE with its idle words
takes 12 words, and its end counts as progress, so waiting grants add nothing to it.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - longest frame (2000 bytes, 252 words and at most 56 idle words) at the slowest tx clock (2.570 ns)
     - 792 ns
   * - header release 64 core cycles after the first read, and 64 cycles for the request to be issued
     - 160 ns
   * - one sweep period (320 core cycles at 240 LLIDs), for a pick that a channel bucket denied
     - 400 ns
   * - progress bound
     - 1352 ns

The backlog line time is counted for each channel over the open frames that may use it, the frames already read for
it, the descriptors and grants still held by the sources and the grants taken. A frame of L bytes counts as
W = 2 + floor(L/8) words plus ceil(14 W / 64) idle words, because the deficit before a start word is below 64. The
larger of the two channels sets the limit. Frames that a channel reset allows to be lost are counted too, because
they may still be sent.

Each run prints the longest time without a frame end in its drains. It is at most 780 ns, in ``latency`` with single
2000-byte frames on idle channels.

When a drain fails, the bench lists the open frames and reads ``QSTAT_DEPTH`` for every LLID with frames not yet read.
That register counts only frames not yet decided, so open frames beyond it are decided and wait for their first read.
A loss is reported only when more decided frames wait than the job queues hold, eight for each channel.
``CNT_ALLOW`` also counts those decided frames, so it is compared with the frames read only after a complete drain.

We saw the drain fail on a copy of the RTL whose fetch unit drops the 20th job of channel 0. ``workload`` then fails
at its first drain with "no frame or GATE ended on either channel for 1348 ns", and ``order`` with "drain still going
after 1681 ns, the line time of its backlog plus 1348 ns". In both the open frame is reported as decided and not read.

Allowances
----------

The interface note leaves some figures open. The bench uses these values, and a change in the note must be carried
here.

.. list-table::
   :header-rows: 1

   * - Case
     - Allowance
   * - frame cut by a core reset
     - ends with an error character within 60 ns of the reset
   * - grant hand-over
     - a data frame may start ahead of a waiting grant within 200 ns after the grant was taken, from the assertion
       of a ref reset, and within 300 ns after a time load or ref reset has settled
   * - stamps after a time load
     - every ref edge within 10 ref cycles of the response gives a candidate offset, and each stamp keeps the
       candidates it fits
   * - stamps with the old time
     - accepted for GATEs launched up to 30 ns after a ref reset, or 11 ref cycles and 30 ns after a load response,
       against the base before the reset as well as the restarted one
   * - frames lost at a channel reset
     - frames already read for that channel, and the eight oldest waiting frames of each LLID that may use it; a start
       word sampled at the first tx edge after the reset port falls belongs to the oldest frame read before it
   * - reads at a channel reset
     - reads for the channel may still be issued up to the sixth core edge of its reset
   * - reads at a core reset
     - ``fetch_req_valid`` may still be high at the first core edge of a core reset
   * - frames after a channel mask change
     - a frame may be read for a channel of the previous mask up to 2 us after the table write
   * - class of the next head
     - at most one other frame between a class 3 frame and the class 0 frame queued behind it
   * - idle before a ready frame
     - in ``latency`` and in every drain, no idle word beyond the FEC rule before a frame whose first read was taken
       125 ns before the previous frame ended
   * - AXI access interrupted by a core reset
     - SLVERR with data 0, or OKAY with correct data when the answer was already on its way
   * - frame decided before a channel reset
     - in the sweep of ``reset_tx``, the block reads a frame that is still queued about 190 ns after the release, so
       one not read 320 ns after it counts as dropped with its job

Two of these allowances are not derived from the interface note and can be tighter than it. After a channel mask
change the note lets a frame picked before the write leave behind the frames already decided for that channel, which
can take longer than 2 us (eight waiting frames of 2000 bytes take about 5 us), and the note gives no figure for the
125 ns before a ready frame. No run has failed on either, and a failure there must be read against the note before it
is taken as a fault of the design.

Configuration registers (``OLT_MAC_*``, ``PHY_OFFSET``, ``SYNC_TIME``) are written with ``CTRL`` at 0, because the
channels copy them only while disabled. Only ``config_hold`` writes them while the channels are enabled, and it keeps
the bench's copies of the old values until both channels have been disabled and enabled again.

The RTL's assertions are switched off until 12 ns into the run, when the core reset has acted, because the reset
synchronizer starts from its power-up state. The gate-level runs of sign-off start from random state, and every run
passes from three random starts and from all ones (run S4).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks beyond the checks above
   * - ``workload``
     - 48 short frames held with the scheduler off, then sustained 1518-byte frames on both channels at 64 cycles of
       read latency, then random lengths and latencies with grants
     - figures, counters after the drain
   * - ``idle``
     - LLIDs enabled, no descriptors and no grants for 6 us, then every reset again with ``test_mode`` at 1 and four
       frames and four grants, then 30 table reads while the sweep refills ten disabled LLIDs at rate 16, then back
       in operation one frame and a tx1 reset on a block whose buckets reach their caps
     - idle words only, no read, counters at 0, then the frames and GATEs with every reset taken from its port, and
       no refill of LLIDs 8, 14, 20 and so on beyond their rate while every clock gate is open. In the gate bench
       also the clock gates, as above
   * - ``reset_core``
     - core reset in mid-frame with AXI reads and writes running, then traffic again, then a core reset of a quiet
       block whose eight highest LLIDs hold negative buckets after one 64-byte frame each at rate 0 and burst 0
     - reset values in the first access after release, frames cut with an error character, clean frames afterwards,
       both buckets of each charged LLID at -64 bytes before the last reset, and after it the table words of those
       LLIDs, group 0 and the buckets of every LLID at zero
   * - ``reset_tx``
     - tx0 reset in mid-frame, then tx1 reset in mid-frame, with traffic and grants, then 16 resets of the minimum
       width on alternate channels, 150 to 250 ns apart, while short frames keep decisions in flight, then on each
       channel 28 resets of the minimum width, 0 to 27 core cycles after a lone 64-byte descriptor was taken
     - idle during and after each reset, frames on both channels after it, the other channel unaffected, no read
       for a job that arrives inside the flush window, and a frame not read 320 ns after the release of its sweep
       reset never read later
   * - ``reset_ref_axi``
     - ref reset during GATE traffic, then AXI reset with a read in flight, then the timing cases: 6 ref resets and
       12 loads with a grant waiting on each idle channel while ``STATUS`` and ``TIME_NOW`` are polled, 36 short
       channel resets with a 64-byte frame queued during each, an AXI reset and two core resets with every port held
     - stamps from the restarted time, registers and tables kept across the AXI reset, and the checks of
       ``tb_reset_timing``
   * - ``order``
     - one, two and three frames on one LLID and on a bonded LLID, two LLIDs on alternate channels with queues of
       one to three frames, and two class cases in one LLID
     - every frame once and in order, class 1 of another LLID ahead of a class 3 head, a class 0 frame behind a
       class 3 frame not held back, the first three frames of an idle bonded LLID on alternate channels,
       frame-start reads alternating between two busy channels (never three in a row), round robin over LLIDs 25
       to 29, and no further deny for an LLID at rate 0 whose bucket stays negative
   * - ``shaping``
     - the eight scenarios of ``tests/cases/shaping.hex``, each after a core reset, as the note Test cases from the
       reference model describes
     - bytes per LLID and group in the window, and buckets, against the reference model
   * - ``capacity``
     - scheduler off, the store filled over every LLID, then 16 LLIDs enabled, then every LLID enabled at rate 0,
       then LLIDs 44, 45, 202 and 203 opened for 3 us of green traffic followed by 5 quiet sweeps
     - exactly ``1024 - NUM_LLID`` descriptors taken, ``desc_ready`` low while full and rising after a decision,
       drops and ``QSTAT_DEPTH``, ``CNT_DENY`` unchanged over 5 sweeps once every LLID has sent its one frame, and
       ``CNT_DENY`` unchanged through the green traffic and the quiet sweeps with no frame read for any blocked LLID
   * - ``gate``
     - 120 grants with tx clocks 0.4% slow and 0.3% fast, GATEs mixed with data, two time loads during GATE traffic
       (the second from 0x1002 to 0x1234_0000)
     - GATE format, FCS and stamps over all phases, GATE ahead of a waiting data frame
   * - ``latency``
     - random latency per request with all length remainders, single long frames with a short first read and a long
       second read, back-to-back 64-byte frames, read requests held off 60% of the time, then a 600-byte frame on
       channel 0 whose second read returns 200 cycles late, and a 300-byte frame after it
     - no spare idle word before a ready frame, no underrun within the bound, then the late frame cut by one error
       word in place of byte 128, idle until the next start word, and the next frame complete
   * - ``ready_reset``
     - each reset with valid held high, a GATE cut by a core reset on each channel, AXI reads and writes cut by a
       core reset at four delays, channel resets with the block idle, core and channel resets with reads outstanding
     - readies during each reset, the error character of the cut GATE, answers to interrupted accesses, clean
       frames afterwards
   * - ``regs``
     - every register and table
     - reset values, field widths, byte strobes, writes to read-only registers ignored, SLVERR on holes, table read
       back, bucket fill by the sweep, counters, ``QSTAT_DEPTH``, ``STATUS``, ``TIME_NOW``, ``TIME_LOAD``, and GATE
       stamps on both channels after four more loads, chosen so that bit 3 of the offset between the loaded time and
       the tick count takes both values

The expected values in ``shaping.hex`` hold for one ``NUM_LLID``, because rates count per sweep period. The file
starts with that value, and ``shaping`` fails at once when ``PARAMS`` reports another.

Cases
-----

Sign-off allows twelve runs, and the bench has twelve. Further tests are therefore cases. A case runs alone with
``+test=NAME``, after start-up and the common configuration, or behind a run on the same block when ``+test`` lists
it after the run, as in ``+test=gate,start_crc``. The bench's plusargs in ``design.json`` give every case this way, so
each is part of sign-off. A case opens its own LLIDs, and its check messages carry its own name.

.. list-table::
   :header-rows: 1

   * - Case
     - Behind
     - What it does
     - What it checks
   * - ``start_crc``
     - ``gate``
     - a 64-byte frame of LLID 0 on channel 0 and one of LLID 1 on channel 1, a GATE for LLID 0xFF on channel 0 and
       one for LLID 0 on channel 1
     - the bench's own start words for LLID 0, 1 and 0xFF against their literal values, and every start word of
       these LLIDs on both channels against the same values. For LLID 0 the word is ``FB 55 D5 55 55 00 00 07``
       (lane 0 first), and the CRC-8 is 0x96 for LLID 1 and 0xC8 for LLID 0xFF
   * - ``zero_latency``
     - ``latency``
     - one 64-byte frame on channel 0, then frames of 64, 200, 1000 and 129 bytes on alternate channels, each alone
       on the block, with zero read latency
     - every frame as read, no error word, both underrun counters unchanged, and for each frame at least one beat
       taken at the edge that took its request
   * - ``shared_ready``
     - ``latency``
     - 2000-byte frames back to back on both channels for 4 us, with the beats of channel 1 in bursts and those of
       channel 0 at their latest counted cycle, then channel 1's frames one at a time, so that each starts from an
       empty FIFO and its first requests come back in one burst, then both phases with the channels swapped
     - every frame as read, no error word, both underrun counters unchanged, and every beat within 64 counted
       cycles. Each phase prints the core cycles with ``fetch_rsp_ready`` low and the longest wait of a first beat
       in core cycles
   * - ``shared_ready_deadline``
     - ``latency``
     - 2000-byte frames back to back on both channels for 4 us, with the beats of both channels in bursts that start
       when the oldest beat reaches its limit, the later burst first
     - the same as ``shared_ready``. It prints the frames sent, the core cycles with ``fetch_rsp_ready`` low, the
       longest wait of a first beat in core cycles and the longest read in counted cycles
   * - ``gate_queue``
     - ``gate``
     - 2000-byte frames back to back on channel 0, and twice five grants for channel 0 taken early in a data frame,
       then 32 grants for channel 0 taken together on a quiet block
     - the five start words after each set of grants are its GATEs, the first at the boundary that ends the data
       frame and each of the others at the least gap that the FEC idle rule allows, the grants at least 200 ns
       before that boundary, and each of the 32 GATEs after the first at the least gap
   * - ``class_order``
     - ``order``
     - channel 0 disabled with 24 frames of LLID 4, so that its job queue fills and every decision slot goes to
       channel 1, then 30 frames each of green LLIDs 20 (class 0) and 21 (class 2) on channel 1, queued with the
       scheduler off. Then, with both channels enabled and only channel 1 loaded, 30 frames each of yellow LLIDs 22
       (class 0) and 23 (class 1), which turned yellow after one green frame at committed rate 0
     - ``QSTAT_DEPTH`` of LLID 4 above 0 after 1 us, buckets of LLIDs 22 and 23 negative and positive, and in each
       colour every frame of the class 0 LLID on channel 1 ahead of the first frame of the other LLID
   * - ``round_robin``
     - ``order``
     - 24 frames each of green class 1 LLIDs 2, 9, 15, 138 and 178 on channel 0, queued with the scheduler off.
       LLIDs 2, 9 and 15 share a block of 16, and 138 and 178 are each alone in theirs
     - frames in the order 2 9 15 138 178, repeated, from the first frame on
   * - ``config_hold``
     - ``regs``
     - settings A written with the channels disabled and both channels enabled, then settings B written to
       ``OLT_MAC_LO``, ``OLT_MAC_HI``, ``PHY_OFFSET`` and ``SYNC_TIME`` and a tx0 reset of 10 to 40 ns, a GATE on
       each channel 200 ns after the release and one more on channel 0 1 us later, a disable and enable of both
       channels and GATEs again. Then settings C with the tx0 reset between the two MAC writes, in the same order
     - GATEs on both channels with A's source address, sync time and stamp offset until the disable and with B's
       after it, then B's until the next disable and C's after it

A fetch unit whose skid buffers hold five beats passes ``shared_ready``, so that case does not show the shared
``fetch_rsp_ready`` on its own. The same unit fails ``shared_ready_deadline``. In the sign-off bench run, five frames
on channel 0 and six on channel 1 end with the error word and the underrun counters read 5 and 6, while no beat is
taken later than 64 counted cycles and first beats come up to 93 core cycles after their requests. With skid
buffers of 20 beats ``fetch_rsp_ready`` stays high through the case and it passes. With the bursts made to start one
counted cycle late, the legality check failed with 89 beats past the bound.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``decision_cycles``
     - In ``workload``, 48 descriptors of 64 bytes are queued with the scheduler off. It is then enabled, and the
       figure is the time from the 1st to the 12th frame-start read request, divided by 11 core periods. Twelve
       one-request frames fit every FIFO and job queue, so only the decision rate sets the pace.
   * - ``tx_words_per_cycle``
     - On channel 0 in the sustained 1518-byte window, frame words plus the idle words that the FEC rule requires,
       divided by the tx cycles from the 4th frame start to the second last one. A channel that keeps every gap at
       the minimum reaches 1.0.

Underrun cases of release 1.1
-----------------------------

Release 1.1 counts the cut frames in ``CNT_UNDERRUN0`` and ``CNT_UNDERRUN1``. The note gives three rules for them
(sections Packet buffer read port, Registers and Resets of one domain):

- a frame cut by a late read counts on its channel by the third core edge after the tx edge that sends its error
  word, in a simulation without delays,
- a core reset clears both counters, and a frame cut by the reset does not count,
- a channel reset leaves both counters as they are, and a frame that it ends does not count.

The bench of release 1.1 is the patch ``eco/patches/30-bench-underrun.patch``, which applies to ``tb/`` after the
RTL patch of the release. It changes the bench as follows, and leaves the other cases and checks as they are.

- The register map gains both counters. ``regs`` reads them at their reset value 0, writes to them and reads 0 again,
  and takes two other holes (0x074 and 0x078) in place of their addresses.
- The bench counts a cut frame when a monitor accepts the error word of a late read, and clears its count at a core
  reset. Every run compares both counters with that count in its counter checks and once more at its end. Only
  ``latency`` makes late reads, so every other run expects both counters at 0.
- ``tb_reset_timing`` holds every OKAY read of an underrun counter, in every run, to the same count. It places the
  tx edge that sent the newest counted error word among the core edges. A read that takes the registers after the
  third core edge past it must show the frame, and one that takes them at or before that tx edge must not. Reads in
  between may show either value, since the note gives the third edge as the latest. After a core reset the
  counters must read 0 until the next cut frame.
- ``tb_reset_timing`` can time a lone read held across a core reset outside the timing cases. It must be taken at
  the first edge that the note allows, with ``axi_arready`` low at every edge before it.
- The packet buffer takes a list of late request addresses, one for each channel.

The end of ``latency`` runs the cases below in order, in place of the single underrun case. Each cut frame flips a
toggle inside its channel, so after one cut frame on each channel both toggles stand at 1 when the resets come. A
reset that clears a toggle by mistake then shows as one frame too many.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - What it checks
   * - cut frame on channel 0, then on channel 1
     - the underrun case above on LLID 0 and then on LLID 5, with the counter of the channel read back to back
       before the start word and after the error word, and one read aimed at the third core edge after it
     - every read against the edge rule, both counters after the drain
   * - tx0 reset, then tx1 reset
     - a 2000-byte frame on the channel, and a reset of 20 ns inside it
     - both counters still at 1, read at once after the release and again 1 us later
   * - core reset inside data frames
     - a 2000-byte frame on each channel, a core reset of 20 ns inside both, with a read of ``CNT_UNDERRUN1``
       offered during the reset
     - both frames cut, the read taken at the first AXI edge the note allows, both counters at 0 there and 1 us
       later
   * - cut frames again
     - the underrun case on each channel after the core reset
     - counting from 0 again, each counter at 1
   * - shortest core reset of a quiet block
     - a read of ``CNT_UNDERRUN0`` offered, then a core reset of two core cycles before the next ``axi_clk_out``
       edge
     - the read taken at the first allowed edge, both counters at 0 there and 1 us later

AXI needs no wait after a channel reset, so the first reads there follow the release at once. After a core reset
the read held across the release is taken at the first allowed edge, the second ``axi_clk_out`` edge after the
second core edge after ``core_rst_n`` rises, and the other counter is read right after it.

The polled reads come about ten core cycles apart, so they rarely take the registers exactly at the third edge. The
case therefore times one read from the start word of the cut frame, since the error word leaves 17 tx cycles after
it. The read is placed by counting core edges from an ``axi_clk_out`` edge, with the tx and core periods measured in
the run. The bench's nominal periods are not used, because each half period is rounded to the time precision in
force, and with the cell models' 10 ps ahead of the bench the core period is 1.26 ns. A core edge at the same time as
the tx edge of the error word counts as at that edge, since its registers still take the old toggle. In our runs a
read taken at core edge E took the registers after edge E + 2. Read addresses are taken only at every second core
edge, so the aimed read lands on the third edge or, with the other phase, on the fourth. The run fails unless all
four aimed reads landed there and at least one landed on the third. In the sign-off run ``b11`` (Verilator), the two
reads on channel 1 took the registers after the third edge and the two on channel 0 after the fourth. The simulator
gave the opposite phases on the same bench.

The cases add 8.5 us to ``latency``, which now ends at 35.1 us instead of 26.6 us, and took 2.2 s in ``b11``. All
twelve runs took 32.8 s there, under the limit of 40 s in ``design.json``, and no run was shortened.

We saw the cases fail on patched copies of the 1.1 RTL outside the repository, built with the same bench in
Verilator. On each copy every printed failure was a read of an underrun counter.

.. list-table::
   :header-rows: 1

   * - Copy of the 1.1 RTL
     - Failure in ``latency``
   * - the channel's toggle also cleared by its own reset (``!core_ok || !rst_n``)
     - 12 checks, first ``CNT_UNDERRUN0 reads 2 at core edge 1580 after the error word, expected 1`` after the tx0
       reset, then the same for ``CNT_UNDERRUN1`` after the tx1 reset
   * - the counters' clock gate enable without the two underrun events
     - 200 checks, first ``CNT_UNDERRUN0 reads 0 at core edge 4 after the error word, expected 1``. The count stays
       at 0, because no other counter event falls in the same cycle
   * - ``HOLD_CYCLES`` of ``dss_event_sync`` at 0
     - 16 checks, first ``CNT_UNDERRUN0 reads 1, expected 0 cut frames since the last core reset`` at the shortest
       core reset, where the cleared toggle reaches the core after the release
   * - a third synchronizer flop in ``dss_event_sync``, so the count shows one edge late
     - 2 checks, ``CNT_UNDERRUN1 reads 0 at core edge 3 after the error word, expected 1``, from the two aimed reads
       on channel 1

The core reset inside data frames lasts 20 ns, which is longer than the way of the cleared toggle into the core, so
only the shortest reset sees the hold-off. That case is the one that caught ``HOLD_CYCLES`` at 0.

Underrun crossing
-----------------

The unit bench ``tests/crossing/underrun_tb.sv`` shows by assertion that no underrun event is lost or invented on
its way from a channel into the core. It places ``dss_event_sync`` and ``dss_sync`` of the 1.1 RTL, a toggle on
``tx_clk`` as the channel has it (one flip for each cut frame, cleared only by the channel's copy of the core reset),
and a counter written as in the register file, which takes an edge when the event or the reset opens its clock.
``make underrun-crossing`` runs it with the simulator on the patched copy of the RTL in ``ECO_RTL_DIR``
(``build/eco/src/rtl`` by default), once for each of ``CROSSING_SEEDS`` (1 to 4), and fails unless every seed ends
with ``UNDERRUN CROSSING PASS``. It builds and runs in Verilator as well.

Spacing. Two frames cut on one channel are at least three tx cycles apart: the error word, the one idle word that
the FEC idle rule requires after it, and the start word of the next frame, whose first data word can be the next
missing one. Each seed runs 240 segments in turn at that spacing, at every second tx cycle, which no channel can
produce, and at random spacings of 3 to 12 cycles.

Clocks and resets. ``core_clk`` runs at 1.25 ns and ``tx_clk`` at 2.56 ns, both from a random phase. Each segment
stretches one low phase of ``tx_clk`` by a random part of its period, and the phase then drifts by 0.06 ns in each tx
cycle. In 70% of the segments a core reset of 1 to 40 core cycles falls at a random point, half of them drawn from 1 to 4
cycles, and in 70% a tx reset of 2 to 16 tx cycles. Both ports are asserted asynchronously and released by two
flops of their own clock, as the note gives for every reset port.

Definition. An event is a flip of the toggle at a tx edge. It must count when the flip comes after the 18th core edge
after ``core_rst_n`` rises, that is after the core has left its reset (2nd edge) and been out of it for 16 cycles
(N = 0). It must not count when ``core_rst_n`` is low at the flip. Between the two it may count or not. A falling
``core_rst_n`` starts the tallies again. At every falling ``core_clk`` edge the bench asserts that the counter holds
at least every event that must count from the third core edge after its flip on, and at most the events since the
reset that may count. A toggle cleared by a reset is no event, so a count from it fails the second assertion. With
the hold count of 15 in ``dss_event_sync``, a flip after the 15th core edge after the rise reaches the counter once
the hold-off is over, so the definition leaves three edges of margin.

Results of ``make underrun-crossing`` with seeds 1 to 4 on the 1.1 RTL:

.. list-table::
   :header-rows: 1

   * - Seed
     - Events that must count (3 cycles, 2 cycles, random)
     - Core resets (clearing a toggle at 1, of those 4 cycles or less)
     - tx resets with the toggle at 1
     - Events in a core reset, in the hold-off (counted), within 8 edges after it
   * - 1
     - 6210, 9327, 2534
     - 184 (95, 52)
     - 68 of 159
     - 89, 350 (103), 223
   * - 2
     - 6380, 9365, 2443
     - 180 (81, 46)
     - 76 of 169
     - 89, 337 (106), 215
   * - 3
     - 6564, 9804, 2540
     - 164 (76, 41)
     - 87 of 174
     - 84, 312 (121), 192
   * - 4
     - 6616, 9261, 2593
     - 164 (92, 52)
     - 95 of 174
     - 79, 314 (121), 191

Every seed passed. The bench also fails when too few events or resets of each kind occurred, so a run that
exercised nothing cannot pass.

Bad inputs. With ``HOLD_CYCLES`` at 0 in a copy of ``dss_event_sync.sv`` (``ECO_RTL_DIR`` pointed at the copy),
seed 1 failed 29,376 checks, the first ``count 1, but only 0 events since the reset may count (0 must)`` after a
core reset that cleared a toggle at 1. With ``CROSSING_CLEAR_ON_TX_RESET=1``, which makes the bench's channel
clear its toggle on its own reset too, seed 1 failed 4,697 checks, the first ``count 32, but only 31 events since
the reset may count (30 must)``. A copy with a third synchronizer flop failed at once with ``count 0, but 1 events
must have counted by now``.

1 GHz grade
-----------

The 1 GHz grade (``harwich_dss_1g``) runs release 1.1's function with core_clk at 1.0 ns. Its bench is listed in
``grade_1g/tb/bench.f`` and named by ``grade_1g/design.json`` and the gate bench of the grade's sign-off
configuration. The seven files that release 1.1 or the grade changes are copies in ``grade_1g/tb``, and the six that
neither changes are read from ``tb/`` (``make grade-bench-files`` fails when such a file differs from release 1.1's
patched copy or is missing from the gate bench). The bench began as release 1.1's (``build/eco/src/tb``) and differs
from it in five places: the shaping cases, the descriptor ready rule, the match of a GATE after a channel reset, the timing
of the underrun case and the settings of a GATE that starts as a core reset asserts. Each run also prints its
core_clk period. The bench runs on either grade's RTL at either period. The runs B1 to B14 are those of the run
record 1 GHz grade: the testbench at two core periods.

Two core periods. Table rates count per sweep period and the bench counts its windows in core cycles, but the
channels carry their line rate in ns. Cases made for 1.25 ns therefore fail at 1.0 ns wherever the line rate limits a
check, on a correct design. The reference model takes the core period as a parameter (``core_ns``, 1.25 ns by
default, which writes ``tests/cases`` unchanged), and ``model/gen_cases.py --period-ns P --out FOLDER`` writes the set
for a period. The grade's sets are ``grade_1g/cases/1250ps`` and ``grade_1g/cases/1000ps``. The bench reads
``shaping.hex`` from the folder of its ``+period_ns`` in ps and fails at once on a period without one, as it fails
on a wrong ``NUM_LLID``. ``+shaping_cases=FOLDER`` runs another set.

.. list-table:: Scenario 7, bytes of LLID 90 in the window
   :header-rows: 1

   * - Set
     - Run at
     - Measured against expected
     - Run
   * - 1.25 ns
     - 1.25 ns
     - 78,848 against 78,784 +/- 1,834
     - B2, B3
   * - 1.0 ns
     - 1.0 ns
     - 63,040 against 63,040 +/- 1,505
     - B4
   * - 1.25 ns
     - 1.0 ns
     - 63,040 against 78,784 +/- 1,834, fails
     - B1, B5
   * - 1.0 ns
     - 1.25 ns
     - 73,728 against 63,040 +/- 1,505, fails
     - B5

``make grade-cases-check`` regenerates ``tests/cases`` and both sets and compares them with the committed files, and
``make grade-bench-wrong-period`` passes only when the two crossed runs and a run at 0.9 ns fail with their expected
lines.

Descriptor ready. Release 1.1's ``desc_ready`` is high whenever the store has room and falls in the cycle in which
a descriptor is offered to a closed queues clock gate. The grade's reads no input and stays low while that gate is
closed (patch 40). Every descriptor is taken at the same edge in both (run D2), so the grade's bench judges the
transfers and no longer the level of ready with ``desc_valid`` low.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1's bench
     - The grade's bench
   * - ready during a core reset and in the two edges after it
     - low
     - low
   * - a descriptor held across a core reset
     - taken at the 259th core edge, ready low before it, at the two timed resets of ``reset_ref_axi``
     - taken within the window ``DESCRIPTOR_FIRST`` to ``DESCRIPTOR_LAST`` (``tb_pkg``), ready low before it at
       the timed resets, and in the window at every core reset (scoreboard)
   * - ready after a core reset with ``desc_valid`` low
     - high by the 261st core edge
     - not judged
   * - a descriptor held while the store has room
     - taken within 4 cycles, from the 262nd edge and once ready has been high
     - taken within 4 cycles, from the window's last edge
   * - the wait for the block after a core reset
     - until ``desc_ready`` is high, at most 261 edges
     - to the window's last edge, then ``STATUS`` bit 0 must read 1

Both grades take the held descriptor at the 259th edge in every core reset of runs B3, B4 and B7, so the window is
that one edge. The wait counts edges at falling edges of core_clk and ends at the same edge as release 1.1's wait, so
on release 1.1's RTL the grade's bench gives the same output as release 1.1's in the simulator (``latency``,
``reset_core`` and ``workload``). The checks failed on a copy of the grade's RTL whose ready rose one cycle late
(``descriptor held across a core reset is not taken by core edge 259``), on one whose ready left out the
initialisation (``taken at core edge 4, before edge 259``), and with the window ending at edge 100 (``STATUS
00000004 shows initialisation not done``).

.. list-table:: The grade's bench
   :header-rows: 1

   * - Run
     - RTL, period
     - Bench runs
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - B3
     - release 1.1, 1.25 ns
     - 12 of 12
     - 99.7%, 99.6%
     -
   * - B7
     - the grade, 1.25 ns
     - 12 of 12
     - 99.7%, 99.6%
     - 29 of 30 (27 by the main bench alone), 19 of 20; survivors 14 and 109 as in release 1.1
   * - B4
     - the grade, 1.0 ns
     - 11 of 12
     - not measured
     - not run

B3, B4 and B7 ran the bench with the first two changes only. At 1.0 ns two checks taken over from release 1.1's bench
still failed on a correct design, and a third failed from one random start at both periods. The three changes below
remove them. Each keeps the check exact.

GATE after a channel reset. At a channel reset the grant in hand-over to that channel may be lost, and only that one.
The monitor matched a GATE to the oldest grant of its channel with the LLID of the start word. In ``reset_tx`` at
1.0 ns with seed 1 the grant lost to the tx0 reset and the next grant of channel 0 were both for LLID 50, so the
monitor compared the second grant's GATE with the lost grant and failed on a correct design (B1, B4). When the oldest
grant may have been lost and the next grant has the same LLID, the monitor now keeps both as candidates and drops each
at the first GATE word that differs from its own bytes. For two grants this is normally the word of bytes 16 to 23,
which holds the first three bytes of the start time. The GATE must match one of them in every byte, and a GATE that
matches neither fails with both expected words. A grant taken after the reset is never a candidate for loss. The
check failed in B8 on three copies of the grade's RTL: one that sends the lost grant's bytes in the next GATE, one
that drops the next grant as well, and one that flips bit 0 of byte 21 in the first GATE after such a reset.

Underrun case. The error word leaves 17 tx cycles after the start word of the cut frame, and the count must show
from the third core edge after it. A read samples the registers two core edges after the edge that takes its
address, and addresses are taken only at ``axi_clk_out`` edges. A read can therefore sample at the third edge only
when the first core edge after the error word is an ``axi_clk_out`` edge. At 1.25 ns that phase changes from case to
case. At 1.0 ns it was the same in all four cases of a run, and ``latency`` failed on "no read of an underrun
counter at the third core edge" in 6 of 8 random starts (B6). The case now predicts the error word from the start
word. When the first core edge after it is not an ``axi_clk_out`` edge, the next low phase of that channel's tx
clock is lengthened by one core period, which moves the error word by exactly one core edge. The longer cycle is one
phase step of a clock that the interface note makes asynchronous to core_clk, and it gives the channel's logic more
time, not less. All four aimed reads must then sample at the third core edge, where release 1.1's bench also accepts
the fourth and needs only one at the third, and the error word must leave at the predicted time. With a third
synchronizer flop in ``dss_event_sync`` every aimed read fails at both periods and from every start of B9. With the
tx clock left alone, the bench fails on the predicted time of every error word that had to move.

Settings after a core reset. A channel copies ``OLT_MAC``, ``PHY_OFFSET`` and ``SYNC_TIME`` only while it is disabled
and idle (interface note, section Tables), and it sees a core reset and the cleared ``CTRL`` through synchronizers. A
GATE can therefore start in the first tx cycles after ``core_rst_n`` falls, which the bench allows for with the grants
held at the reset, and it carries the settings from before the reset. The bench cleared its copies at the assertion
and expected the reset values in that GATE, so ``reset_core`` failed from random start 4 at both periods on both RTL
copies (runs D3 and B6). The RTL is right. The bench now keeps the settings from before the last core reset and uses
them for the GATE and stamp of every grant taken before it. A copy of the grade's RTL whose channel takes the
registers while enabled passes the old bench at that start and fails the new one (B10).

.. list-table:: The grade's bench with all five changes
   :header-rows: 1

   * - Run
     - RTL, period
     - Bench runs
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - B11
     - release 1.1, 1.25 ns
     - 12 of 12, 25.9 s of simulation
     - 99.7%, 99.6%
     -
   * - B12
     - the grade, 1.0 ns
     - 12 of 12, 21.8 s of simulation
     - 99.7%, 99.5%
     - 29 of 30 (27 by the main bench alone), 19 of 20; survivors 14 and 109 as in release 1.1
   * - B14
     - the grade, 1.0 ns, random starts 1 to 3
     - 36 of 36
     -
     -

The times are the sum of the twelve runs' own simulation times, without the bench's build, as the sign-off command
reports it (``rtl_simulation_s``) and holds it to 40 s. The bench check's time in the verdict listing also holds the
build, and both grow with the machine's load (runs B15 to B17, ``runs/r12_bench_two_periods.rst``). At 1.0 ns one more branch
is not reached than at 1.25 ns, the squashed deny in ``dss_decision_ctrl`` (line 233, ``commit_squash_q``), which
needs a denied decision with a younger decision of the same LLID behind it. ``make grade-seed-sweep`` runs every case
from random start states at the core_clk period of ``grade_1g/design.json`` (seeds 1 to 3). It passes
``+period_ns`` through the new ``-p`` option of ``scripts/seed_sweep.sh`` and fails unless every log names that
period. Without ``-p`` the script runs as before.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic, and the bench must catch 26 and 14 of
them. The draw depends only on the RTL text, so the runs below share it.

.. list-table::
   :header-rows: 1

   * - Run folder (under ``build/signoff``)
     - Bench
     - All modules
     - Control logic
   * - ``mutants_R``
     - drains bounded by progress
     - 22 of 30
     - 14 of 20
   * - ``mutants_R2``
     - with the ``axi_clk_out`` check and the short channel resets
     - 23 of 30
     - 15 of 20
   * - ``mutants_R3``
     - with the ``axi_clk_out`` check, the short channel resets and the table reads in ``idle``
     - 24 of 30
     - 15 of 20
   * - ``tb18_mut``
     - with the green LLIDs in ``capacity``, the monitor that matches a start word at a channel reset, and the
       table reads after a core reset in ``reset_core``
     - 26 of 30
     - 16 of 20
   * - ``mut_tbcase2``
     - with the underrun case in ``latency``, the reset sweep in ``reset_tx`` and the gate bench
     - 28 of 30 (26 by the main bench alone)
     - 18 of 20 (17 by the main bench alone)
   * - ``mut_timing2``
     - with the timing cases at the end of ``reset_ref_axi``, without the cases of ``mut_tbcase2``
     - 27 of 30
     - 18 of 20
   * - ``tbmerge``
     - both sets of cases and the gate bench
     - 29 of 30 (27 by the main bench alone)
     - 19 of 20 (19 by the main bench alone)

The runs ``mut_tbcase2`` and ``mut_timing2`` were made in working copies of the repository, each with one set of
the new cases, and ``tbmerge`` on the merged bench. Mutant 20 holds the test pin of the ICG cell in
``u_grant1.u_gate_held`` high. Earlier runs set it aside as proved equivalent and drew mutant 32 in its place. The gate
bench catches it, so it now counts and mutant 32 is not drawn. Only the gate bench catches 20 and 23. At a release
only the main bench counts. The release run S7 gave 28 of 30 and 19 of 20 there, with 13, 23 and 108 surviving
(without the gate bench, mutant 20 was again counted as equivalent and mutant 32 drawn and caught in its place).

Each new case was first run on a copy of the RTL outside the repository with the mutant written in by hand, and
failed there as below. The unchanged RTL passes every run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Failure on the patched copy
   * - 9, ``dss_channel_tx``, lane 0 of the idle word in ``STATE_DISCARD``
     - underrun case at the end of ``latency``
     - ``channel 0 sends txd 0707070707070787 txc ff between frames``, from the word after the error word until the
       rest of the frame was dropped
   * - 95, ``dss_fetch``, ``flushing`` of channel 0 ignored in ``channel_ok``
     - reset sweep at the end of ``reset_tx``
     - ``read issued for channel 0 during its reset or within 128 cycles after it``, at two offsets of the sweep
   * - 23, ``harwich_dss``, ``unit_gate_test`` inverted
     - gate bench, ``idle``
     - every unit gate on an ungated clock passes every edge in the idle window (for example ``clock gate
       u_chan0.u_gate_frame passed 1563 of 1563 edges in an idle block``), and with ``test_mode`` at 1 the unit
       gates pass only their enabled edges (``u_axi.u_gate_capture passed 0 of 160 edges``)
   * - 104, ``dss_clock_reset``, fetch clock gate enable held high
     - gate bench, ``idle``, and the first read after a channel reset in ``reset_ref_axi``
     - ``clock gate u_clock_reset.u_gate_fetch passed 3200 of 3200 edges in an idle block``, and the first read
       after a channel reset 16 edges after the hold
   * - 3, ``dss_mpcp_time``, ``ready_q`` two ref cycles early
     - timing cases of ``reset_ref_axi``
     - 54 checks, among them ``channel 0 first GATE after a ref reset starts at tx edge 3 after edge R, expected 8``
       and ``STATUS bit 2 reads 1 at core edge 58 after it fell for a ref reset, expected 0``
   * - 105, ``dss_reset_sync``, channel 0 released one tx cycle early
     - timing cases of ``reset_ref_axi``
     - 9 checks, ``channel 0 first read after its reset at core edge 15 after the hold, expected 17 to 20`` five
       times and the same at edge 16 four times

The underrun case. The packet buffer answers the second read of a lone 600-byte frame on channel 0 200 cycles past
its latency. The interface note (section Packet buffer read port) gives the outcome, and the case checks all of it:
one error word in place of byte 128, idle words until the rest of the frame has been dropped, the frame never counted
as sent, and a 300-byte frame queued after it sent complete. ``CNT_ALLOW`` then still equals the frames read, because
the cut frame was read. The interface defines no underrun counter, so none is checked.

The reset sweep. On each channel a lone 64-byte descriptor is taken, and a reset of the minimum width falls 0 to 27
core cycles later. On the unchanged RTL the jobs of offsets 3 to 17 are dropped on channel 0 and of 4 to 17 on channel
1. Below them the reset comes before the pick, and the frame is read after the flush. Above them the frame was read
before the reset. A frame not read 320 ns after the release counts as dropped, and a later read of it fails.

Each new check was also seen to fail on a bad input of its own. The underrun case with no late read fails with
"0 error words on channel 0" and "the frame with the late read was not discarded". The sweep with a wait of 60 ns in
place of 320 ns fails with "read a second time or after it was dropped". A queues gate enable delayed by one more flop
fails the descriptor check, and a fetch gate enable that is closed while tx1 is in reset fails the core reset check and
the tx1 reset check.

The timing cases at the end of ``reset_ref_axi`` catch mutants 3, 104 and 105.

- Mutant 3 raises ``time_ready`` two ref cycles early in ``dss_mpcp_time``. The first GATE after every ref reset and
  load then starts at the 3rd tx edge after the edge at which time should be ready instead of the 8th, ``STATUS``
  bit 2 reads 1 too early, and ``TIME_NOW`` moves while the time should not be valid.
- Mutant 105 releases the channel 0 reset synchronizer one tx cycle early. The core then sees the release two or
  three core cycles early, and the first read after the hold comes 15 or 16 edges after it instead of 17 to 20
  whenever the slot phase lets the earlier release gain a slot. This happened in 9 of the 18 channel 0 resets of our
  run on a patched copy, and in 4 of 18 in the sign-off mutant run.
- Mutant 104 holds the fetch clock gate open. The fetch unit then takes a job one cycle earlier than through its gate,
  and the first read after a channel reset comes 16 edges after the hold. The interface note now fixes that edge, so
  this is no longer a power-only change.

We saw the checks fail on patched copies of the RTL outside the repository, run with the same bench in Verilator and
in the simulator. With ``settle_q[1]`` tied to 1 in the ready compare of ``dss_mpcp_time``, ``reset_ref_axi`` failed
54 checks in Verilator, among them "channel 0 first GATE after a ref reset starts at tx edge 3 after edge R,
expected 8" and "STATUS bit 2 reads 1 at core edge 58 after it fell for a ref reset, expected 0". With the first
stage of the channel 0 reset synchronizer tied to 1, it failed 9 checks, "channel 0 first read after its reset at
core edge 15 after the hold, expected 17 to 20" five times and the same at edge 16 four times. The simulator gave 55
and 10 failed checks on the same copies.

The ``axi_clk_out`` check of earlier runs catches a divider stuck high (mutant 14), and the table reads in ``idle`` catch a sweep
register that takes a table word when its clock gate is open (mutant 25). The green LLIDs at the end of
``capacity`` catch the two mutants of the hint write in ``dss_shaper`` (11 and 96). Mutant 11 writes the green hint of
LLID 229 from whichever LLID the bucket pipeline updates, and mutant 96 writes the hints of LLIDs 134 and 135 from every
update except their own. A blocked LLID then looks green, and it is picked and denied. Every LLID except the four green
ones is blocked in that case, so it catches such a mutant whichever LLID the draw hits.

The table reads after the last core reset in ``reset_core`` catch the two mutants of the bucket write stage (18 and
109). Mutant 18 writes the peak bucket macro in every cycle of its clock, and mutant 109 holds the write stage valid.
The write stage registers have no reset, so both store the last write from before the reset again once the table
clear is over. On a quiet block that write is the sweep's refill of one of the last bucket words. The case therefore
charges the eight highest LLIDs, and a rate of 0 keeps their buckets negative until the reset. With mutant 18 the
buckets of LLIDs 234 and 235 read ``fffffc0000000000`` after the reset, and with mutant 109 ``fffffc00fffffc00``.

The bench catches 29 of 30 mutants over all modules and 19 of 20 in control logic. The survivors are listed below
with the reason why no run catches them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 13
     - ``dss_fetch``, bit 3 of the job queue room sum
     - The sum cannot reach 8. A pick needs room for four jobs and at most three more decisions are in flight behind
       it, so a job queue holds at most 7 jobs. A probe in ``workload``, ``order``, ``capacity`` and ``latency`` saw
       queues at 7 for many cycles and never at 8.
   * - 108
     - ``dss_time_rx`` in the core domain, base taken in every cycle
     - The base register has its own clock gate whose enable is the same condition, so in operation nothing changes.
       In test mode the gate is open and the register takes ``time_base`` in every cycle. But ``time_base`` changes
       only while ``time_ready`` is low, four ref cycles after it fell and three before it rises, and the time is
       built from the base only while the synchronized ready is high. The register then holds the value it would
       have taken. A patched copy passed all twelve runs, ``idle`` in test mode included. We found no port
       behaviour that differs, but we have not proved the two equivalent.

Release 1.1. The patch changes the RTL text, so it changes the draw, and the numbers below belong to the new draw.
We ran ``signoff run signoff/harwich_dss.toml --only lock,design,bench,coverage,mutants --out build/signoff/b11
-j 4`` in a working copy with the release patch applied to ``rtl/``, ``rtl/dss_event_sync.sv`` in the file list of
``design.json`` and the bench of this release.

.. list-table::
   :header-rows: 1

   * - Check in ``b11``
     - Result
   * - bench
     - all twelve runs pass, 32.8 s of simulation together (``latency`` 2.2 s for 35 us, ``shaping`` 11.2 s)
   * - line coverage
     - 99.7%, 1502 of 1506 (not ``dss_shaper_sweep.sv`` lines 167 to 170)
   * - branch coverage
     - 99.6%, 722 of 725 (not the two ``else`` branches of ``dss_axi_slave.sv`` lines 199 and 215, nor line 167 of
       ``dss_shaper_sweep.sv``)
   * - mutants, all modules
     - 29 of 30 (27 by the main bench alone), 2 more proved equivalent
   * - mutants, control logic
     - 19 of 20 (19 by the main bench alone)

The survivors are 14, bit 3 of the job queue room sum in ``dss_fetch``, and 109, the core-domain base of
``dss_time_rx`` taken in every cycle. They are the changes of 13 and 108 in the 1.0 draw, and the reasons in the
table above still hold. Only the gate bench catches 21 and 24, the changes of 20 and 23 in the 1.0 draw. Two of the
drawn mutants lie in the new logic, and both are caught. Mutant 5 inverts the hold-off compare of ``dss_event_sync``
and fails ``latency``. Mutant 100 inverts ``tail_q == 3'd0`` in the underrun condition of ``dss_channel_tx`` and
fails ``order``, whose counter checks expect both underrun counters at 0.

Release 1.4. The repairs change the RTL text and so the draw. Run S30 catches 29 of 30 mutants over all modules (27
by the main bench alone) and 19 of 20 in control logic. The survivors are 14, bit 3 of the job queue room sum in
``dss_fetch``, and 108, the core-domain base of ``dss_time_rx`` taken in every cycle, the same changes as 13 and 108
of the 1.0 draw, and the reasons in the table above hold.

Colour order. In ``order`` we queue three frames of a yellow LLID (committed rate 0, committed bucket negative after
one green frame, peak bucket full) and then three frames of a green LLID on the same channel, and enable the
scheduler. The interface note (section Shaping) sends the green frames first. The case failed on the RTL of the
freeze: the LLIDs went in turn (41 40 41 40 41 40). After a pick the green LLID is masked until the class of its next
frame has been read, and the yellow LLID took the slots in between. The pick now holds yellow levels for a slot in
which a green LLID of that channel waits for its class, and the case runs in ``order`` with the other cases.

Known failures are listed in ``signoff/pending``, one row per run with its reason.
