Clocks, resets and register access
==================================

The infrastructure unit holds everything that is shared by the other units. ``dss_clock_reset`` makes axi_clk, the four
regional gated clocks and every synchronized reset. ``dss_axi_slave`` terminates the AXI4-Lite port on axi_clk and
``dss_regfile`` holds the registers on the ungated core_clk. The unit also owns the memory wrappers, the clock gate
wrapper and the two synchronizers that the other units instantiate.

Clocks and gates
----------------

We divide core_clk by two with an integrated clock gate (``u_gate_axi``) whose enable is a flop that toggles on every
core_clk edge. The gate passes every second pulse, so axi_clk is high for half a core period and rises on every second
core edge. The SDC defines it on the gate output with ``-edges {1 2 5}`` and master core_clk. Because the divider is a
gate and not a flop, the tree builder balances axi_clk against core_clk through the gate. The port ``axi_clk_out`` is
driven by the same net.

The four regional gates sit at the end of the core_clk trunk.

.. list-table::
   :header-rows: 1

   * - Gate
     - Output
     - Enable flop input
   * - ``u_gate_queues``
     - ``queues_clk``
     - ``queues_busy`` or core in reset
   * - ``u_gate_shaper``
     - ``shaper_clk``
     - ``shaper_busy`` or core in reset
   * - ``u_gate_sched``
     - ``sched_clk``
     - ``sched_busy`` or core in reset
   * - ``u_gate_fetch``
     - ``fetch_clk``
     - ``fetch_busy`` or core in reset or either channel in reset (as seen on core_clk)

Each enable is a plain flop on the ungated branch with no logic after it, and it is placed beside its gate as a
balanced sink. A unit must therefore raise its busy one cycle before it needs an edge. Event pulses towards the
counters must also be back at 0 before a region stops its own clock, because a gated flop holds its value.

Every gate takes ``test_mode`` or ``scan_en`` on its test enable. In test mode every gate is open, so axi_clk equals
core_clk.

Below these, the shaper, the channels, the grant hand-overs, the time receivers, the register file and the slave
gate registers of their own with ``dss_clock_gate``. The top level drives each of these gates' test enable with
``test_mode | scan_en`` (``unit_gate_test``), so scan shift clocks every flop. Their enables are built inside the unit
from flops and a few gates, and are timed against the clock at the gate.

Idle power is a target, so the gates are part of the function. The table gives when they must be closed and when
open, counted in edges of the gate's own clock. A quiet block has taken no descriptor, grant or AXI access and sent no
frame for 2 us, and every LLID, group and channel bucket sits at its cap or has rate 0. The shaper gates close only in
such a block, because a filling bucket keeps the shaper clocked (shaper note, section Idle and the clock gates).

.. list-table::
   :header-rows: 1

   * - Case
     - Gates
   * - quiet block, ``test_mode`` at 0
     - every gate except ``u_gate_axi`` passes no edge
   * - block with no work but buckets still filling
     - every gate except ``u_gate_axi``, ``u_gate_shaper`` and the four gates inside the shaper passes no edge
   * - descriptor offered to a quiet block
     - ``u_gate_queues``, ``u_gate_sched`` and ``u_gate_shaper`` pass the second core edge at which ``desc_valid``
       is high
   * - core reset
     - the four regional gates pass every core edge from the second edge of the reset
   * - channel reset of a quiet block
     - ``u_gate_fetch`` passes an edge by the fifth core edge after the port falls (a copy lag of at most three
       edges, the enable flop and the gate), and none from 1 us after the release, once the flush is over
   * - ``test_mode`` at 1
     - every gate passes every edge of its clock

Reset synchronizers
-------------------

Each reset port goes through a ``dss_reset_sync``: two flops with an asynchronous clear, so the output falls as soon as
the port falls and rises on the second edge after the port rises. These are the only asynchronous flops in the block,
and they stay out of the scan chains. In test mode the output is the port itself.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Output
   * - ``u_rst_core``
     - core_clk
     - ``core_rst_n_sync``
   * - ``u_rst_axi``
     - axi_clk
     - ``axi_rst_n_sync``
   * - ``u_rst_tx0``, ``u_rst_tx1``
     - tx0_clk, tx1_clk
     - ``tx0_rst_n_sync``, ``tx1_rst_n_sync``
   * - ``u_rst_ref``
     - ref_clk
     - ``ref_rst_n_sync``
   * - ``u_rst_axi_core``
     - core_clk
     - axi reset for the divider only

The sixth synchronizer exists for the divider. ``axi_rst_n_sync`` needs axi_clk edges to settle, and axi_clk does not
run until the divider leaves reset.

The cross-domain copies are a ``dss_sync`` of the other domain's synchronized reset. They have no reset of their own,
so each one reports the other domain's state and nothing else. They lag the source by two or three edges of the
receiving clock.

.. list-table::
   :header-rows: 1

   * - Copy
     - Clock
     - Source
   * - ``core_sees_tx0_rst_n``, ``core_sees_tx1_rst_n``
     - core_clk
     - ``tx0_rst_n_sync``, ``tx1_rst_n_sync``
   * - ``core_sees_ref_rst_n``
     - core_clk
     - ``ref_rst_n_sync``
   * - ``tx0_sees_core_rst_n``, ``tx1_sees_core_rst_n``
     - tx0_clk, tx1_clk
     - ``core_rst_n_sync``

The channels need no copy of the ref reset, because MPCP time reaches them with its own ready level. The AXI slave
needs no copy of the core reset either. axi_clk is synchronous to core_clk, so the slave uses ``core_rst_n_sync``
directly and sees a core reset without the lag.

What a reset does here
----------------------

- A core reset alone clears the register file, the counters and any table access, and opens the four regional gates
  so the units see edges during their synchronous reset. The divider keeps running, so axi_clk and ``axi_clk_out``
  carry on.
- An axi reset alone clears the slave and its half of the request handshake. The register file also clears its
  response toggle, so the core repeats no access afterwards. Registers and tables keep their values.
- The divider is reset only while core and axi are both in reset. At power-on axi_clk is then held low until one of
  the two resets is released.
- A ref reset clears the MPCP time load handshake on the core side (see below).
- A channel reset keeps the fetch gate open until the core has seen it released. The fetch unit keeps
  ``fetch_busy`` high for the rest of its flush.

AXI to core crossing
--------------------

The slave takes one read and one write at a time and hands one access at a time to the register file. The handshake
is a pair of toggles with no synchronizers, since both sides share one clock tree.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``req_toggle``
     - slave
     - flips when a new access is issued
   * - ``req_write``, ``req_addr[11:2]``, ``req_wdata``, ``req_wstrb``
     - slave
     - the access, held until the response is taken
   * - ``rsp_toggle``
     - register file
     - copied from ``req_toggle`` when the access is done
   * - ``rsp_rdata``, ``rsp_error``
     - register file
     - read data and SLVERR flag, held until the next access

The register file acts on the first core edge that sees the toggles differ, and the slave sees the answer on its next
edge. An access therefore takes one axi cycle inside the block. Every signal from core to axi changes only once per
access and holds until the slave has issued the next one, so it is stable over both core cycles of an axi cycle. The
core to axi paths still have one core period, because a core flop can change on the edge between two axi edges.

Writes and reads alternate when both are waiting. Address, data and readies are registered, because the port budget
leaves no room for a combinational path from a valid to a ready.

The slave clocks its data registers only when they load, through three gates. ``u_gate_capture`` opens on an address
or data handshake, ``u_gate_request`` when an access is issued to the core and ``u_gate_read_data`` when read data or
an abort is loaded, and in reset. The handshake, response and abort flops stay on axi_clk.

Core reset during an access
---------------------------

The readies ``axi_awready``, ``axi_wready`` and ``axi_arready`` are ANDed with ``core_rst_n_sync`` inside the slave,
so they fall at once when the core reset is asserted and rise again when it is released. While the
core is in reset the slave forces ``req_toggle`` to 0, to match the cleared ``rsp_toggle`` on the core side.

Every access that was taken before or during a core reset and not yet answered is answered with SLVERR and read data
0. This covers an access in flight to the core, an address or data phase that was waiting for its other half, and a
response that the core produced on the edge just before the reset. A write cut this way may or may not have taken
effect. Only ``TIME_LOAD`` can show the difference, because the core reset returns every other register and table to
its reset value.

Register file
-------------

The registers, fields and reset values are those of the interface note (section Registers). A few points are left to
the implementation.

- An address that holds no register answers SLVERR with read data 0. A write to a read-only register answers OKAY and
  changes nothing.
- ``axi_wstrb`` is honoured per byte on every read-write register, ``TABLE_CMD`` included.
- The counters add one for each cycle in which their event input is high.
- ``PARAMS`` bits 23:16 hold ``ceil(NUM_LLID / 3)``, which is 86 at 256 LLIDs.
- ``CTRL``, ``OLT_MAC``, ``PHY_OFFSET`` and ``SYNC_TIME`` are held registers that the channels use without a
  handshake. A channel takes ``OLT_MAC``, ``PHY_OFFSET`` and ``SYNC_TIME`` only while it is disabled in ``CTRL`` and
  idle, so a write while it is enabled takes effect at its next disable.

The register file sits on the ungated branch, so all but five of its flops are clocked through two gates of its own.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open while
   * - ``u_gate_access``
     - configuration, response data and error, table command and data, MPCP time load
     - an access is pending (``req_toggle`` differs from ``rsp_toggle``), a table read returns, core or ref reset
   * - ``u_gate_count``
     - the five counters
     - any counter event, core reset

``rsp_toggle`` and the three table request flags stay on core_clk.

MPCP time load
~~~~~~~~~~~~~~

A write to ``TIME_LOAD`` stores the register's new value in ``time_load_value`` and flips ``time_load_toggle``. Both
are cleared by ``core_sees_ref_rst_n`` and not by the core reset, so a core reset alone never looks like a load to the
time unit. A write made while the ref domain is in reset is dropped, because the time restarts at 0 in any case. The
readback of ``TIME_LOAD`` is a separate register that follows the core reset.

Table access
~~~~~~~~~~~~

Software writes ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``, then ``TABLE_CMD``, and polls bit 31. A write to
``TABLE_CMD`` while it is busy is ignored, and so are writes to the two data registers, which keeps the request data
stable.

1. The command is latched and busy is set.
2. For tables 0, 1 and 2 the register file raises ``tbl_req_valid`` towards the shaper and holds it until
   ``tbl_req_ready``.
3. A write to table 0 also raises ``cfg_llid_valid`` towards the decision pipeline with the group (bits 61:56) and the
   channel mask (bits 63:62), held until ``cfg_llid_ready``.
4. The access ends when ``tbl_rsp_valid`` has arrived and the decision pipeline has taken its part. For a read the
   response word is written into ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``.

A write to table 2, any access to table 3 and an index outside the table (``NUM_LLID`` or more for tables 0 and 2, 64
or more for table 1) send no request and finish at once.

Review items
------------

.. list-table::
   :header-rows: 1

   * - Item
     - How it is handled
   * - Plan review, finding 7 (divider and regional gates in core reset)
     - The divider is reset only while core and axi are both in reset. Each regional enable has its region's reset
       ORed in, and the fetch enable also has both channel resets.
   * - Plan review, finding 15 (ready at the first edge of a reset)
     - The slave readies are ANDed with ``core_rst_n_sync`` and ``axi_rst_n_sync``, which both assert asynchronously.
   * - Second review of the plan, case 6 (AXI access cut by a core reset)
     - The access is kept in the slave, outside the core reset, and answered with SLVERR.
   * - Second review of the plan, case 5 (channel reset with the fetch gate closed)
     - The fetch enable includes both channel resets as seen on core_clk.
