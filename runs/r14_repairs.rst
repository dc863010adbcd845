Release 1.4: eight repairs and their tests (T1 to T8)
=====================================================

Release 1.4 is release 1.1's function with eight faults mended. Each fault got a test before its mend: a bench case
for the seven functional faults and the reset-path timing check for the eighth. Each test was run on the RTL of
commit 390e067 (release 1.1's patches folded into ``rtl/``, nothing mended) and failed, and passes on the mended RTL.
The bench ran in Verilator as the sign-off command's bench step builds it, and the cases of T2, T5, T6 and T7 also in
the four-state simulator, with the same result.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Test
     - On 390e067
     - Mend
   * - T1
     - start-word CRC-8 taken MSB first without reflection
     - case ``start_crc`` behind ``gate``; model tests of 0x07, 0x96, 0xC8
     - BENCH FAIL (8 checks): LLID 0 sent ``fb 55 d5 55 55 00 00 d6``, expected ``... 07``; LLID 1 ``d1`` for
       ``96``; LLID 0xFF ``25`` for ``c8``
     - ``crc8_byte`` in ``dss_channel_tx`` reflected (shift right with 0xE0); bench package, model and case files
       follow clause 65
   * - T2
     - a beat taken at the edge that takes its request is discarded
     - case ``zero_latency`` behind ``latency``
     - BENCH FAIL (18): frame 0 of LLID 40 starts with the bytes of its second beat; ``CNT_UNDERRUN0 reads 2,
       expected 0``
     - ``beat_keep`` also counts the request taken at the same edge
   * - T3
     - one channel's returns stretch the other's latency through the shared ``fetch_rsp_ready``
     - case ``shared_ready_deadline`` behind ``latency``
     - BENCH FAIL (19): 11 error words, ``CNT_UNDERRUN0 reads 5``, ``CNT_UNDERRUN1 reads 6``, ready low in 1,626
       core cycles, first beats up to 93 core cycles after their requests, every beat within 64 counted cycles
     - a pool of 14 skid entries shared by both channels
   * - T4
     - a grant waiting behind a GATE misses the next frame boundary
     - case ``gate_queue`` behind ``gate``
     - BENCH FAIL: start word 2 after five grants is a data frame; ``GATE 2 of 32 ... starts 13 tx cycles after``
       the previous one, where the idle rule allows 12
     - the time history runs whether or not a grant waits, and the grant is taken with the start decision
   * - T5
     - a lower class of the same colour picked while a class-0 LLID loads its next class
     - case ``class_order`` behind ``order``
     - BENCH FAIL (2): green order ``20 21 20 21 ...``, yellow ``22 23 22 23 ...``
     - a slot after a pick is held for the levels the loading LLID may reach
   * - T6
     - round robin over blocks of 16 LLIDs
     - case ``round_robin`` behind ``order``
     - BENCH FAIL (1): order ``2 138 178 9 138 178 15 ...``
     - one last-winner pointer per class over all LLIDs
   * - T7
     - a channel reset lets an enabled channel take settings written while enabled
     - case ``config_hold`` behind ``regs``
     - BENCH FAIL (6): GATEs after a tx0 reset carry B's source address, stamp offset and sync time, and B's high
       and C's low MAC bits when the reset falls between the two MAC writes
     - the settings copies are not reset by the channel reset, and the enable synchronizer is cleared by the core
       reset only
   * - T8
     - the reset-assertion path to the readies is timed nowhere
     - ``make reset-paths`` (clear arcs enabled, SS and FF, every reset port to every ready and response output)
     - SS FAIL on layout N1 (release 1.1's RTL with the released flow): ``core_rst_n`` to ``gate_req_ready`` 737.4 ps,
       slack -24.9 ps
     - a copy of the core synchronizer's second stage, held at the west edge, gates the three west readies; worst
       slack +318.1 ps at SS (``core_rst_n`` to ``desc_ready``) and +515.6 ps at FF on layout N4, +166.6 ps and
       +441.0 ps on N5

T3 needed a second case. The first, ``shared_ready``, sends one channel's beats in bursts and the other's at their
latest counted cycle; with every beat legal it passed on 390e067 (first beats at most 76 to 79 core cycles after
their requests), so it stays in the bench as a case that does not catch the fault alone. ``shared_ready_deadline``
holds every beat until the oldest waiting beat reaches its limit and then sends that channel's waiting beats back to
back, the later burst first, on both channels. It was seen to fail its own legality check when the bursts start one
counted cycle late.

The bench also lost an allowance of its monitor that the interface note does not give: a data frame could start
ahead of a waiting grant for 200 ns after the previous GATE. It had hidden T4's fault in ``gate``, ``workload`` and
``reset_tx``, which failed on it too once it was gone.

Run the cases with ``make bench``; the failing lines above came from the bench on a clone of 390e067.

Layouts
-------

Each layout ran ``make gds`` from synthesis on the named tree; figures are the flow's own (finish report, ECO log,
``make floorplan-check``, ``make reset-paths``), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Figures
   * - N1
     - commit 390e067 (release 1.1's RTL)
     - setup +1.42 ps; floorplan utilization 54.2%; reset-paths SS ``core_rst_n`` to ``gate_req_ready`` -24.9 ps
   * - N2
     - pick, channel and fetch beat repairs
     - setup +22.6 ps; the ECO stopped on hold checks 0.00x ps below its margin, which led to commit 66675d8
   * - N3
     - N2 with the reset copy placed by the placer
     - setup +8.6 ps; reset-paths SS +46.5 ps
   * - N4
     - commit 11fc2ad with a 12-entry pool
     - setup +16.91 ps; floorplan utilization 56.1% (check fails); reset-paths SS +318.1 ps, FF +515.6 ps
   * - N5
     - commit 7d1c9e0 (14-entry pool)
     - setup +14.37 ps, TNS 0; floorplan utilization 56.8% (check fails); bench 18 of 18 items
   * - N6
     - commit 1e6bb71 (the clock gate and reset copy placement folded into one proc)
     - the same as N5; global routing 566 tracks over the adjusted capacity on 540 gcell edges
   * - N7
     - commit 57ce9b2 (reset copy behind stage 2, placement density 0.60, routability aim 0.8)
     - setup +6.04 ps, TNS 0; 18 gcell edges one track over, all with free tracks; bench 18 of 18 items
   * - N8
     - commit f9128b2 (``axi_clk_out``'s port buffer upsized to ``BUFx12f``)
     - setup +5.54 ps, TNS 0; 22 gcell edges one track over, all with free tracks; ``axi_clk_out`` 27.9 ps after
       the AXI registers' mean at SS

Sign-off run S28, ``make signoff`` on layout N6 in the working build, was stopped once it had shown that the
crossing check fails on the core reset synchronizer:

.. code-block:: text

   FAIL  crossings    16 of 17 items passed, 382 s
         fail reset/core_rst_n: core_rst_n to u_clock_reset.u_rst_core.stage1_q: stage 1 of 2
         (u_clock_reset.u_rst_core.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds
         u_clock_reset.u_rst_core.g_port_copy.stage2_copy_q, u_clock_reset.u_rst_core.stage2_q

The port copy now takes ``stage2_q`` and releases one core edge after it, so the readies still rise only once the
logic has left reset; the crossing check passes (17 of 17) and so does the bench. The same run's own scripts passed
but the floorplan check (utilization, listed in ``signoff/pending``), and global routing was found over capacity,
which the placement settings of layout N7 answer (Implementation flow note, section Release 1.4).

Run S29, ``make signoff SIGNOFF_ARGS="--release --record"`` on a clean clone of b879968 with an empty HOME (layout
N7), ran every own script and built the views, but the sign-off command refused the pair of options:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   forwarded_clock: axi_clk_out 37.8 ps from the mean arrival of axi_clk at SS, limit 30 ps: FAIL
   FAIL SS: desc_valid hold: model 123.45 ps, block 86.62 ps (u_decision.u_queue_mgr.u_free_list.unclaimed_q[8]$_SDFF_PP1_/D)

The forwarded clock led to layout N8. The timing model's excess on ``desc_valid`` stays on N8 (32.2 ps of hold and
22.0 ps of setup at SS, against 21 ps) and is listed in ``signoff/pending``.

Run S30, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` on layout N8 in the working build (commit 53d6647),
ended with ``SIGNOFF PASS harwich_dss: 29 passed; not applicable: frozen, antenna, levels, faults, record`` and wrote
``runs/signoff.csv``. Every own script passed but the floorplan check (utilization 56.9%), the views' read-back (shift
at SS 2.03 ps and 2.11 ps off, against 2 ps) and the model comparison (``desc_valid``), all three listed in
``signoff/pending``. Excerpts are in ``runs/signoff_s30/``.

The two views items were then traced to terms of their tolerances and the tolerances derived on the layout
(``runs/r14_views.rst``, runs J1, RP1, VC1, VC2 and RB1). The floorplan item closed with synthesis taking the kit's
weak cells (``runs/r14_area.rst``, run A5): 52.5% at the floorplan. Layout N9 lays that netlist out with N8's settings
and scripts (commit f1e4813, routed with no violation; views renewed at 7c18220), and both tolerances were derived
again on its views (runs J2, VC3, VC4 and RP2).

Run S31, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` on layout N9 in the working build (commit 5e87e72),
ended with ``SIGNOFF PASS harwich_dss: 29 passed; not applicable: frozen, antenna, levels, faults, record`` and
``make signoff passed``: all 14 own scripts, the read-back (then with 4 ps; shift at SS 1.45 and 1.17 ps off), the
model comparison (17 ps; 14.51 ps at most) and the abstract comparison. It wrote ``runs/signoff.csv``. Setup +49.4 ps
(func, SS), hold +19.2 ps at every register (FF) and +1.0 ps on ``axi_clk_out``'s output hold in shift at FF.
Excerpts are in ``runs/signoff_s31/``.
