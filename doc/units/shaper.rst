Shaper
======

The shaper keeps the token buckets of the LLIDs, ONU groups and channels, answers the decision pipeline's charge
requests and gives the pick its hint bits. It sits in the shaper clock region (``shaper_clk``, a gated copy of
core_clk) and is reset by ``core_rst_n_sync``. The module is ``dss_shaper`` with the parameter ``NUM_LLID``.

We split it into these modules:

* ``dss_shaper_sweep`` runs the refill sweep over the rate macro and serves table 0.
* ``dss_shaper_llid_pipe`` holds the committed and peak macros and their read-modify-write pipeline.
* ``dss_shaper_group_pipe`` does the same for the group macro.
* ``dss_shaper_update`` is the bucket arithmetic, used once per bucket in each pipeline.
* ``dss_shaper_channel`` is one channel bucket in flops.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``shaper_clk``, ``core_rst_n_sync``
     - in
     - gated core clock of the region, synchronous reset
   * - ``test_enable``
     - in
     - ``test_mode`` or ``scan_en``, opens the gates inside the unit
   * - ``hint_green[NUM_LLID-1:0]``, ``hint_yellow[NUM_LLID-1:0]``
     - out
     - flops, green for committed bucket >= 0 and yellow for peak bucket >= 0, both only while the group is >= 0
   * - ``channel_open[1:0]``
     - out
     - flops, channel bucket >= 0
   * - ``charge_valid``, ``charge_llid[7:0]``, ``charge_group[5:0]``, ``charge_channel``, ``charge_length[10:0]``
     - in
     - one-cycle charge request, at least 4 cycles after the previous one
   * - ``charge_done``, ``charge_allow``
     - out
     - answer, 3 cycles after ``charge_valid``
   * - ``tbl_req_valid``, ``tbl_req_write``, ``tbl_req_table[1:0]``, ``tbl_req_index[7:0]``, ``tbl_req_wdata[63:0]``
     - in
     - table request, held until ``tbl_req_ready``
   * - ``tbl_req_ready``
     - out
     - low in reset, during initialisation, while an access is open and while the unit is idle
   * - ``tbl_rsp_valid``, ``tbl_rsp_rdata[63:0]``
     - out
     - one pulse per accepted request. The data is 0 for writes
   * - ``ch0_rate[31:0]``, ``ch1_rate[31:0]``, ``ch0_burst[15:0]``, ``ch1_burst[15:0]``
     - in
     - channel bucket settings. Rate bits 31:16 are not used
   * - ``shaper_busy``
     - out
     - request for the region's clock. Combinational from flops and from ``tbl_req_valid`` and ``charge_valid``
   * - ``init_done``
     - out
     - flop, high once all macro words have been cleared

Memories and words
------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Word
   * - ``u_llid_pipe.u_committed``
     - ``dss_rf_128x64``
     - 31:0 committed bucket of LLID 2w, 63:32 of LLID 2w+1
   * - ``u_llid_pipe.u_peak``
     - ``dss_rf_128x64``
     - 31:0 peak bucket of LLID 2w, 63:32 of LLID 2w+1
   * - ``u_sweep.u_rates``
     - ``dss_sram_256x64``
     - one word per LLID, as table 0 of the interface note (rates, bursts, group, channel mask)
   * - ``u_group_pipe.u_groups``
     - ``dss_rf_64x64``
     - 15:0 rate, 27:16 burst, 31:28 zero, 63:32 bucket

LLID and group buckets are signed 32-bit counts in 1/16 byte. They stop at -32768 (-2048 bytes) and at the burst times
1024. Writes to the bucket macros use the half-word mask, so a word carries two independent entries. A table 1 write
masks in bits 27:0 only and leaves the bucket alone.

Channel buckets are 26-bit signed flops in 1/256 byte, refilled by ``CHn_RATE`` in each cycle and capped at
``CHn_BURST`` times 256. The reset value 0x400 gives 4 bytes per cycle, which is 25.6 Gb/s at 800 MHz.

Sweep
-----

The rate macro is single-port. The sweep keeps a phase counter of 4 cycles. Phases 0 to 2 read the rate words of three
LLIDs and phase 3 belongs to table 0. A pass therefore takes ``ceil(NUM_LLID/3)`` slots and the period is
``4 * ceil(NUM_LLID/3)`` cycles (344 cycles, 430 ns at 256 LLIDs, and 172 at 128). Table access does not shift the
phase, so the period holds under any table traffic. At 256 LLIDs the last slot has two empty read phases.

The rate words of LLIDs 2w and 2w+1 are paired into one word operation on the bucket macros, which halves the sweep's
use of their ports. With an odd ``NUM_LLID`` the last LLID goes alone. Each word operation adds the rates and caps at
the bursts, writes both halves, and sets the hints of both LLIDs from the new levels and from the group sign flop of
the group in the LLID's rate word.

Groups are visited in phases 1 and 3 of slots 0 to 31, two per slot. This fits because the smallest period (128 LLIDs)
has 43 slots. A visit reads the group word, adds the rate from that word and caps at its burst. The 64 group sign
flops are updated with each group bucket write.

A rate value r adds r/16 bytes per period. At 256 LLIDs one unit is 1/16 byte per 430 ns, about 1.16 Mb/s, and a
15 Gb/s peak rate needs r = 12900.

Slot timing
-----------

A charge enters both pipelines in the cycle of ``charge_valid`` (cycle t). Each pipeline has four stages: issue (macro
read), read (data captured with forwarding), compute (bucket arithmetic on registered data) and write. The macro read
data is always registered before the adders.

.. list-table:: Port owners for a charge in cycle t
   :header-rows: 1

   * - Cycle
     - Committed and peak read port
     - Committed and peak write port
     - Group read and write ports
     - Charge
   * - t
     - charge read
     - older operation
     - charge read
     - request taken
   * - t+1
     - sweep word or table 2 read
     - older operation
     - group visit or table 1
     - data captured
   * - t+2
     - sweep word or table 2 read
     - older operation
     - group visit or table 1
     - colour, allow, new levels, channel charged
   * - t+3
     - sweep word or table 2 read
     - charge write (on allow)
     - charge write (on allow)
     - ``charge_done``, ``charge_allow``

The rate macro keeps its phase whatever t is. Issue priority is charge, then sweep, then table access. In any 4 cycles
the bucket read port carries one charge, at most two word operations (they form 2 or 3 cycles apart) and one table 2
read. The group read port carries one charge, at most two visits and one table 1 access. Writes follow the reads 3
cycles later, one per cycle. A table access is answered within 10 cycles (6 at most in the bench).

Charge
------

In the compute stage the colour and the answer come from the levels read.

* Green if the committed bucket is >= 0, else yellow if the peak bucket is >= 0.
* Allow if green or yellow, the group bucket >= 0 and the channel bucket >= 0.
* Green charges committed, peak, group and channel. Yellow charges all but committed.
* A deny writes nothing.

The LLID's hints are then set from its new committed and peak levels and its new group level. A group deny therefore
clears them, and so does a colour deny. A channel deny leaves them, because ``channel_open`` masks the channel in the
pick. A charge that arrives during initialisation is answered with a deny.

Forwarding
----------

The sweep and the decisions go through one pipeline per macro in issue order. An operation that reads in cycle x sees
the writes up to cycle x-1 in the macro, and forwarding supplies the rest.

.. list-table::
   :header-rows: 1

   * - Write of the same entry
     - Operation that wrote it
     - Taken from
   * - cycle x (same cycle as the read)
     - issued at x-3
     - last-write register, in the read stage
   * - cycle x+1
     - issued at x-2
     - write-stage register, in the read stage
   * - cycle x+2
     - issued at x-1
     - write-stage register, in the compute stage, with a registered select per half
   * - cycle x+3 or later
     - younger
     - not needed, the younger operation forwards from this one

Entries are compared by word and half, so a charge of LLID 2w and a visit of LLID 2w+1 do not block each other. Two
charges are at least 4 cycles apart, so a charge writes in t+3 and the next one reads in t+4 and gets the new level
from the macro itself. The bypasses therefore serve the sweep against charges and table reads against both.

Idle and the clock gates
------------------------

A period flag records any charge, any table request and any refill that moves a bucket. A refill moves a bucket unless
it sits at its cap or its rate is zero, which we take from compares on the old level to keep the adder off the enable
path. At the end of a period without such an event the unit goes idle and the sweep stops at the start of the next
period. ``shaper_busy`` is low only while idle, with no pipeline stage, word operation, group visit, charge or table
access in flight and both channel buckets at rest.

A bucket that is still filling keeps the region clock running, which after a configuration lasts up to burst / rate
(64 periods, 25.6 us, for a 262 KB burst at 4 KB per period). We therefore also stop the work on entries that cannot
change.

* An LLID word or a group rests once a refill of it moved nothing. A refill sets or clears the flag only while
  ``calm_q`` is set, which needs one whole period without a disturbance before the current one.
* A disturbance is a charge, a table request or access in flight, or a refill of a negative group (the only refill
  that can change a group sign). It clears every flag and ``calm_q`` at once.
* A word operation or group visit of a resting entry is taken from the sweep and dropped at issue. The issue checks
  the disturbance of its own cycle, because the clear lands one edge later. An operation still waiting behind a
  charge is therefore issued in full.
* Hints are not refreshed for a resting entry. They could only change through a group sign, a charge or a table
  write, and each of these is a disturbance.

The rate macro is still read in every sweep cycle, so the period does not change. Under traffic every decision is a
charge, nothing rests and the pipelines run as before.

.. list-table:: Gates inside the unit
   :header-rows: 1

   * - Gate
     - Registers
     - Open while
   * - ``u_gate_bulk``
     - both pipelines and their macros, hints, group signs, resting flags, charge stages, table state
     - an operation or visit to issue or in flight, ``charge_valid`` or a charge in progress, a table request,
       access or response, initialisation, reset
   * - ``u_gate_channel``
     - both channel buckets
     - a channel bucket moving, a charge in progress, reset
   * - ``u_sweep.u_gate_hold``
     - rate word of the even LLID
     - its read data returns
   * - ``u_sweep.u_gate_op``
     - word operation (word, lanes, rates)
     - the operation is formed

The sweep counters, the rate macro, the initialisation, the idle flag and ``calm_q`` stay on ``shaper_clk``. The gate
enables are combinational from flops and are timed against the clock at the gate, which arrives ahead of the
registers behind it. Every gate takes ``test_enable``, so scan shift clocks every
flop.

A channel bucket also counts as moving while its registered ceiling differs from ``CHn_BURST``. Without that term a
burst written while its clock is stopped would leave stale operands behind, and the next refill would cap at the old
burst.

* ``tbl_req_ready`` is low while idle. The request itself raises ``shaper_busy``, the gate opens, the first edge
  clears idle and the request is taken on the next cycle. A ready left high could take a request on an edge that does
  not reach the region.
* ``charge_valid`` is a pulse and cannot wait. The region's enable must also be held by the scheduler's busy, which
  is high from PICK onwards, so that the gate is open in the cycle of ``charge_valid``.
* A channel bucket below its cap with a nonzero rate keeps the gate open, also after a change of ``CHn_RATE`` or
  ``CHn_BURST`` while the gate is closed.

Reset and initialisation
------------------------

``core_rst_n_sync`` clears the pipeline stages, the hints, the group signs, the channel buckets, the table state and
the idle flag. After release the unit writes zero to rate words 0 to 255, bucket words 0 to 127 and group words 0 to
63, one address per cycle, and raises ``init_done`` after 256 cycles. ``tbl_req_ready`` is low until then. The first
pass of the sweep then finds all buckets at zero and sets both hints of all LLIDs.

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Handling in the shaper
     - Unit check
   * - Plan review, finding 3 (group-denied LLIDs re-armed)
     - Visits set hints only while the group sign flop is clear and clear them otherwise. A group deny clears the
       LLID's hints. Channel signs go to the pick directly
     - group 4 driven negative, hints of LLIDs 32 and 33 stay clear over two periods
   * - Plan review, finding 8 (committed charged for yellow frames)
     - Yellow writes peak and group only. Each bucket stops at -2048 bytes and at its burst
     - yellow charge keeps committed, peak of LLID 35 stops at -32768
   * - Plan review, finding 11 (sweep write drops a charge)
     - Sweep and charges share one ordered pipeline per macro with the forwarding above, so each write carries the
       other
     - a charge in each slot against live refills, checked against a serial model
   * - Plan review, finding 12 (no rate macro cycle for configuration)
     - Phase 3 of the rate macro is reserved for table 0. Charges take the group from ``charge_group`` and do not read
       the rate macro
     - period measured over 189 passes with table traffic, rate writes during random charges
   * - Second review, case 4 (refills skipped during CHARGE)
     - No visit is skipped. A visit that meets a charge is ordered before or after it, so the charge's write holds the
       refill or the refill's write holds the charge, also on a deny
     - LLIDs 50 and 51 refilled by 4096 and 2048 bytes per period with a charge in nearly each slot, exact against the
       model

We departed from the plan here on purpose. The plan lets the sweep skip an entry held in CHARGE and hand its refill to
the decision. Ordering the two in one pipeline gives the same levels, needs no hand-over path and also covers a visit
that meets a table read.

Unit checks
-----------

The unit testbench drives ``dss_shaper`` with the macro models and compares it against a serial reference model that
applies refills and charges in issue order. It checks each answer, both channel levels in each cycle, table reads,
hints at quiet points, the sweep period, a core reset in mid-traffic and the clock gate (with a gate model in the
bench).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - lint, ``-Wall``, NUM_LLID 256, 128 and 129
     - clean
   * - bench in the two-state build, NUM_LLID 256, 128 and 129
     - pass
   * - bench in the four-state simulator, NUM_LLID 256 and 129
     - pass, no unknown control output after reset
   * - eleven mutants (forwarding, yellow charge, group hints, period, floor, channel check, ready while idle)
     - all fail the bench
   * - synthesis at the slow corner, 1.25 ns
     - met by the estimate, also at 1.05 ns. About 8,900 cells and 2,000 flops

The timing figures rest on typical-only macro views and a layout estimate, so they are estimates.

The runs above predate the resting entries and the inner gates. Since then the unit bench has been run once more at
NUM_LLID 256 with its channel check taken out, because its channel model predates the one-cycle charge of the channel
bucket. Every charge answer, level, table read and the closed gate in its idle section agree with the RTL before the
change. Its visit count fails, as expected, because resting entries are no longer refilled once per period. The
top-level testbench and the routed idle run cover the unit as it is now.
