First whole sign-off (S1)
=========================

The first routed layout (built at 06:40 from the RTL of commit 6bd98f4) was judged by the whole sign-off command:
``signoff run signoff/harwich_dss.toml -D build=build/snap1`` on a copy of its netlist, DEF and GDS. It took 35
minutes on 6 cores. The verdict was SIGNOFF FAIL, with 18 checks passed.

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - passed
     - lock, design, size, equiv, rtl, placement, grid, macros, routing, lvs, drc, parasitics, corners, electrical,
       clocks, sdc, constrained, exceptions
     - setup +50 ps (func, SS), hold +15 ps (func, FF), 0 router markers, 0 DRC violations
   * - failed, mended since
     - structure, crossings, slack (shift)
     - constant and unread port bits and every crossing had no entry; shift removal -27 ps on the reset synchronizers
   * - failed, open
     - bench, gatesim, coverage, mutants, power, ir, goals
     - three runs end with frames still open (workload, gate, reset_tx); the rest need a passing workload run
   * - not applicable
     - frozen, antenna, rebuilt, levels, faults
     -

Lines from the report::

    FAIL  slack        42 of 45 items passed, 614 s
            fail removal/shift/SS: -0.027015 ns (at least 0), core_rst_n to u_clock_reset.u_rst_core.stage1_q$_DFF_PN0_/RESETN
    FAIL  crossings    1 of 2 items passed, 298 s
            fail unlisted/func: 12160 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_regfile.time_load_value[9] (core_clk), ...
    OPEN  bench        15 of 18 items passed, 1271 s
            fail run/test=reset_tx: ... open frame 70: LLID 4, length 69, taken at 7968.125 ns, never read

Diagnosis and fixes:

- The crossing search found the raw reset ports at 12,160 registers. Synthesis had merged the test-mode reset bypass
  into the logic behind it, so case analysis on ``test_mode`` no longer cut the ports. The bypass is now a single
  library cell behind a wrapper (commit ab0896e), and the remaining crossings are listed with their schemes
  (commit bce3abc).
- In shift mode the reset ports had a clocked input delay and a removal check. They now get the same bound and no
  hold check as in functional mode (commit ab0896e).
- The low address bits of ``fetch_req_address`` are constant and the ignored descriptor and AXI address bits are
  unread, as the interface note says; both are listed under ``[[allow]]``.
- The bench failures are under investigation: a frame of LLID 4 taken after both channel resets is dequeued and never
  read, which points at the RTL, while the workload and gate runs leave frames open at the end of a drain window that
  may be too short for their backlog.

Figures: 50,317 synthesized cells, 57,295 placed cells, cell area 8,231 um2, core 191.6 x 127.7 um, utilization
56.9%, clock latency 207 ps and skew 17 ps at the port registers (core_clk, SS), 407 mm of wire.
The report's verdict lines are in ``runs/signoff_full1/verdicts.txt``.
