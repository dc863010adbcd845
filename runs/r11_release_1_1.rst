Release 1.1: the underrun counters as a functional ECO (F1, S8, S9)
===================================================================

Release 1.1 adds ``CNT_UNDERRUN0`` and ``CNT_UNDERRUN1`` as a functional ECO on the routed layout of release 1.0
(Implementation flow note, section Functional ECO of release 1.1), and closes the findings of the review of release
1.0 (review table, section Release 1.1).

- F1 is the ECO built in the working tree with ``make eco-gds`` while the stages were written (commits 6841c73 to
  a34bf9a). Its final DEF (sha256 1942e96a...) is the one that S8 rebuilt from a clean clone.
- S8 ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit 634a41a (62 minutes, with a
  CI dry run beside it). It rebuilt release 1.0 with the digest of release 1.0, built the ECO to the same final DEF as
  F1, ran every own script (all passed) and the sign-off command with the 1.1 configuration: SIGNOFF FAIL, 29 passed,
  ``constrained`` failed. ``make signoff`` also failed on ``eco-port-compare``. Its lines are in
  ``runs/signoff_s8/``.
- S9 ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` on a clean clone of commit 6b726c5, the release
  commit of release 1.1 (57 minutes). It rebuilt release 1.0 with its digest and the ECO to the same final DEF
  (1942e96a...), and ended with ``SIGNOFF PASS harwich_dss-1.1: 31 passed; not applicable: antenna, levels, faults``
  with the release bars (frozen 6 of 6, goals 7 of 7, record 17 of 17, rebuilt 4 of 4), every own script passing
  (19, with the views' read-back, the model comparison and the port comparison), and ``make signoff`` exit 0. Its
  lines are in ``runs/signoff_s9/``: ``verdicts.txt``, ``own_checks.txt`` and ``comparisons.txt`` (read-back at SS, TT
  and FF, model comparison, port comparison and port differences from 1.0, east edge).
- S10 ran ``make signoff-1.0 SIGNOFF_JOBS=4`` on a clean clone of the same commit beside S9 (55 minutes): release 1.0
  rebuilt from the committed files and signed off with its own configuration, ``SIGNOFF PASS harwich_dss: 30 passed;
  not applicable: frozen, antenna, levels, faults``, every own script, the read-back and the model comparison passing.
- CI (``.ci/run``, which calls ``make ci``) from clean clones with an empty HOME: rc 0 on commit 634a41a (14.5 minutes,
  beside S8) and on commit 3f4d564 (12.7 minutes); it checks the 1.1 RTL and bench with the 1.1 configuration.

What S8 found and what followed
-------------------------------

``constrained`` failed on the first version of the 1.1 shift constraints. It cut the paths of ``scan_en``'s new budgets
into the other domains with plain false paths, which leave a crossing without a bound::

    fail crossings/shift: tx0_clk to core_clk, tx1_clk to core_clk, ref_clk to core_clk: no bound on the paths to
    u_axi.ar_addr_q[10]$_DFFE_PP_/SE, u_axi.ar_addr_q[11]$_DFFE_PP_/SE and 9007 more; ...

Patch 20 now bounds them by one shift period without a hold check, as the test mode's other crossings are. The ECO
repaired and routed the same cells again with the new constraints and gave the same final DEF (sha256 1942e96a...).
``signoff run eco/harwich_dss.toml --only sdc,constrained,exceptions,slack --record`` on that build passed and renewed
the figures that the constraints set (exceptions 37, excepted endpoints 110,424, which the verdict line prints as
1.1042e+05); the other figures of the record are S8's, on the same layout and bench.

``eco-port-compare`` failed on a fault of the comparison. Sign-off lists one row for each kind of check at an endpoint
(an output has a setup row from the core_clk reset and an output setup row from its register, for example), and the
comparison set each row against the ECO's worst at that endpoint, so shift showed 6,449 differences of up to 3 ns. It
now takes sign-off's worst at each endpoint, as the ECO's timing does. On S8's data: 103,555 port paths compared in
both modes at SS and FF, none missing, the largest difference 0.01 ps.

The ECO
-------

.. list-table:: Stages of the ECO, run S8 (the same in F1)
   :header-rows: 1

   * - Stage
     - Result
   * - release 1.0 rebuilt
     - final DEF sha256 b0b9cef7...206a0b, release 1.0's
   * - patch plan
     - 12,284 endpoints compared, 114 differ: 80 new registers, the 32 read data bits and the error bit of the register
       response, the counters' clock gate enable; 774 gates copied, 854 new nets
   * - patch and placement
     - 34 endpoints reconnected, 859 cells added (774 gates, 80 flops, 5 clock leaf buffers), 333 removed, no start cell
       moved; chains 0 to 8 at 1,001 flops, 9 and 10 at 494, 11 at 139
   * - equivalence of the placed patch with the 1.1 netlist
     - EQUIVALENT
   * - routing
     - 1,599 nets routed again (18 of them clear of the east edge on M5), 0 router violations, 0 antenna violations
   * - timing before the repair (sign-off's reading)
     - func SS setup -124.2 ps (``cnt_underrun0_q[31]``), hold at FF +9.3 ps (a new flop's SI); 438 slew misses
   * - repair
     - 43 cells added, 17 new cells resized, no start cell moved, resized or removed; 128 nets routed again; 0 router
       violations; slew and capacitance misses 0
   * - final, sign-off's reading (``eco/eco_measure.tcl``)
     - func SS setup +28.0 ps, func FF hold +20.0 ps at registers, shift FF output hold of ``axi_clk_out`` +10.8 ps

Targets, release 1.0 (S7) against release 1.1 (S9; S8 gave the same figures)
---------------------------------------------------------

.. list-table:: Targets against results: release 1.0 (run S7) and release 1.1 (runs S8 and S9)
   :header-rows: 1

   * - Target (limit)
     - Release 1.0, S7
     - Release 1.1, S9
   * - Setup and hold, func and shift, every clock, SS/TT/FF with OCV
     - setup +42.1 ps (func, SS); hold +19.2 ps at registers (FF), +11.0 ps output hold of ``axi_clk_out`` (shift, FF)
     - setup +28.0 ps (func, SS, a 1.0 path in the LLID state); hold +20.0 ps at registers (FF), +10.8 ps output hold
       of ``axi_clk_out`` (shift, FF)
   * - Port budgets; ``axi_clk_out`` against the AXI registers' mean clock (30 ps)
     - sdc and constrained pass; 25.1 ps (SS), 17.6 ps (FF)
     - sdc and constrained pass; 25.0 ps (SS), 17.5 ps (FF); 103,555 port paths within 0.01 ps of the ECO's timing
   * - Insertion delay (350 ps, 420 ps on axi_clk), skew (80 ps per domain), trunk report at SS
     - core_clk 278.8 / 40.8 ps, axi_clk 252.7 / 12.0, tx0_clk 143.3 / 3.7, tx1_clk 148.3 / 13.7, ref_clk 106.6 / 3.2
     - core_clk 278.9 / 40.7 ps, axi_clk 252.8 / 12.0, tx0_clk 142.1 / 3.4, tx1_clk 148.1 / 13.7, ref_clk 107.1 / 3.2
   * - Gray bus bit-to-bit skew (under 1.0 ns)
     - 37.4 ps
     - 37.2 ps
   * - Idle standard-cell power (15% of sustained)
     - 12.9% (estimate)
     - 12.7% (1.773 mW against 13.969 mW, estimate)
   * - SLVT share (25% of cells)
     - 3.65%
     - 3.70%
   * - Outline 3:2 at 54%, die at most 25,850 um2
     - 196.83 x 131.22 um (25,828 um2), 54.0% at the floorplan; cell area 8,540 um2
     - the same outline and pins (frozen); cell area 8,612 um2
   * - Routing M1 to M7, grid on M8 and M9
     - 0 violations, shorts or opens; DRC and LVS pass
     - 0 violations, shorts or opens; DRC and LVS pass; no M5 within 0.4 um of the east edge
   * - Static IR drop (3% per rail)
     - 2.62% VDD, 2.53% VSS (estimate)
     - 2.62% VDD, 2.53% VSS (estimate)
   * - Decision rate (at most 4 core cycles), channel throughput (at least 1.0 word per tx cycle)
     - 3.909, 1.000
     - 3.909, 1.000
   * - Bench, gate-level simulation, coverage (90% of lines and branches)
     - 12 of 12 runs, gate-level 24 of 24; 99.7% / 99.6%
     - 12 of 12 runs (24.1 s of the 40 s guide), gate-level 24 of 24; 99.7% / 99.6%
   * - Mutants (85% of all, 70% in control logic)
     - 28 of 30, 19 of 20 (main bench alone, as a release requires)
     - 28 of 30, 19 of 20 (main bench alone); survivors 14, 24 and 109 are 1.0's 13, 23 and 108
   * - Scan shift, four-state reset
     - 12 chains pass; no control output unknown after reset
     - 12 chains pass (1,001 flops on each core chain); every reset register known, each skipped reset caught
   * - ECO (release 1.1 only): frozen, cells moved, added, removed, nets rerouted
     - 
     - frozen 6 of 6; 0 moved; 902 added (ceiling 1,000); 333 removed (the except list); 2,138 nets (ceiling 2,360)

The views of release 1.1, in S9: the read-back agreed with sign-off within 0.97 ps at SS and FF and with a fresh
session at TT to 0.00 ps; the timing models were at most 0.82 ps optimistic (``scan_en`` setup, SS) and 18.67 ps
pessimistic (``fetch_rsp_data[55]`` hold, SS), 0.39 and 13.22 ps at TT, 0.32 and 14.05 ps at FF (the 14.05 ps on
``desc_ready`` was a fault of the comparison, review finding R8). The 1.1 abstract equals release 1.0's but for its
generator line. The trunk report of release 1.1 is ``runs/trunk_report_1_1.txt``: the
ungated branch, which holds the register file and its own clock gates, gained 78 sinks (947, against 869 in 1.0): the
64 counter flops on four new leaf buffers of the counters' clock gate, and the 14 hold and synchronizer flops on a new
leaf buffer of the trunk. Its latest sink is now a new synchronizer stage at 266.6 ps (253.8 ps in 1.0), within the
core_clk skew of 40.7 ps (40.8 ps in 1.0). The tx0_clk and tx1_clk branches each gained one flop, on an existing leaf.

Setup at SS fell from +42.1 ps to +28.0 ps. The worst path of 1.1 is a 1.0 path into
``u_decision.u_llid_state.count_q[271]`` that starts at ``u_regfile.table_index_q[4]``, a register whose output also
feeds the copied cone of the register read data. The added load took that endpoint from +108.3 ps to +28.0 ps (its 1.0
worst path started elsewhere). The repair, which may not touch start cells, kept it above its 20 ps margin without
buffering the net. The counters' own paths, at -124.2 ps before the repair, are above +28.0 ps after it.
