Interface of harwich_dss
========================

harwich_dss is the downstream scheduler of one 50G EPON OLT port. Descriptors enter on the west edge, frames leave on two
25G channels on the east edge, and the AXI4-Lite port on the north edge configures it. This note gives everything that is
visible at the ports and registers. The parameter ``NUM_LLID`` (128 to 256) sets the number of LLIDs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 800 MHz (1.25 ns), main clock
   * - ``core_rst_n``
     - in
     - active low, asynchronous assertion, core domain
   * - ``axi_rst_n``
     - in
     - active low, AXI slave
   * - ``axi_clk_out``
     - out
     - core_clk divided by two, the clock of every ``axi_`` port
   * - ``tx0_clk``, ``tx1_clk``
     - in
     - 390.625 MHz (2.56 ns) from each channel's SerDes, asynchronous
   * - ``tx0_rst_n``, ``tx1_rst_n``
     - in
     - active low, channel transmit paths
   * - ``ref_clk``
     - in
     - 156.25 MHz (6.4 ns) OLT reference, asynchronous
   * - ``ref_rst_n``
     - in
     - active low, MPCP time counter
   * - ``test_mode``
     - in
     - 0 in operation. 1 opens every clock gate and takes resets from the ports
   * - ``scan_en``
     - in
     - 0 in operation. 1 shifts the scan chains
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - scan chains. Chains 0 to 8 are on core_clk (with axi_clk), 9 on tx0_clk, 10 on tx1_clk, 11 on ref_clk

Every ``*_rst_n`` port is asserted asynchronously and released through a two-flop synchronizer in its own clock domain.
A reset pulse must last at least two cycles of its own domain's clock (5.12 ns on the channels, 12.8 ns on ref_clk).
During the first reset after power-up, ``fetch_req_valid`` is low from the 3rd core edge and each channel sends idle
from the 2nd tx edge.
Each port below belongs to one domain, and its ready output is low from the first edge of its domain's reset until the
logic behind it is ready again.

In the 1 GHz grade no output follows an input in the same cycle, except ``axi_clk_out``, which is core_clk through the
divider's clock gate, and the outputs that a reset clears asynchronously (the readies, and the AXI responses on
``axi_rst_n``), which fall with the assertion of their domain's reset (run D1). In release 1.1 ``desc_ready`` also
follows ``desc_valid`` (section Descriptor port).

Descriptor port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - in
     - descriptor offered
   * - ``desc_ready``
     - out
     - the queue store has a free slot, and the block is out of reset and initialised. In the 1 GHz grade the queue
       store's clock gate is also open
   * - ``desc_data[63:0]``
     - in
     - descriptor, fields below

A descriptor is taken on a ``core_clk`` edge where ``desc_valid`` and ``desc_ready`` are both high. ``desc_valid`` must stay
high, with the same data, until the descriptor is taken, and must not wait for ``desc_ready``.

The two grades differ only in ``desc_ready`` while no descriptor is offered. A source that keeps the rule above sees
every descriptor taken at the same edge in both (run D2).

.. list-table:: ``desc_ready`` in the two grades
   :header-rows: 1

   * - Case
     - Release 1.1 (800 MHz)
     - 1 GHz grade (``harwich_dss_1g``, release 1.2)
   * - ``desc_valid`` low
     - high while the store has room
     - high only while the queue store's clock gate is open, and low once the block is idle
   * - ``desc_valid`` rises while the block is idle
     - falls in the same cycle, and rises again once the gate has opened
     - rises once the gate has opened
   * - descriptor offered while the block is idle
     - taken at the 3rd edge that samples ``desc_valid`` high
     - the same
   * - inputs that ``desc_ready`` follows in the same cycle
     - ``desc_valid``
     - none

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - pointer
     - byte address of the frame in the packet buffer, a multiple of 16 (bits 3:0 are ignored)
   * - 42:32
     - length
     - frame length in bytes, FCS included, 64 to 2000
   * - 49:48
     - class
     - priority class, 0 highest
   * - 63:56
     - LLID
     - LLID index. A descriptor whose LLID is ``NUM_LLID`` or more is taken and dropped, and counted in ``CNT_DROP``
   * - others
     -
     - ignored

The store holds ``1024 - NUM_LLID`` descriptors (768 at 256 LLIDs) shared by all LLIDs, because each LLID keeps one
empty slot at its tail. ``desc_ready`` falls when the store is full and rises again once a decision has freed a slot.
While the store has room, it takes at least one descriptor in every 4 core cycles; ``desc_ready`` may be low in other
cycles while the store's memories are busy. Frames
of one LLID leave in the order of their descriptors. A descriptor for a disabled LLID (channel mask 0) is queued and waits.

Packet buffer read port
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fetch_req_valid``
     - out
     - read request
   * - ``fetch_req_ready``
     - in
     - packet buffer takes the request
   * - ``fetch_req_address[31:0]``
     - out
     - byte address, a multiple of 16
   * - ``fetch_req_length[7:0]``
     - out
     - bytes, 1 to 128
   * - ``fetch_req_channel``
     - out
     - channel tag, returned with the data
   * - ``fetch_rsp_valid``
     - in
     - data beat
   * - ``fetch_rsp_ready``
     - out
     - registered; the block takes the beat
   * - ``fetch_rsp_data[127:0]``
     - in
     - 16 bytes, byte k of the beat in bits 8k+7:8k
   * - ``fetch_rsp_channel``
     - in
     - channel tag of the beat

A frame of L bytes is read as requests of at most 128 bytes at ``pointer``, ``pointer + 128`` and so on, the last one
shorter. A request of n bytes is answered by ceil(n/16) beats, and bytes past n in the last beat are ignored. The packet
buffer returns the beats of one channel in the order of that channel's requests; beats of the two channels may interleave
in any way.

Read latency. The block tolerates any latency from zero up to 64 core cycles (80 ns), counted from the edge that takes a
request to the edge that takes each of its beats, and the latency may differ from one request to the next. Cycles in which
``fetch_rsp_ready`` is low do not count. Within that bound no frame underruns on a channel,
while ``fetch_req_ready`` holds each request back for at most 4 core cycles (5 ns).

Late reads. A beat taken later than the bound can leave a channel without the next word of a frame. The channel then
sends the error word (``FE`` in lane 0, idle in lanes 1 to 7, ``txc`` = ``0xFF``) in the tx cycle of the first missing
word, and idle words until the rest of that frame has arrived and been dropped. The error word counts as a frame word
for the FEC idle rule. The next frame of the channel is sent complete when its own reads keep to the bound. The cut
frame has already counted in ``CNT_ALLOW``. From release 1.1 the cut frame also counts in ``CNT_UNDERRUN0`` or
``CNT_UNDERRUN1``, by the fourth ``core_clk`` edge after the ``tx`` edge that sends the error word (the third in a
simulation without delays). A frame cut by a core reset (the error word of the reset) or ended by a channel reset does
not count. In release 1.0 no register counts the underrun.

Requests are issued only while the channel's FIFO has room for the whole request, and alternate between the channels when
both can issue one, that is when each has a frame to read and room in its FIFO for that frame's next request. A channel
whose FIFO is short of room passes its turn, so the other channel may then issue several requests in a row. Up to eight decided frames wait for each channel before their first read, besides the frame being read,
so a drain of a channel's backlog takes the line time of those frames too. ``fetch_rsp_ready`` is low only during a core reset and while the input pool shared by both channels is full.

A frame's header is released to its channel no earlier than 64 core cycles after the frame's first read request was
taken, counted like the latency (cycles with ``fetch_rsp_ready`` low do not count). The frame's first read has then
returned whatever its latency, and the FIFO holds enough words to cover the later reads.

GATE request port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``gate_req_valid``
     - in
     - grant offered
   * - ``gate_req_ready``
     - out
     - both channels' grant queues have room, and the block is out of reset
   * - ``gate_req_data[63:0]``
     - in
     - grant, fields below

.. list-table:: Grant word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - start
     - grant start time in MPCP ticks
   * - 47:32
     - length
     - grant length in MPCP ticks
   * - 55:48
     - LLID
     - LLID index written into the GATE's preamble
   * - 56
     - channel
     - channel that sends the GATE
   * - others
     -
     - ignored

The grant queue holds 32 grants for each channel. Grants of one channel are sent in the order they were taken.

Channel ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ch0_txd[63:0]``, ``ch0_txc[7:0]``
     - out
     - channel 0 word, on ``tx0_clk``
   * - ``ch1_txd[63:0]``, ``ch1_txc[7:0]``
     - out
     - channel 1 word, on ``tx1_clk``

Every tx cycle carries one word of eight lanes. Lane k is ``txd[8k+7:8k]`` with control flag ``txc[k]``. Lane 0 is sent
first. The control characters are idle ``0x07``, start ``0xFB``, terminate ``0xFD`` and error ``0xFE``.

.. list-table:: Words of a frame
   :header-rows: 1

   * - Word
     - Lanes 0 to 7
   * - idle
     - eight idle characters, ``txc`` = ``0xFF``
   * - start
     - start character, then data ``0x55``, ``0xD5``, ``0x55``, ``0x55``, LLID high byte (``0x00``), LLID index, CRC-8;
       ``txc`` = ``0x01``
   * - data
     - eight frame bytes in order, ``txc`` = ``0x00``
   * - end
     - the last frame bytes, terminate in the lane after them, idle in the rest. When the length is a multiple of 8 the
       terminate word has the terminate character in lane 0

The CRC-8 of the start word is that of IEEE 802.3 clause 65 over lanes 2 to 6 (x^8 + x^2 + x + 1, initial value 0,
each byte least significant bit first), which gives 0x07 for LLID 0, 0x96 for LLID 1 and 0xC8 for LLID 0xFF.

FEC idle rule. The PCS adds parity after every LDPC codeword, so the channel leaves room for it. A deficit counter starts
at 0. Every word that carries a frame lane (start, data and end words) adds 14 to it. Every idle word subtracts 64, down to
0. After the end word of a frame the channel sends idle words until at least one idle word has gone and the counter is
below 64. Only then may the next start word follow. A frame of W words is therefore followed by ceil((14 W - 63)/64) idle
words or one, whichever is more, with the remainder carried into the next frame. A channel sending back to back frames
under this rule sends one word in every tx cycle with no other gap, which is the sense of ``tx_words_per_cycle`` = 1.0.
A frame whose first read was taken 125 ns or more before the previous frame ends, not counting core cycles in which
``fetch_rsp_ready`` was low, follows it at this minimum gap.

GATE frames. A grant is sent as a 64-byte MPCPDU with the grant's LLID in the start word. It is inserted at the next frame
boundary, ahead of a data frame that is waiting, and follows the same idle rule. A frame boundary is each tx edge at
which no frame is in progress and the idle rule allows a start word. A grant taken 200 ns or more before a frame
boundary is sent at that boundary. After a time load or a ref reset this holds from 300 ns after the new time has
reached the channel. After a channel reset this holds from 300 ns after its release.

.. list-table:: GATE MPCPDU, byte offsets
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - destination
     - 01-80-C2-00-00-01
   * - 6 to 11
     - source
     - ``OLT_MAC``, byte 6 is bits 47:40
   * - 12 to 13
     - type
     - 0x8808
   * - 14 to 15
     - opcode
     - 0x0002
   * - 16 to 19
     - timestamp
     - see below, most significant byte first
   * - 20
     - flags
     - 0x01 (one grant)
   * - 21 to 24
     - grant start
     - grant start time, most significant byte first
   * - 25 to 26
     - grant length
     - grant length, most significant byte first
   * - 27 to 28
     - sync time
     - ``SYNC_TIME``, most significant byte first
   * - 29 to 59
     - pad
     - zero
   * - 60 to 63
     - FCS
     - CRC-32 of bytes 0 to 59 as in Ethernet, least significant byte first

MPCP time. The counter holds 0 while ``ref_rst_n`` is low and for the two ``ref_clk`` rising edges of its
synchronizer after it rises. From the third rising edge on, it adds 1, 0, 1, 0, 0 ticks at successive edges, repeating,
so two 16 ns ticks every five 6.4 ns cycles. A load from ``TIME_LOAD`` replaces the count at one ``ref_clk`` edge, within
10 ref cycles of the write's response, and the five-edge pattern carries on unchanged. Two writes to ``TIME_LOAD`` must be
at least 12.8 ns apart, and a write during a ref reset or in the 8 ref cycles after it is lost. The exact edges of a
load are given in the section Times after a reset or a time load.

Timestamp. The timestamp equals the MPCP time at
the tx edge where the GATE's start word is on the channel port, plus ``PHY_OFFSET``, within one tick. The channel samples
its copy of MPCP time a fixed number of tx cycles (at most 5) before the start word and adds ``PHY_OFFSET`` plus one tick
to cover the synchronizer lag. A GATE that starts within 30 ns after ``ref_rst_n`` is asserted, or after a load takes
effect, may carry the old time.

AXI4-Lite port
--------------

The ``axi_`` ports are timed on ``axi_clk_out``. Addresses are byte addresses, 12 bits. Address bits 1:0 are ignored.
Every register is 32 bits wide; ``axi_wstrb`` is honoured per byte on read-write registers. There is no ``prot``
signal. The slave takes one read and one write at a time. Every access to an address that holds no register, and
every access that a core reset interrupts, is answered with SLVERR (``resp`` = 2) and read data 0. Other accesses
answer OKAY.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - read data

The AXI master runs on ``axi_clk_out`` and both launches and captures on its rising edge. The block's budgets are
1.25 ns each way in the 2.5 ns cycle, counted from the mean arrival of axi_clk at the AXI registers inside the block.
On the routed layout of run S6 that mean lies 25 ps ahead of the rising edge at the ``axi_clk_out`` pin at SS and
18 ps ahead at FF. Measured from the rising edge at our ``axi_clk_out`` pin, the master must meet the following:

- every ``axi_`` input is settled at our pin within 1.22 ns of the edge,
- an input may change from 25 ps before the edge on, which a master that launches on the edge it receives always meets,
- every ``axi_`` output is settled at our pin within 1.22 ns of the edge, and the budget lets it change from 25 ps
  before the edge on, so the master's hold time plus 25 ps must be covered by the board delay of the data less that
  of the clock.

.. list-table:: Rising edge of axi_clk, after the core_clk edge at its port
   :header-rows: 1

   * - Corner
     - at the ``axi_clk_out`` pin
     - mean at the AXI registers
     - difference
   * - SS
     - 255.9 ps
     - 230.9 ps
     - 25.1 ps
   * - FF
     - 163.3 ps
     - 145.7 ps
     - 17.6 ps

Each time is midway between the early and late arrival, with extracted parasitics (``make forwarded-clock``, which
fails past 30 ps). On the layout of run S5, before the post-route ECO, the outputs changed no earlier than 57 ps after
the edge at the pin at FF (130 ps at SS), and every ``axi_`` input and output had at least 0.70 ns of setup slack at
SS.

Registers
---------

Values after a core reset are given. Bits that the table does not name read as 0 and ignore writes. Counters count
modulo 2^32 and clear on a core reset. A channel or ref reset leaves them unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4844_5353
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - fixed
     - 8:0 ``NUM_LLID``, 23:16 sweep period in units of 4 core cycles (ceil(NUM_LLID / 3))
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - 0 scheduler enable, 1 channel 0 enable, 2 channel 1 enable
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - 0 initialisation done, 1 table access busy, 2 MPCP time valid in the core domain
   * - 0x010
     - ``TIME_NOW``
     - RO
     -
     - MPCP time as seen in the core domain
   * - 0x014
     - ``TIME_LOAD``
     - RW
     - 0
     - a write loads MPCP time with the register's new value
   * - 0x018
     - ``PHY_OFFSET``
     - RW
     - 0
     - 15:0 ticks added to every GATE timestamp
   * - 0x01C
     - ``SYNC_TIME``
     - RW
     - 0
     - 15:0 sync time field of every GATE
   * - 0x020
     - ``OLT_MAC_LO``
     - RW
     - 0
     - MAC address bits 31:0
   * - 0x024
     - ``OLT_MAC_HI``
     - RW
     - 0
     - 15:0 MAC address bits 47:32
   * - 0x030
     - ``CH0_RATE``
     - RW
     - 0x400
     - 15:0 channel 0 bucket refill in 1/256 byte per core cycle
   * - 0x034
     - ``CH0_BURST``
     - RW
     - 0x2000
     - 15:0 channel 0 bucket ceiling in bytes
   * - 0x038
     - ``CH1_RATE``
     - RW
     - 0x400
     - as ``CH0_RATE``
   * - 0x03C
     - ``CH1_BURST``
     - RW
     - 0x2000
     - as ``CH0_BURST``
   * - 0x040
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - table word bits 31:0
   * - 0x044
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - table word bits 63:32
   * - 0x048
     - ``TABLE_CMD``
     - RW
     - 0
     - 7:0 index, 9:8 table, 16 write (1) or read (0); a write to this register starts the access; 31 busy (RO)
   * - 0x050
     - ``CNT_DESC``
     - RO
     - 0
     - descriptors taken, dropped ones included
   * - 0x054
     - ``CNT_ALLOW``
     - RO
     - 0
     - decisions allowed (frames sent to fetch)
   * - 0x058
     - ``CNT_DENY``
     - RO
     - 0
     - decisions denied by a bucket
   * - 0x05C
     - ``CNT_GRANT``
     - RO
     - 0
     - grants taken
   * - 0x060
     - ``CNT_DROP``
     - RO
     - 0
     - descriptors dropped for an LLID of ``NUM_LLID`` or more
   * - 0x064
     - ``QSTAT_SEL``
     - RW
     - 0
     - 7:0 LLID whose queue length ``QSTAT_DEPTH`` shows
   * - 0x068
     - ``QSTAT_DEPTH``
     - RO
     - 0
     - 10:0 frames queued for that LLID and not yet decided, 0 for an LLID of ``NUM_LLID`` or more
   * - 0x06C
     - ``CNT_UNDERRUN0``
     - RO
     - 0
     - frames cut on channel 0 because a data word was missing when due (late reads); from release 1.1
   * - 0x070
     - ``CNT_UNDERRUN1``
     - RO
     - 0
     - as ``CNT_UNDERRUN0``, channel 1; from release 1.1

Tables
------

Per-LLID and per-group settings are held in memories and reached through ``TABLE_CMD``. Software writes
``TABLE_DATA_LO`` and ``TABLE_DATA_HI``, then ``TABLE_CMD``, and polls ``TABLE_CMD`` bit 31 until it clears. A read
leaves the word in ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``. Writes to ``TABLE_CMD``, ``TABLE_DATA_LO`` and
``TABLE_DATA_HI`` while busy are ignored. A write to table 2 or any access to table 3 completes at once and changes
nothing. A write to a read-only register is answered OKAY and changes nothing. ``OLT_MAC``, ``PHY_OFFSET`` and
``SYNC_TIME`` are taken by a channel only while it is disabled in ``CTRL`` and idle. Every table
word is zero after a core reset, so every LLID starts disabled. An access completes within 64 core cycles.
An access written while the tables are cleared after a core reset starts when the clearing ends.

.. list-table::
   :header-rows: 1

   * - Table
     - Index
     - Word
   * - 0, LLID
     - LLID
     - 15:0 committed rate, 31:16 peak rate, 43:32 committed burst, 55:44 peak burst, 61:56 ONU group, 63:62 channel mask
       (bit 62 channel 0, bit 63 channel 1; 0 disables the LLID, 3 bonds it on both)
   * - 1, group
     - group (0 to 63)
     - 15:0 rate, 27:16 burst; a read also returns the group bucket in 63:32, and a write leaves the bucket alone
   * - 2, buckets
     - LLID
     - read only: 31:0 committed bucket, 63:32 peak bucket

Rates are in 1/16 byte per sweep period. The sweep visits every LLID and every group once per period of
``4 * ceil(NUM_LLID / 3)`` core cycles (344 cycles, 430 ns, at 256 LLIDs), and adds the rate. Bursts are in units of
64 bytes. Buckets are signed byte counts with 4 fraction bits, and saturate at minus 2048 bytes and at the burst.

Shaping
-------

A frame is green when its LLID's committed bucket is zero or more, and yellow when only its peak bucket is. It leaves
only if its group bucket and its channel's bucket are also zero or more. A green frame subtracts its length from the
committed, peak, group and channel buckets; a yellow frame from all but the committed bucket. The channel buckets refill
every core cycle by ``CHn_RATE``/256 bytes and stop at ``CHn_BURST``.

Green frames go ahead of yellow frames. Within a colour, class 0 goes first, and LLIDs of one class are served round robin.
The scheduler makes one decision every 4 core cycles while any LLID has an eligible frame and its channel has room.
While a picked LLID's next class is not yet known, a slot of that LLID's channel is held for the levels it may reach:
only green class 0 may take it after a green pick, and yellow classes 1 to 3 wait after a yellow pick. A slot with
no eligible LLID at a level it may serve passes without a decision.
Decision slots alternate between the channels, and a channel without room gives its slot to the other. A bonded LLID
sends on whichever channel's slot picks it, and its frames keep their order on each channel.
A channel disabled in ``CTRL`` still takes decisions while it has room for them; those frames, a bonded LLID's too,
leave once it is enabled.

A decision that a bucket denies sends nothing and charges nothing. The LLID is tried again once the sweep finds its
buckets eligible again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the same LLID in consecutive decision slots
     - allowed while it has frames not yet in a decision. Each decision takes the next frame in order. If one is denied,
       every younger decision of that LLID still in flight is cancelled and its frame stays queued. The class of the
       LLID's next frame takes effect at most one decision after the frame ahead of it was picked
   * - enqueue and dequeue of one LLID in one cycle
     - both take effect. A descriptor taken while the LLID's last frame is being sent is queued behind it and can be picked
       from the next decision slot
   * - configuration write to an LLID, group or channel that is in a decision
     - the decision finishes with the values it read. A new rate or burst acts from the sweep's next visit, a new channel
       mask or group from the next pick. A frame already picked leaves on the channel it was picked for, after the
       frames decided for that channel before it
   * - a GATE and a data frame at the same frame boundary
     - the GATE goes first
   * - a time load or a ref reset during GATE traffic
     - a GATE already started leaves with the timestamp it has. No further GATE starts on a channel until the new time has
       reached that channel; grants wait in the queue
   * - two grants for one channel
     - sent in the order taken
   * - a table access while decisions run
     - completes within 64 core cycles; the sweep period does not change

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - First access after release
   * - ``core_rst_n``
     - All queues, tables, counters and registers return to reset values. The tables are cleared in the first 260 core
       cycles after release. A core reset alone does not stop MPCP time: reads after the release see ``STATUS`` bit 2
       and ``TIME_NOW`` as if there had been no reset. Both channels end a frame in progress with an error character
       within 60 ns of the assertion and send idle; frames in the FIFOs and grants not yet sent are dropped.
       ``fetch_req_valid`` is low from the second core edge of the reset, and the data of a request taken at the first
       edge is discarded with the rest: read data requested before the reset is taken and discarded for 128 core
       cycles after release, and no read is issued in that time. Beats of reads taken before the reset must arrive
       within this window. An accepted AXI access whose response is already valid completes OKAY with its data; every
       other accepted access is answered with SLVERR and data 0. ``axi_awready``, ``axi_wready`` and ``axi_arready``
       are low from the first ``axi_clk_out`` edge that comes 2.5 ns or more after ``core_rst_n`` falls until the
       core is out of reset.
       ``axi_clk_out`` keeps running. The error word of a frame cut by the reset is not counted in ``CNT_UNDERRUN0``
       or ``CNT_UNDERRUN1``; both read 0 after the release and count again once the core has been out of reset for 16
       core cycles.
     - ``desc_ready`` rises when the tables are cleared; the first descriptor is then taken. An AXI access in the first
       cycle reads reset values
   * - ``tx0_rst_n`` (likewise ``tx1_rst_n``)
     - Channel 0 sends idle. Its FIFO is emptied on both sides, frames decided for it and not yet sent are dropped (at
       most eight waiting and the one being read), and a grant in hand-over to it is dropped. A frame picked before
       the reset whose decision ends after the release is dropped as well, and is never read. Its read data requested
       before the reset is discarded for 128 core cycles after release, and no read is issued for it from the seventh
       core edge of its reset until then. Beats of reads taken before the reset must arrive within this window. No
       decision picks channel 0 until then; bonded LLIDs use channel 1. Channel 1 is unaffected. ``CNT_UNDERRUN0``
       keeps its value: a frame ended by the reset is not counted, and neither is a later frame that the reset left
       short.
     - the first word is idle; the next frame for channel 0 is sent complete
   * - ``ref_rst_n``
     - MPCP time restarts at 0. The new time reaches each domain as held data behind a handshake; each domain holds its
       last value until then, and no GATE starts in the meantime.
     - time counts from 0
   * - ``axi_rst_n``
     - The AXI slave drops its accesses and holds its readies low. Registers and tables keep their values.
     - the first access is taken normally

Times after a reset or a time load
----------------------------------

This section gives the edge at which each port works again after a reset or a time load. All edges are rising edges,
and the n-th edge after an event counts only edges later than the event. The counts hold exactly in a simulation
without delays. In silicon a synchronizer can take one edge more when its input changes close to its clock edge, so
each crossing named below may add one edge of its receiving clock.

A register write takes effect at the ``core_clk`` edge one cycle before the edge that raises ``axi_bvalid``. A
register read takes the values that the registers hold just before the ``core_clk`` edge one cycle before the edge
that raises ``axi_rvalid``.

MPCP time is not valid in a domain from the moment a ref reset or a load stops it until it is ready again. The block
marks both moments at ref_clk edges.

.. list-table::
   :header-rows: 1

   * - Event
     - Time stops at
     - Time equals the new value from
     - Time is ready at (edge R)
   * - ref reset
     - the first ref edge after ``ref_rst_n`` falls
     - the release of ``ref_rst_n`` (0, counting from the third ref edge)
     - the 9th ref edge after ``ref_rst_n`` rises
   * - ``TIME_LOAD`` write taken at core edge W
     - the 3rd ref edge after W (the request)
     - the 4th ref edge after the request
     - the 7th ref edge after the request, which is the 10th after W

Each domain follows these edges through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Domain
     - Not valid from
     - Valid again from
   * - ``tx0_clk``, ``tx1_clk``
     - a few tx cycles after time stops. No GATE starts in between
     - the 8th tx edge after R. The first GATE's start word leaves at exactly this edge when a grant taken 60 ns or
       more before that edge waits and the channel is idle and enabled
   * - ``core_clk``
     - the 3rd core edge after time stops. ``STATUS`` bit 2 then reads 0 and ``TIME_NOW`` holds its last value
     - the 4th core edge after R. A read that takes the registers after this edge sees bit 2 at 1 and the new time

The first GATE after a ref reset or a load carries the new time. Its stamp is within one tick of the new MPCP time at
its start word plus ``PHY_OFFSET``, and the allowance for the old time in section Channel ports does not apply to it.
After a ref reset the first GATE can therefore start between 69.1 ns and 78.1 ns after ``ref_rst_n`` rises (8 ref
cycles and 7 tx cycles, up to 9 ref cycles and 8 tx cycles).

After a channel reset, the core sees the release of ``tx0_rst_n`` at the 2nd ``core_clk`` edge after the 2nd
``tx0_clk`` edge after the port rises (likewise for channel 1). The read hold for that channel ends 128 core cycles
later, at edge H. No read is issued for the channel before H. A frame that waits for the channel is then decided in
the first decision slot that allows it, and its first read request is taken between the 17th and the 20th core edge
after H, with ``fetch_req_ready`` high. The slot phase is internal, so the note gives these four edges and not one.

After a core reset, the block leaves reset at the 2nd ``core_clk`` edge after ``core_rst_n`` rises. After an AXI
reset, the slave leaves reset at the 2nd ``axi_clk_out`` edge after ``axi_rst_n`` rises. The first transfer on each
port is taken at the edge below when the port holds valid high across the release, and the port's ready is low at
every edge before it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - First transfer taken at
   * - ``core_rst_n``
     - ``gate_req``
     - the 4th core edge after ``core_rst_n`` rises
   * - ``core_rst_n``
     - ``desc``
     - the 259th core edge after ``core_rst_n`` rises, once the tables are cleared, in both grades. With
       ``desc_valid`` low, release 1.1 keeps ``desc_ready`` high from that edge, while the 1 GHz grade lowers it again
       once the queue store's clock gate closes (at the 264th edge in simulation)
   * - ``core_rst_n``
     - ``axi_aw``, ``axi_w``, ``axi_ar``
     - the 2nd ``axi_clk_out`` edge after the 2nd core edge after ``core_rst_n`` rises
   * - ``axi_rst_n``
     - ``axi_aw``, ``axi_w``, ``axi_ar``
     - the 3rd ``axi_clk_out`` edge after ``axi_rst_n`` rises
   * - ``ref_rst_n``
     - channel ports
     - the first GATE, at the 8th tx edge after R as above
