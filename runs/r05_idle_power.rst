Idle power brought under 15% of the sustained figure
=====================================================

The first ``make idle-power`` on a routed layout gave 6.514 mW of standard-cell power in the idle run against
15.123 mW in the sustained run, 43.1% against a limit of 15%. We traced the idle figure by unit and by clock branch on
that layout, changed the RTL in four steps, and routed and measured each step. The last layout gives 1.706 mW against
13.488 mW, 12.6%.

Cause
-----

In the idle window the shaper's gate was open in every cycle. The idle run opens LLIDs 0 to 7 and group 0 at a rate of
4 KB per sweep period and a burst of 262 KB, so these buckets take 64 periods (25.6 us) to fill. The window lies
between 1.9 and 5.9 us, every period moves a bucket, and the rule that closes the gate after a period without change
never fires. A probe in the RTL simulation of the same run showed it:

.. code-block:: text

   PROBE move word 0 lanes 11 at 1961.2
   PROBE core 3175 shaper 3175 queues 0 sched 0 fetch 0 periods 10 changed 10 idle_cycles 0

Only four bucket words and one group moved per period, but the sweep issued all 120 word operations and 64 group
visits, and all 2,139 shaper flops were clocked. The rest of the idle figure came from flops on ungated clocks that
hold their value while idle: the register file (492 flops), the channels' frame and GATE registers, the grant
hand-over data, the time receivers' base and the AXI slave's data registers. The testbench also leaves random data on
``fetch_rsp_data`` between beats, and each bit fans out to ten skid buffer entries through repair buffers.

Fix
---

- The shaper drops the word operation or group visit of an entry that rests, that is, one whose last refill moved
  nothing in a calm period. Any charge, table access or refill of a negative group clears every resting flag. The
  pipelines, hints, group signs, resting flags and table state moved behind a gate of their own (``u_gate_bulk``),
  the channel buckets behind another, and the sweep's two rate-word registers behind two small gates. The shaper
  unit document has the rules.
- A channel bucket now also counts as moving while its registered ceiling differs from ``CHn_BURST``, so a burst
  written while its clock is stopped is taken up before the next refill.
- Each channel clocks its port word, frame, GATE and FCS registers through ``u_gate_frame``, whose enable is a flop
  set one cycle ahead. The idle word stays on the port with the clock stopped.
- The register file clocks its configuration and access registers through ``u_gate_access`` and its counters through
  ``u_gate_count``. The grant hand-overs, the time receivers' base and the AXI slave gate their data registers in the
  same way.
- ``fetch_rsp_data`` is ANDed with ``fetch_rsp_valid`` by 128 library cells before the skid buffers.

Every new gate takes ``test_mode | scan_en`` on its test enable.

Runs
----

All figures are from ``make idle-power CHECK_STAGE=6_final`` at the typical corner with extracted parasitics. The
stage is ``6_final`` of the layout folder named.

.. list-table::
   :header-rows: 1

   * - Step
     - Layout
     - Idle (mW)
     - Sustained (mW)
     - Ratio
     - Verdict
   * - before
     - ``build/layout``, routed 06:57
     - 6.514
     - 15.123
     - 43.1%
     - fail
   * - shaper bulk gate and resting entries, channel frame gate, register file gates
     - ``build/power_flow``, first run
     - 2.946
     - 14.650
     - 20.1%
     - fail
   * - channel bucket gate, sweep data gates, grant and time base gates
     - ``build/power_flow``, second run
     - 2.267
     - 13.844
     - 16.4%
     - fail
   * - AXI slave data gates
     - ``build/power_flow3``
     - 2.143
     - 13.756
     - 15.6%
     - fail
   * - return data isolation
     - ``build/power_flow``, fourth run
     - 1.706
     - 13.488
     - 12.6%
     - pass

.. code-block:: text

   run        sequential     combin.       clock    cells_mW    macro_mW
   workload        7.858       1.491       4.139      13.488      41.968
   idle            0.686       0.233       0.787       1.706      10.858
   idle_power: idle 1.706 mW is 12.6% of sustained 13.488 mW, limit 15%: PASS

The sustained figure fell by 1.6 mW as well, mostly in the shaper's sweep registers and the return bus, which lowers
the limit to 2.02 mW. Macro power in the idle window fell from 23.1 to 10.9 mW because the bucket and group macros now
see edges only for real operations. Macros are not part of the ratio.

Idle power by unit
------------------

Instance power from the same reports, summed by top-level instance. Clock buffers and the trunk are listed apart, and
repair, input and hold buffers outside the units are under other.

.. list-table::
   :header-rows: 1

   * - Part
     - Before (mW)
     - After (mW)
   * - shaper
     - 2.074
     - 0.253
   * - clock buffers and trunk
     - 1.866
     - 0.771
   * - other buffers
     - 1.106
     - 0.237
   * - register file
     - 0.478
     - 0.005
   * - channels (two)
     - 0.301
     - 0.038
   * - time receivers (three)
     - 0.279
     - 0.218
   * - AXI slave
     - 0.108
     - 0.011
   * - grant hand-overs (two)
     - 0.140
     - 0.010
   * - fetch, frame FIFOs, GATE queue, MPCP time, clocks and resets
     - 0.158
     - 0.159

Of the 0.771 mW in clock buffers, 0.330 mW is the core_clk trunk and its ungated branch, 0.108 mW the shaper branch
in front of its inner gates, 0.161 mW the two tx trees and 0.050 mW axi_clk. The shaper region clock still runs in
every cycle of the window, because the sweep reads the rate macro for the buckets that fill.

Checks on the last layout
-------------------------

- Bench (``signoff run --only bench``) after each RTL step, and once more on the final RTL: the same three runs fail
  as on the RTL before, each on frames still open at the end of its drain window (workload, reset_tx, gate), with
  identical check lines. The workload run also reads a ``CNT_ALLOW`` that counts the frames left open. For one
  testbench version the capacity run failed on ``CNT_ALLOW`` as well, in the same way on the RTL before our changes,
  and it passes on the present testbench.
- Scan shift (``make scan-sim``): 12 chains pass. With the test enable of ``u_chan0.u_gate_frame`` tied low in a copy
  of the netlist, chain 9 fails all 757 compared bits.
- Equivalence of the placed netlist with the RTL (``make equiv``): equivalent.
- Four-state reset simulation of the synthesized netlist (``make xprop``): pass.
- Gray bus skew: worst 55.1 ps. SLVT share 2.49%.
- Setup at the slow corner in the final report: met (worst slack 14.2 ps).
- Trunk report: core_clk skew 93.5 ps, over the 80 ps limit. The only early sink is the clock pin of the rate macro
  (``u_shaper.u_sweep.u_rates``) at 190.9 ps against 245 to 284 ps for every register. The macro leaf step after the
  tree copies the nearest leaf buffer of ``shaper_clk``, and that net now mostly feeds the shaper's inner gates,
  which the tree builder places early. The layout before had 36.9 ps.

Trial of the macro leaf step
----------------------------

We laid out the same RTL once more in ``build/power_flow5`` with a copy of the macro leaf script in which
``leaf_nets`` passes over the clock pins of ICG cells, so that only nets that drive registers count as leaves. The rate
macro then took a copy of ``clkbuf_leaf_4`` instead of ``clkbuf_leaf_0`` of ``shaper_clk``.

.. list-table::
   :header-rows: 1

   * - Layout
     - core_clk skew
     - Worst setup slack
     - Idle / sustained
     - Ratio
   * - ``build/power_flow``, stock macro leaf step
     - 93.5 ps, fail
     - 14.2 ps
     - 1.706 / 13.488 mW
     - 12.6%
   * - ``build/power_flow5``, leaves without gate loads
     - 43.8 ps, pass
     - 20.7 ps
     - 1.717 / 13.527 mW
     - 12.7%

Scan shift and the Gray bus check also pass on the trial layout. The flow scripts were not changed, so the stock
step can still pick a shallow leaf on the next layout.

Open
----

- The macro leaf step should pass over clock gate loads as in the trial, or otherwise match the macro's leaf to the
  register latency of its net.
- The unit testbench of the shaper expects every entry to be refilled once per period, which no longer holds for
  resting entries, and its channel bucket model predates the one-cycle charge of the channel bucket. With its channel
  check taken out, the charge answers, levels and table reads agree with the RTL before our changes in every section.
- Not run: the whole sign-off, hold at the fast corner, power at other corners, and glitch power.
