Decision pipeline
=================

The decision unit (``dss_decision``) keeps the descriptor queues of every LLID, picks one LLID every 4 core cycles,
asks the shaper whether its head frame may leave, and on an allow hands the frame to fetch. The queue manager and
the per-LLID state run on ``queues_clk``, the pick and the pipeline control on ``sched_clk``. Both are gated copies
of core_clk with the same phase, and every path between them is an ordinary synchronous path.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``dss_decision``
     - both
     - unit wrapper, clock gate requests
   * - ``dss_queue_mgr``
     - queues_clk
     - descriptor intake, four link banks, head and tail register files, initialisation, depth read
   * - ``dss_free_list``
     - queues_clk
     - free slot LIFO, four slot numbers in flops, store space count
   * - ``dss_llid_state``
     - queues_clk
     - pickable count, head class, class-pending bit and channel mask of each LLID
   * - ``dss_sched_pick``
     - sched_clk
     - request vectors, two-level round robin, slot channel
   * - ``dss_rr_pick16``
     - sched_clk
     - one 16-way round-robin choice
   * - ``dss_decision_ctrl``
     - sched_clk
     - slot phase, HEAD and COMMIT records, charge, commit, squash, jobs

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``queues_clk``, ``sched_clk``, ``core_rst_n_sync``
     - in
     - gated core clocks, synchronized core reset
   * - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - in, out, in
     - descriptor port. ``desc_ready`` is the unit's own ready, ANDed with the reset at the top
   * - ``hint_green``, ``hint_yellow`` ``[NUM_LLID-1:0]``
     - in
     - per-LLID colour hints from the shaper
   * - ``channel_open[1:0]``
     - in
     - channel bucket is zero or more
   * - ``charge_valid``, ``charge_llid[7:0]``, ``charge_group[5:0]``, ``charge_channel``, ``charge_length[10:0]``
     - out
     - charge request, one cycle
   * - ``charge_done``, ``charge_allow``
     - in
     - answer, exactly 3 cycles after ``charge_valid``
   * - ``job_room[1:0]``, ``channel_in_reset[1:0]``
     - in
     - fetch can take 4 more jobs, channel is in reset or flushing
   * - ``job_valid``, ``job_channel``, ``job_llid[7:0]``, ``job_pointer[31:0]``, ``job_length[10:0]``
     - out
     - frame job, one cycle
   * - ``cfg_llid_valid``, ``cfg_llid_index[7:0]``, ``cfg_llid_group[5:0]``, ``cfg_llid_channels[1:0]``,
       ``cfg_llid_ready``
     - in, in, in, in, out
     - LLID mapping write, taken in phase 3
   * - ``scheduler_enable``
     - in
     - ``CTRL`` bit 0
   * - ``event_desc_accepted``, ``event_desc_dropped``, ``event_decision_allow``, ``event_decision_deny``
     - out
     - counter pulses, one cycle
   * - ``init_done``
     - out
     - queues initialised after reset
   * - ``qstat_llid[7:0]``, ``qstat_depth[10:0]``
     - in, out
     - queue length of one LLID
   * - ``queues_busy``, ``sched_busy``
     - out
     - clock gate requests

``event_desc_accepted`` pulses for every descriptor taken at the port, dropped ones included. ``CNT_DESC``
therefore counts handshakes, and ``CNT_DROP`` the dropped part of them.

Slot phases
-----------

A free-running 2-bit phase splits time into decision slots of 4 cycles. Each phase owns fixed accesses, so that no
memory port needs arbitration and same-cycle hazards are few.

.. list-table:: Work per phase
   :header-rows: 1

   * - Phase
     - Pick
     - Link banks
     - Head register file
     - Tail register file
     - LLID state
   * - 0
     - stage B
     - enqueue write
     - depth read
     - depth read, enqueue write
     - enqueue, refresh
   * - 1
     - stage C
     - lookahead read
     - commit write
     -
     - deny restore
   * - 2
     - stage D (winner)
     - free-list write or read
     - HEAD read
     - HEAD read
     - pick, lookahead class
   * - 3
     - stage A
     - HEAD read
     - configuration write
     - enqueue read
     - configuration

Link-bank budget
----------------

A slot makes at most four link-bank accesses, one per phase, out of the 16 bank cycles that four single-port banks
offer.

.. list-table::
   :header-rows: 1

   * - Access
     - Phase
     - Per slot
   * - enqueue: descriptor and next slot into the tail spare slot
     - 0
     - 1 write
   * - lookahead: link word of the slot after the picked frame, for its class
     - 1
     - 1 read
   * - free list: freed slot pushed to the LIFO, or a LIFO pop
     - 2
     - 1 write or 1 read
   * - HEAD: link word of the picked frame
     - 3
     - 1 read

Because one phase never holds two accesses, the bank of a slot number needs no comparison with any other access.

Decision timing
---------------

Cycle 0 is the phase-2 cycle in which the pick's winner is valid. Decisions start at most every 4 cycles. At any
time one decision is in HEAD (cycles 0 to 3) and an older one in CHARGE or COMMIT (cycles 4 to 7).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Work
   * - -3 to -1
     - 3, 0, 1
     - pick stages A, B and C
   * - 0
     - 2
     - pickable count decremented, class-pending bit set when a further frame is pickable. Head and tail words read.
       LLID compared with the decision in the COMMIT record
   * - 1
     - 3
     - head slot taken from the head word, or from the older decision. Link word of the head slot read
   * - 2
     - 0
     - link word registered. Pickable count refreshed from the queue counts. Older decision answered by the shaper,
       and this decision squashed if the older one of the same LLID was denied
   * - 3
     - 1
     - ``charge_valid``. Lookahead read of the next slot
   * - 4
     - 2
     - class of the next frame loaded, class-pending bit cleared
   * - 6
     - 0
     - ``charge_done`` and ``charge_allow`` registered
   * - 7
     - 1
     - commit: on allow the head word is written, the slot is freed and the job is registered (``job_valid`` in
       cycle 8). On deny the count and class are restored

Memory words
------------

Slot numbers are 10 bits. Bits 1:0 choose the link bank and bits 9:2 the word.

.. list-table:: Link word
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - frame pointer bits 31:4
   * - 38:28
     - length in bytes
   * - 40:39
     - class
   * - 50:41
     - next slot
   * - 63:51
     - zero

The head and tail register files hold two LLIDs per word. LLID 2w sits in bits 31:0 of word w and LLID 2w+1 in
bits 63:32, and every write uses the half-word mask.

.. list-table:: Head half-word
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - head slot
   * - 20:10
     - dequeue count, modulo 2048
   * - 26:21
     - ONU group
   * - 31:27
     - zero

.. list-table:: Tail half-word
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - tail slot, the LLID's spare
   * - 20:10
     - enqueue count, modulo 2048
   * - 31:21
     - zero

A commit writes only the head slot and dequeue count, and a configuration write only the group. Neither disturbs
the other. The queue length is the enqueue count minus the dequeue count.

Enqueue and free slots
----------------------

Every LLID owns one empty slot at its tail. An enqueue reads the tail word in phase 3 and in phase 0 writes the
descriptor with a new free slot as its next field into the spare slot. The new slot becomes the tail. An enqueue never
rewrites an older slot, which the banks could not do without a write mask. The store therefore holds
``1024 - NUM_LLID`` descriptors (768 at 256 LLIDs).

Free slots come from three places, in this order: up to four slot numbers in flops, a LIFO chained through the next
field of the free slots, and a counter of slots never used since reset. A freed slot goes into the flops unless
they are full, and only then onto the LIFO. The flops are refilled in phase 2 while fewer than three are held.

``desc_ready`` follows a count of unclaimed slots rather than the flops, and falls exactly when the store is full.
The count takes one of two sums formed from flops, selected by the late claim. In the 1 GHz grade both sums are kept
apart in synthesis (``grade_1g/patches/46-free-list-sums.patch``), because synthesis had merged them into one adder
with the claim, and so ``desc_valid`` and the LLID compare on ``desc_data``, on its carry (-67.8 ps at placement, run
P4).
A taken descriptor waits in an intake register. At the end of phase 3 it moves to the enqueue copy, which the
phase-0 writes use, and the intake register can take the next descriptor at that same edge. The port therefore takes
one descriptor in every slot while the store has room, whatever the phase in which the descriptor arrives, and never
waits more than 3 cycles once the gate is open. ``desc_ready`` is low while the intake register is full and no
hand-over is due.

Pick
----

The pick is spread over the 4 cycles of its slot. No stage is deeper than about 20 gate levels, and synthesis of
the unit alone at the slow corner meets a 1.0 ns clock by its own layout estimate.

- Stage A (phase 3). For every LLID, eligible on a channel means pickable count above zero, no class pending,
  channel in its mask and a green or yellow hint. The slot goes to the channel after the last one if that channel
  has an eligible LLID, job room, an open bucket and no reset, and otherwise to the other channel. The 256
  eligibility bits of that channel are split by level (green classes 0 to 3, then yellow classes 0 to 3) and ORed
  per group of 16, and the 8 x 16 group bits are registered. For each level a further bit is registered, which is
  set when an LLID after the class's last winner in the winner's own group requests.
- Stage B (phase 0). The first level with a request is chosen. The group is the last winner's group while that
  level's further bit is set, and otherwise the next group with a request after it, by round robin. An LLID of
  the slot's channel whose class is pending requests at a level of its colour not yet known, so every level below
  class 0 of that colour is left out for the slot. A pending green LLID leaves only green class 0 to the slot, and
  a pending yellow LLID holds yellow classes 1 to 3. Stage A registers one such flag per colour with the group
  bits.
- Stage C (phase 1). The 16 members of the group are evaluated again from the live flops, and one is chosen by
  round robin, after the last winner in the last winner's group and from member 0 in any other group. A change
  since stage A can therefore cost the slot or the turn order within the group, but never picks an LLID without
  a frame.
- Stage D (phase 2). The winner is applied and becomes the last winner of its class.

Each class keeps one 8-bit last winner, which its green and yellow levels share. The two levels of round robin
together serve the requesting LLIDs of a class in turn in LLID order, whatever their group of 16. Five class 1
LLIDs 2, 9, 15, 138 and 178 are therefore served 2 9 15 138 178 2 9 and so on.

Pickable count
--------------

Each LLID keeps a 2-bit count of frames that are queued and not in a decision, saturating at 3. An enqueue adds 1,
a pick subtracts 1 and a deny adds back 1, or 2 when a younger decision was squashed. Because a saturated count
loses frames, every decision counts the frames behind it again in cycle 2 (enqueue count minus its own dequeue
count minus 1, from the head and tail words it read) and writes that value, capped at 3.

Head forwarding
---------------

A decision reads the head word in cycle 0. The head word is written at commit in cycle 7, so only the decision one
slot older can be missing from it. When that decision is the same LLID and still valid, the new decision takes its
head slot from the older decision's next slot and its dequeue count as the older count plus 1. Decisions two or
more slots older have written the head word before the read.

Deny and squash
---------------

``charge_allow`` low in cycle 6 denies the decision. A younger decision of the same LLID is then in its cycle 2,
one cycle before its own charge request. It is squashed there and never reaches the shaper. At commit the count is
restored, the class flop is set back to the class of the denied frame and the class-pending bit is cleared. A pick
of the same LLID still inside stages A to C goes ahead, because HEAD reads the unchanged head word and takes the
denied frame again.

Reset and initialisation
------------------------

Control registers reset synchronously on ``core_rst_n_sync``. Data registers and the head class flops have no
reset, because each is written before it is used. After reset the unit writes the 128 words of both register files
twice, one word per cycle. LLID n gets slot n as its spare, counts of 0 and group 0, and ``init_done`` rises after
256 cycles. The link banks are not cleared, because a link word is read only after it was written. Free slots start
at ``NUM_LLID`` in the counter of unused slots. ``desc_ready`` and ``cfg_llid_ready`` stay low until ``init_done``.

The second pass keeps the intake closed until the shaper is ready. The top level ANDs ``desc_ready`` with the
shaper's ``init_done``, which rises 256 cycles after the same reset edge, while the unit takes a descriptor on its own
ready. A shorter initialisation would let the intake take a held descriptor that the port has not handed over, once
in every slot.

Clock gating
------------

Both regions get the same request and therefore keep the same phase.

- The request is high while a descriptor or configuration write is offered or ``qstat_llid`` has changed. It stays
  high, from a flop, for four cycles after any work in the unit (initialisation, a held descriptor, free-slot
  refill, any queued frame, any decision, a pulse on an output).
- A request made in cycle N opens the gate from cycle N+1, because the gate enable is a flop. The unit keeps a flop
  of the request (``awake``), clocked by the gated clock, which is high only in cycles in which the gate is known to
  be open. ``cfg_llid_ready`` needs it.
- In release 1.1 ``desc_ready`` is high with the gate closed as long as no descriptor is offered. An offered
  descriptor pulls it low until ``awake`` is set, because the edge that takes the descriptor must reach the intake
  register. A descriptor offered to a closed gate is therefore taken in its third cycle. This is the only path from
  ``desc_valid`` to ``desc_ready``, a few gates long, and it must fit between the input and output budgets of the
  west port (200 ps at 1.25 ns).
- In the 1 GHz grade (``harwich_dss_1g``, release 1.2) those budgets leave -80 ps, so ``desc_ready`` is ANDed with
  ``awake`` instead and reads no input (``grade_1g/patches/40-desc-ready.patch``). It is low with the gate closed. An
  offered descriptor sets the gate enable at its first edge and ``awake`` at its second, and is taken at its third,
  as in release 1.1. After a core reset with nothing offered, ``desc_ready`` is high from the 259th to the 263rd edge,
  while the request still holds the gate open after initialisation, and low from then on (run D2).

Depth read
----------

``qstat_llid`` is sampled in phase 3, both register files are read in phase 0 and ``qstat_depth`` is updated in
phase 1. The value follows a change of ``qstat_llid`` within 6 cycles and is refreshed every slot.

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Handling
     - Unit test
   * - short queue picked again before COMMIT
     - pickable count, decremented at pick and restored on deny
     - one, two, three and four frames on a bonded LLID
   * - same LLID two slots apart reads an old head
     - head forwarding from the decision one slot older, squash on its deny
     - LLIDs 5 and 9 on alternate channels, and a directed run in which one LLID is picked in consecutive slots
   * - enqueue into an empty queue and store capacity
     - spare slot per LLID, capacity ``1024 - NUM_LLID``, ready from the unclaimed count
     - fill to capacity at 256 and 128 LLIDs, then drain
   * - pick uses the class of the previous frame
     - lookahead read of the next slot in phase 1, LLID masked from the pick until its class is loaded and the
       lower classes of its colour held meanwhile
     - LLID 5 with classes 0 then 3 against two class 1 LLIDs

Because of the lookahead, an LLID with a further frame queued is picked at most every second slot. It is picked in
consecutive slots only when its next frame is enqueued right after the pick, and head forwarding covers that case.
The slot in between can go only to a class 0 LLID of the same colour, or to a green LLID when the loading LLID is
yellow. It passes without a decision when the channel has no such request, because the slot's channel is fixed in
stage A. A green class 0 LLID with a backlog therefore sends all its frames ahead of a green class 2 LLID on the
same channel, one every second slot, and three green frames queued after three yellow ones still leave first (the
colour-order case of ``order``).
