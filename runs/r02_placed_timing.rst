Placed timing at 1.25 ns
========================

The first placement of the whole RTL (run R2, commit 716465e, NUM_LLID 240) missed core_clk by 343 ps at the slow
corner with ideal clocks, scan flops, clock gates, OCV and uncertainty in. The limit for this stage was -62 ps (5% of
the period). Every failing path group was in the RTL:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
     - Fix (commit 8ae7a00)
   * - ``u_shaper.u_channel*.level_q``
     - -210 ps
     - refill add, compare with the ceiling, select, then the charge subtract: two carry chains and a compare in series
     - refill, cap and charge taken from registers; the charge lands one cycle after its decision
   * - ``u_time_rx_core.time_q``
     - -168 ps
     - 32-bit Gray decode and the base add in one core cycle
     - the core copy registers the decoded count first
   * - ``core_rst_n`` to the AXI readies
     - -329 ps
     - the readies were gated by a core_clk register, and the test bypass of the reset was merged into that logic
     - an axi_clk copy of the core reset gates the readies; its asynchronous fall is bounded by one axi_clk period
   * - ``gate_req_valid`` to ``u_gate_queue.ready_q``
     - -24 ps
     - 5-bit add and compare behind the late valid
     - both compares from registers, the valid only selects

After the fixes the next run (R3) met setup by 16.9 ps and hold by 6.2 ps at global route, with no overflow. The only
path left near zero is ``desc_valid`` into the free-slot count and ``desc_ready`` (550 ps in and 500 ps out leave 200
ps); repair after the clock tree closes it, and sign-off run S1 measured +50 ps on it.
