Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Stage reached
     - Setup WNS core_clk
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - commit 0cb07ab, NUM_LLID 128 to 256
     - synthesis
     - -251 ps (estimate, 240 LLIDs)
     -
     -
     -
     -
     - 12,256
     - r01_first_synthesis.rst
   * - R2
     - commit 716465e
     - global placement
     - -343 ps (ideal clocks)
     - -1.0 ns
     -
     -
     -
     -
     - r02_placed_timing.rst
   * - R3
     - commit 8ae7a00
     - global route
     - +16.9 ps
     - 0
     - +6.2 ps
     - none
     -
     -
     - r02_placed_timing.rst
   * - S1
     - commit 6bd98f4, layout of 06:40
     - routed, GDS, whole sign-off
     - +50 ps (SS)
     - 0
     - +15 ps (FF, func)
     - none
     - 0
     - 8,231
     - r03_first_signoff.rst
   * - S2
     - commit 5db2962
     - routed, GDS, whole sign-off
     - +33 ps (SS)
     - 0
     - +4.9 ps (FF, shift)
     - none
     - 0
     - 8,418
     - r04_second_signoff.rst
   * - S3
     - commit 5ef9cab, layout of S2
     - whole sign-off with a passing bench
     - +33 ps (SS)
     - 0
     - +4.9 ps (FF, shift)
     - none
     - 0
     - 8,418
     - r06_third_signoff.rst
   * - S4
     - commit 96f45df, clean clone, ``make signoff``
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +38.9 ps (SS)
     - 0
     - +10.6 ps (FF, shift output hold)
     - none
     - 0
     - 8,547
     - r07_fourth_signoff.rst
   * - S5
     - commit 9795af7, clean clone, ``make signoff`` with a missing scan chain file
     - routed, GDS, whole sign-off, SIGNOFF PASS; ``make signoff`` fails on ``scan-sim``, as it should
     - +38.9 ps (SS)
     - 0
     - +10.6 ps (FF, shift output hold)
     - none
     - 0
     - 8,547
     - r09_signoff_exit.rst
   * - E1
     - commit 9795af7 with the ECO stage, ``make eco``, ``make gds``
     - post-route ECO, GDS, sign-off slack, electrical and routing
     - +38.9 ps (SS)
     - 0
     - +18.1 ps (FF, shift)
     - none
     - 0
     -
     - r08_route_eco.rst
   * - E2
     - commit 0710194 with the ECO and ``BUFx12f`` macro clock leaves, ``make gds``
     - post-route ECO, GDS, sign-off slack, clocks, electrical and routing
     - +42.1 ps (SS)
     - 0
     - +19.2 ps (FF)
     - none
     - 0
     -
     - r08_route_eco.rst
   * - S6
     - commit 2efb195, clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - routed with the post-route ECO, GDS, views, whole sign-off, SIGNOFF PASS, every own script passes
     - +42.1 ps (SS)
     - 0
     - +11.0 ps (FF, shift output hold of ``axi_clk_out``), +19.2 ps at registers
     - none
     - 0
     - 8,540
     - r10_release.rst
   * - S7
     - commit fd5b055 (release 1.0), clean clone, ``make signoff SIGNOFF_ARGS=--release``
     - routed with the post-route ECO, GDS, views, whole sign-off with the release bars, SIGNOFF PASS, every own
       script passes
     - +42.1 ps (SS)
     - 0
     - +11.0 ps (FF, shift output hold of ``axi_clk_out``), +19.2 ps at registers
     - none
     - 0
     - 8,540
     - r10_release.rst
   * - F1
     - commits 6841c73 to a34bf9a in the working tree, ``make eco-gds`` (release 1.1 ECO on the rebuilt 1.0)
     - functional ECO: patch, equivalence, routing, repair, final stage and GDS; partial sign-off (frozen, crossings,
       structure, placement, routing)
     - +28.0 ps (SS, the ECO's own sessions)
     - 0
     - +20.0 ps at registers (FF), +10.8 ps ``axi_clk_out`` (shift, FF)
     - none
     - 0
     - 8,612
     - r11_release_1_1.rst
   * - S8
     - commit 634a41a, clean clone, ``make signoff SIGNOFF_ARGS=--record`` (release 1.1)
     - 1.0 rebuilt with its digest, ECO to GDS, every own script passes; sign-off 29 passed, ``constrained`` failed
       (scan_en budgets cut by false paths), ``eco-port-compare`` failed (a fault of the comparison)
     - +28.0 ps (SS)
     - 0
     - +10.8 ps (FF, shift output hold of ``axi_clk_out``), +20.0 ps at registers
     - none
     - 0
     - 8,612
     - r11_release_1_1.rst
   * - S9
     - commit 6b726c5 (release 1.1), clean clone, ``make signoff SIGNOFF_ARGS=--release``
     - 1.0 rebuilt with its digest, ECO to GDS, views, whole sign-off of 1.1 with the release bars, SIGNOFF PASS (31
       passed), every own script, read-back, model and port comparison passing
     - +28.0 ps (SS)
     - 0
     - +10.8 ps (FF, shift output hold of ``axi_clk_out``), +20.0 ps at registers
     - none
     - 0
     - 8,612
     - r11_release_1_1.rst
   * - S10
     - commit 6b726c5, clean clone, ``make signoff-1.0`` (release 1.0 with its own configuration)
     - 1.0 rebuilt with its digest, GDS, views, whole sign-off of 1.0, SIGNOFF PASS (30 passed), every own script,
       read-back and model comparison passing
     - +42.1 ps (SS)
     - 0
     - +11.0 ps (FF, shift output hold of ``axi_clk_out``), +19.2 ps at registers
     - none
     - 0
     - 8,540
     - r11_release_1_1.rst
   * - D1
     - commit 6d4d447, the 1 GHz grade's RTL (by its own synthesis rule and by the base rule at 1.25 ns) and release
       1.1's
     - synthesis; input-to-output paths at SS without clocks: release 1.1 ``desc_valid`` to ``desc_ready``, the grade
       only the forwarded clock
     -
     -
     -
     -
     -
     -
     - r12_grade_desc_ready.rst
   * - D2
     - commit 6d4d447, both RTL copies with the bench and the descriptor probe at 1.25 and 1.0 ns
     - RTL simulation: every descriptor taken at the same edge in both copies; the grade fails one ready check of
       ``latency``
     -
     -
     -
     -
     -
     -
     - r12_grade_desc_ready.rst
   * - D3
     - commit 6d4d447, the grade's RTL, random start states, seeds 1 to 5 of every case
     - RTL simulation: 54 of 60; ``latency`` as in D2, ``reset_core`` seed 4 as on release 1.1's RTL
     -
     -
     -
     -
     -
     -
     - r12_grade_desc_ready.rst
   * - P1
     - working tree after 5a01f31, the 1 GHz grade with patch 50, LVT, RVT and SLVT free
     - placement (ideal clocks); 54,135 cells synthesized, 8.0% SLVT placed
     - -196.8 ps (SS, desc_valid to desc_ready)
     - -610.4 ps
     - -1.8 ps (FF, ideal clocks)
     -
     -
     - 12,767 (synthesis)
     - r12_grade_placement.rst
   * - P2
     - as P1, no RVT in synthesis
     - placement; 52,451 cells, 6,155 scan flops turned RVT by the floorplan's repair
     - -192.5 ps
     - -2,960.8 ps
     - +3.2 ps
     -
     -
     - 12,692 (synthesis)
     - r12_grade_placement.rst
   * - P3
     - as P2 with patch 45 and no RVT in the flow
     - placement; 53,452 cells, 43,591 Vt swaps in the floorplan's repair
     - -214.7 ps
     - -1,592.7 ps
     - -2.8 ps
     -
     -
     - 12,713 (synthesis)
     - r12_grade_placement.rst
   * - P4
     - as P3 with the cell list set before the floorplan's repair
     - placement; 9.5% SLVT, flops LVT and SLVT only
     - -213.8 ps
     - -660.2 ps
     - -7.6 ps
     -
     -
     - 12,713 (synthesis)
     - r12_grade_placement.rst
   * - P5
     - commit 6de5b09 (patch 46, sums kept)
     - placement; 53,880 cells, 8.8% SLVT; next path -31.9 ps
     - -214.6 ps
     - -341.1 ps
     - -9.2 ps
     -
     -
     - 12,743 (synthesis)
     - r12_grade_placement.rst
   * - P6
     - commit c9b8077 (patch 40, desc_ready from registers)
     - placement, floorplan check 66 of 66, equivalence, early sign-off; 53,395 cells, 14.7% SLVT; shift +1,283.5 ps
     - +3.6 ps (SS)
     - 0
     - -8.8 ps (FF, ideal clocks, before hold repair)
     -
     -
     - 12,716 (synthesis)
     - r12_grade_placement.rst
   * - P7
     - as P6 with ``scan_en`` held at 0 in the functional constraints (patch 50)
     - placement, floorplan check; 53,630 cells, 8.1% SLVT; after the tree (look ahead) +15.3 ps at SS, +10.9 ps hold
       at FF
     - -42.8 ps (SS, placed)
     - -2,247.0 ps
     - -8.3 ps (FF, ideal clocks, before hold repair)
     -
     -
     - 12,693 (synthesis)
     - r12_grade_placement.rst
   * - W0
     - release 1.1's final placement at the grade's 1 GHz power, released grid (grid study)
     - drop check alone: 21.6 mV VDD, 20.9 mV VSS (fails 18.9 mV)
     -
     -
     -
     -
     -
     -
     - r12_grade_grid.rst
   * - W1
     - as W0, M8 at 10.8 um pitch
     - drop check: 16.9 / 16.5 mV
     -
     -
     -
     -
     -
     -
     - r12_grade_grid.rst
   * - W2
     - as W1, three M5 pairs over each two-port macro
     - drop check: 14.3 / 14.4 mV
     -
     -
     -
     -
     -
     -
     - r12_grade_grid.rst
   * - W3
     - as W2, an M7 pair over each two-port macro (the grade's grid, commit 824f236)
     - drop check: 9.0 / 10.6 mV
     -
     -
     -
     -
     -
     -
     - r12_grade_grid.rst
   * - W4
     - as W3, wider M5 over the two-port macros (not taken)
     - drop check: 7.0 / 8.7 mV
     -
     -
     -
     -
     -
     -
     - r12_grade_grid.rst
   * - P8
     - as P7 with the grade's grid (W3)
     - placement, floorplan check, grid check; after the tree (look ahead) +8.3 ps at SS, +11.3 ps hold at FF; global
       route overflow 24
     - -42.2 ps (SS, placed)
     -
     - -25.4 ps (FF, shift, one SE pin, after the tree)
     - 24
     -
     - 12,693 (synthesis)
     - r12_grade_grid.rst
   * - S11
     - commit 0ccd115, clean clone, ``make signoff`` (release 1.1 after the Makefile and ``tools/`` were generalized
       for the 1 GHz grade)
     - releases 1.0 and 1.1 rebuilt with their digests, whole sign-off of 1.1, SIGNOFF PASS (31 passed), every own
       script, read-back, model comparison and port comparison passing
     - +28.0 ps (SS)
     - 0
     - +10.8 ps (FF, shift output hold of ``axi_clk_out``), +20.0 ps at registers
     - none
     - 0
     - 8,612
     - signoff_s11/
   * - B1
     - commit 502e831, release 1.1's bench and RTL with core_clk at 1.0 ns
     - RTL simulation: 10 of 12; ``shaping`` scenario 7 63,040 bytes against 78,784 +/- 1,834, ``reset_tx``
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B2
     - commit 502e831, release 1.1's bench and RTL at 1.25 ns
     - RTL simulation: 12 of 12
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B3
     - commit 8aa4a0e, the grade's bench on release 1.1's RTL at 1.25 ns (``make grade-bench-release-1.1``)
     - RTL simulation: 12 of 12, coverage 99.7% and 99.6%
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B4
     - commit 8aa4a0e, the grade's bench and RTL at 1.0 ns
     - RTL simulation: 11 of 12 (``reset_tx``); coverage and mutants not run to the end
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B5
     - commit 8aa4a0e, ``make grade-bench-wrong-period``
     - RTL simulation: each case set at the other period and 0.9 ns fail as expected
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B6
     - commit 8aa4a0e, both benches and RTL copies, random start states
     - RTL simulation: the grade 43 of 48 at 1.0 ns, 47 of 48 at 1.25 ns
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B7
     - commit 8aa4a0e, the grade's bench and RTL at 1.25 ns
     - RTL simulation: 12 of 12, coverage 99.7% and 99.6%, mutants 29 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - S12
     - commit a602bfa, clean clone, ``make signoff-1.0`` (release 1.0 after the grid straps became flow variables)
     - release 1.0 rebuilt with its digest, whole sign-off of 1.0, SIGNOFF PASS (30 passed), every own script,
       read-back and model comparison passing
     - +42.1 ps (SS)
     - 0
     - +11.0 ps (FF, shift output hold of ``axi_clk_out``), +19.2 ps at registers
     - none
     - 0
     - 8,540
     - signoff_s12/
   * - S13
     - commit bea1ad5, clean clone, ``make signoff`` (release 1.1 after the grid straps became flow variables and the
       model comparison took its derived 21 ps tolerance and every output path)
     - releases 1.0 and 1.1 rebuilt with their digests, whole sign-off of 1.1, SIGNOFF PASS (31 passed), every own
       script, read-back, model comparison (21 ps) and port comparison passing
     - +28.0 ps (SS)
     - 0
     - +10.8 ps (FF, shift output hold of ``axi_clk_out``), +20.0 ps at registers
     - none
     - 0
     - 8,612
     - signoff_s13/
   * - B8
     - commit 9190bee, old and new grade bench, both RTL copies and three bad copies, ``reset_tx`` seed 1 at 1.0 ns
     - RTL simulation: the new bench passes both copies and fails the three bad ones, the old bench fails all five
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B9
     - commit 9190bee, old and new grade bench, both RTL copies, ``latency`` from 9 starts at each period
     - RTL simulation: new bench 36 of 36 with every aimed read at the third core edge, old bench 24 of 36, and the
       third-flop copy fails every run of the new bench
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B10
     - commit 9190bee, old and new grade bench, both RTL copies, ``reset_core`` from random starts 1 to 8 at each period
     - RTL simulation: new bench 32 of 32, old bench 28 of 32, and a copy that reloads the settings while enabled
       fails only the new bench
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B11
     - commit 9190bee, the grade's bench on release 1.1's RTL at 1.25 ns (``make grade-bench-release-1.1``)
     - RTL simulation: 12 of 12 in 25.9 s of simulation (``rtl_simulation_s``, build excluded), coverage 99.7% and
       99.6%
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B12
     - commit 9190bee, the grade's bench and RTL at 1.0 ns
     - RTL simulation: 12 of 12 in 21.8 s of simulation (``rtl_simulation_s``, build excluded), coverage 99.7% and
       99.5%, mutants 29 of 30 and 19 of 20 (survivors 14 and 109)
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B13
     - commit 9190bee, ``make grade-cases-check`` and ``make grade-bench-wrong-period``
     - case sets regenerate unchanged, and each set at the other period and 0.9 ns fail as expected
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B14
     - commit 9190bee, ``make grade-seed-sweep`` and release 1.1's ``seed-sweep`` with the new and old script
     - RTL simulation: the grade 36 of 36 at 1.0 ns, release 1.1 36 of 36 with its logs unchanged
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - CI1
     - commit 2d214bc, clean clone with an empty HOME, ``.ci/run`` (``make ci``)
     - passed in 20.5 minutes: model tests, release 1.0's lock and design, release 1.1's CI, and the grade's CI
       (bench 12 of 12 at 1.0 ns, case sets, wrong-period runs, sweep 36 of 36, port paths, placement and floorplan
       check, placed timing, equivalence, early sign-off)
     - -42.2 ps (grade, SS, placed)
     -
     -
     -
     -
     -
     - r12_grade_placement.rst
   * - S14
     - commit b4bfcb8, clean clone, ``make release-1.0-check release-1.1-check``
     - releases 1.0 and 1.1 rebuilt with their final DEF digests (11.6 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - S15
     - commit 45b55a2 (one digest rule for both releases), clean clone, ``make release-1.0-check release-1.1-check``
     - releases 1.0 and 1.1 rebuilt with their final DEF digests (10.4 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - CI2
     - commit 45b55a2, clean clone with an empty HOME, ``.ci/run`` (``make ci``)
     - passed in 20.2 minutes, the grade's bench reading its six unchanged files from ``tb/`` (``grade-bench-files``)
     - -42.2 ps (grade, SS, placed)
     -
     -
     -
     -
     -
     - r12_grade_placement.rst
   * - B15
     - commit 98f6d06, ``signoff run signoff/harwich_dss_1g.toml --only lock,design,bench`` at ``-j 1``, 3, 4 and 3
       again
     - RTL simulation: 12 of 12 each time, 20.5 s to 22.7 s of simulation (``rtl_simulation_s``); the bench check
       81.4 s at ``-j 1``, 42.4 s to 46.1 s at ``-j 3`` and 4, build included
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B16
     - commit 98f6d06, as B15 with coverage, ``-j 4``
     - RTL simulation: 12 of 12 in 32.3 s of simulation beside coverage's build and runs; the bench check 117.6 s
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - B17
     - commit 98f6d06, ``grade_1g/bench_build.sh``, then the twelve cases in turn
     - build 101.7 s (Verilator ``-j 4``), then 12 of 12 in 22.8 s of simulation, 22.9 s from start to end
     -
     -
     -
     -
     -
     -
     - r12_bench_two_periods.rst
   * - G1
     - commit 98f6d06, the grade's synthesized netlist and placed DEF (``make g1g-place``), sign-off's gatesim in a
       copy of the configuration with ``def`` at the placed DEF, ``-j 4``
     - gate-level simulation: 24 of 24 (every case from three random starts and all ones, on both netlists) in
       424.5 s; 380.4 s and 613.9 s of simulation
     -
     -
     -
     -
     -
     -
     - r12_grade_gatesim.rst
   * - G2
     - commit 98f6d06, sign-off's gatesim in ``signoff/harwich_dss_1g.toml``, ``-j 2``
     - ERROR: the synthesized netlist passes 12 of 12 again (450.3 s of simulation), no ``final.def`` yet
     -
     -
     -
     -
     -
     -
     - r12_grade_gatesim.rst
   * - M1
     - commit 246399c, the grade's views on ``15f53a19...`` (also on ``57dced00...`` and release 1.1's), ``make
       views-compare``, ``model-joint-inputs`` and ``model-writer-joint`` with and without ``WRITER_CUT``
     - model comparison: pass; ``axi_bready`` hold arc +4.05 / +2.90 / +2.44 ps (SS / TT / FF) over the router's
       block with joint inputs (release 1.1: +6.05 / +3.79 / +2.88), all of it the writer's joint inputs at
       ``_073477_``; 0.00 with joint inputs at 0 or with that gate's A2 cut
     -
     -
     -
     -
     -
     -
     - r12_axi_bready_arc.rst
   * - L1
     - commit 98f6d06, P8 through the tree and routing, the east strip of part 1
     - detailed routing, stopped with 314 markers
     - +19.1 ps (after global routing)
     - 0
     -
     - 24 edges, 15 after the repair
     - 314 (308 M4 spacing at the east strip)
     -
     - r12_grade_layout.rst
   * - L2
     - commit 9f2cbce, every layer but M4 closed over the strip (M3 and M5 too)
     - GDS; sign-off timing T1 (slack, electrical, clocks, sdc, constrained) passes
     - +19.3 ps (ECO), +26.7 ps (T1)
     - 0
     - +10.8 ps (T1, ``axi_clk_out`` in shift)
     - 15 edges, all with free tracks
     - 0
     -
     - r12_grade_layout.rst
   * - L4
     - commit 9fb9755, one LVT ``BUFx2`` behind the axi_clk divider
     - GDS; axi_clk mean 9.0 ps after core_clk at FF, 19.7 ps at SS
     -
     -
     -
     - 15 edges
     - 0
     -
     - r12_grade_layout.rst
   * - XA to XJ
     - copies of L1 or L2, one change each: strip layers, placement density, routability target, layer adjustments
     - detailed or global routing
     - +6.4 to +19.5 ps (after global routing, where read)
     -
     -
     - 0 to 15 edges (XJ, target 0.8: none)
     - 0 where routed
     -
     - r12_grade_layout.rst
   * - L5
     - commit 266764d, routability target 0.8, strip with the cut layers over 0.12 um
     - GDS; the grade as it lands
     - +13.3 ps (ECO), +14.0 ps after global routing
     - 0
     - +17.2 ps (ECO, shift at FF)
     - 0
     - 0
     - 9,286 (69,288 cells)
     - r12_grade_layout.rst
   * - S16
     - commit 266764d, L5, ``signoff run signoff/harwich_dss_1g.toml`` in the working build
     - SIGNOFF FAIL: 29 passed, record failed (no row yet)
     - +22.3 ps (func, SS)
     - 0
     - +15.9 ps (shift, FF)
     - 0
     - 0
     - 9,286
     - r12_grade_signoff.rst
   * - S17
     - commit 266764d, L5, as S16 with ``--record`` and the committed views
     - SIGNOFF PASS: 30 passed, 15 figures written to ``runs/signoff.csv``
     - +22.3 ps (func, SS)
     - 0
     - +15.9 ps (``axi_clk_out``, shift, FF)
     - 0
     - 0
     - 9,286
     - r12_grade_signoff.rst
   * - XK
     - commit e33df9f in a build folder of its own, ``AXI_CLOCK_DELAY_CELLS`` with a second (SLVT) ``BUFx2`` on the
       command line; sign-off ``--only slack,clocks``
     - GDS; slack and clocks pass
     - +30.5 ps (func, SS)
     - 0
     - +18.5 ps (func and shift, FF); ``axi_clk_out`` +24.2 ps (shift, FF)
     - 1 edge in the first pass, 0 after the repair
     - 0
     -
     - r12_grade_layout.rst
   * - L6
     - commit 0ffa214, XK's settings in the repository (the same final DEF, sha256 1f076366...)
     - GDS; every own script passes; views, model comparison at 17 ps
     - +22.8 ps (ECO), +18.2 ps after global routing
     - 0
     - +20.05 ps (ECO)
     - 0 before detailed routing
     - 0
     -
     - r12_grade_layout.rst
   * - S19
     - commit 0ffa214, clean clone, ``make signoff-1.1 SIGNOFF_JOBS=6`` (69 minutes)
     - release 1.1: both digests reproduced; SIGNOFF PASS harwich_dss-1.1, 31 passed; 19 own scripts, read-back,
       model and port comparisons pass
     - +28.0 ps (func, SS)
     - 0
     - +10.8 ps (shift, FF)
     - 
     - 0
     - 8,612
     - r12_grade_signoff.rst
   * - CI3
     - commit 4f2836d, clean clone, empty HOME, ``.ci/run`` beside run S19
     - rc 0 in 25.2 minutes
     -
     -
     -
     -
     -
     -
     - r12_grade_signoff.rst
   * - S21
     - commit 6563df1, clean clone, ``make signoff SIGNOFF_ARGS=--release``
     - stopped: the abstract comparison ran before the views were built and failed
     -
     -
     -
     -
     -
     -
     - r12_grade_signoff.rst
   * - S22
     - commit 40389fd, clean clone, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` (67 minutes)
     - release 1.2: both released digests reproduced; SIGNOFF PASS harwich_dss_1g, 31 passed with the release bars;
       16 own scripts, read-back and model comparison pass
     - +30.5 ps (func, SS)
     - 0
     - +18.5 ps (FF)
     - 0
     - 0
     - 9,273 (69,312 cells)
     - r12_grade_signoff.rst
   * - S20
     - commit 0ffa214, S19's clean clone, ``make signoff-1.0 SIGNOFF_JOBS=6`` (55 minutes, release 1.0 built there)
     - release 1.0: SIGNOFF PASS harwich_dss, 30 passed; 12 own scripts, read-back and model comparison pass
     - +42.1 ps (func, SS)
     - 0
     - +11.0 ps (shift, FF)
     -
     - 0
     - 8,540
     - r12_grade_signoff.rst
   * - H1
     - commit ed9b001, ``make hold-study`` on layout L6 with run S22's sign-off folder (6 minutes, four threads)
     - hold study, no new layout: derived hold margin 11.76 ps (set as 12), 11,327 hold buffers (888.0 um2)
     -
     -
     - +20.0 ps (post-route session, FF)
     -
     -
     - 9,273 (L6)
     - r13_hold_study.rst
   * - XB
     - release 1.2 netlist, release 1.3 flow at commit 1594acf with a 12 ps hold margin, four threads
     - GDS; sign-off --only timing
     - +31.9 ps (sign-off, SS)
     - 0
     - +11.5 ps (sign-off, FF)
     - 0
     - 0 (router)
     - 4,817 hold cells (409.3 um2)
     - r13_layout.rst
   * - XD
     - as XB, HB1 to HB4 freed for the whole flow
     - GDS
     - +23.98 ps (ECO, SS)
     - 0
     - +12.04 ps (ECO, FF)
     - 0
     - 0 (router)
     - 5,905 HB and hold cells (382.5 um2)
     - r13_layout.rst
   * - XE
     - as XB, HB cells for the hold repair alone
     - GDS
     - +29.95 ps (ECO, SS)
     - 0
     - +12.07 ps (ECO, FF)
     - 0 (1 edge cleared)
     - 0 (router)
     - 3,684 hold cells (248.0 um2)
     - r13_layout.rst
   * - A
     - commit 38efc1e: XE with chains ordered by clock-tree leaf
     - GDS; sign-off --only slack, clocks, placement, power
     - +34.0 ps (sign-off, SS)
     - 0
     - +9.7 ps (sign-off, FF)
     - 0
     - 0 (router)
     - 1,673 hold cells (124.9 um2); 103.38 mW
     - r13_layout.rst
   * - XR
     - as A, the placer's default routability target
     - GDS
     - +28.56 ps (ECO, SS)
     - 0
     - +12.38 ps (ECO, FF)
     - 19 tracks, 21 after repair
     - 0 (router)
     - 1,677 hold cells
     - r13_layout.rst
   * - XP1
     - commit 7c8136b, tree without BUFx16f
     - GDS; sign-off --only power
     - +31.33 ps (ECO, SS)
     - 0
     - +12.21 ps (ECO, FF)
     - 0
     - 0 (router)
     - 103.40 mW
     - r13_layout.rst
   * - XP2
     - commit 7c8136b, tree slew aim eased by a tenth
     - GDS; sign-off --only power
     - +27.82 ps (ECO, SS)
     - 0
     - +12.08 ps (ECO, FF)
     - 0
     - 0 (router)
     - 103.24 mW
     - r13_layout.rst
   * - L7
     - commit 3d1ee59 with the spare cells, four threads
     - GDS; sign-off --only slack, power, placement
     - +36.1 ps (sign-off, SS)
     - 0
     - +11.1 ps (sign-off, FF)
     - 0
     - 0 (router)
     - 8,582 (1,530 hold cells, 116.8 um2)
     - r13_layout.rst
   * - S25
     - layout L7, signoff run --only (every group but lock, design, coverage, mutants, gatesim, rebuilt) --record
     - 23 passed, goals fail on power_mw 103.45 mW; figures recorded
     - +36.1 ps (func, SS)
     - 0
     - +11.1 ps (FF)
     - 0
     - 0
     - 8,582
     - signoff_s25/
   * - M1
     - layout L7, ``make r13-metal-trial`` (two spares into one net, 5 nets rerouted)
     - frozen, DRC, LVS and equiv pass on the copy
     - 
     - 
     - 
     - 
     - 0
     - 
     - r13_metal_trial.rst
   * - L8
     - commit 46d7d88, axi_clk_out's port buffer upsized, eight threads (final DEF 6b156c31...)
     - GDS; sign-off --only slack, power, placement, clocks
     - +33.5 ps (sign-off, SS)
     - 0
     - +11.8 ps (sign-off, FF)
     - 0 (1 edge cleared)
     - 0 (router)
     - 8,579 (1,565 hold cells, 119.8 um2); 103.42 mW
     - r13_layout.rst
   * - M2
     - layout L8, ``make r13-metal-trial`` at commit 42b4f37
     - frozen, DRC, LVS and equiv pass on the copy
     - 
     - 
     - 
     - 
     - 0
     - 
     - r13_metal_trial.rst
   * - S23
     - commit 9e65c63, clean clone, ``make signoff-1.0 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` (78 minutes)
     - release 1.0: SIGNOFF PASS harwich_dss, 30 passed; 10 own scripts, read-back and model comparison pass
     - +42.1 ps (func, SS)
     - 0
     - +11.0 ps (FF)
     - 
     - 0
     - 8,540
     - signoff_s23/
   * - S24
     - commit 3d1ee59, clean clone, ``make signoff-1.1 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` (84 minutes)
     - release 1.1: both digests; SIGNOFF PASS harwich_dss-1.1, 31 passed; 16 own scripts, read-back, model and port comparison pass
     - +28.0 ps (func, SS)
     - 0
     - +10.8 ps (FF)
     - 
     - 0
     - 8,612
     - signoff_s24/
   * - CI4
     - commit b2c42fd, clean clone, empty HOME, ``.ci/run`` beside run S26
     - make ci passed: ci-prep and 20 steps, 614 s (the two sign-off runs with mutants 450 and 466 s)
     -
     -
     -
     -
     -
     -
     -
   * - S26
     - commit 42b4f37, clean clone, empty HOME, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` (66 minutes to the verdict)
     - the three released digests; release 1.3 (L8): SIGNOFF FAIL harwich_dss_1g-1.3, 30 passed, goals fail on power_mw 103.42 mW (pending); 18 own scripts, read-back and model comparison pass
     - +33.5 ps (func, SS)
     - 0
     - +11.8 ps (FF)
     - 0
     - 0
     - 8,579 (60,216 cells; 1,565 hold cells, 119.8 um2)
     - r13_signoff.rst, signoff_s26/
   * - S27
     - commit e1c9cfe, clean clone, empty HOME, ``make signoff-1.2 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` (35 minutes, stopped, then 66 minutes to the verdict in the same clone)
     - release 1.2: the three digests; SIGNOFF PASS harwich_dss_1g, 31 passed; 16 own scripts, read-back and model comparison pass
     - +30.5 ps (func, SS)
     - 0
     - +18.5 ps (FF)
     - 0
     - 0
     - 9,273
     - r13_signoff.rst, signoff_s27/
   * - N1 to N5
     - release 1.4 repairs, commits 390e067 to 7d1c9e0
     - GDS (flow figures)
     - +1.42 to +22.6 ps (flow)
     - 0
     -
     - not read
     -
     - 12,660.9 to 13,269.3 with macros (synthesis)
     - r14_repairs.rst
   * - A1 to A3
     - commit 1e6bb71 and two trial changes
     - synthesis and floorplan
     -
     -
     -
     -
     -
     - 13,007.7 (A1), 13,266.7 (A2), 13,186.6 (A3), with macros
     - r14_area.rst
   * - N6
     - commit 1e6bb71
     - GDS
     - +14.37 ps (flow)
     - 0
     -
     - 566 tracks on 540 edges (adjusted capacity)
     - 0 (router)
     - 13,269.3 with macros (synthesis)
     - r14_repairs.rst
   * - S28
     - commit 2108265, working build, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` on N6 (stopped)
     - own scripts: floorplan check fails on utilization (listed); crossings fails on the reset port copy
     -
     -
     -
     -
     -
     -
     - r14_repairs.rst
   * - CI5
     - commit 2108265, clean clone, empty HOME, ``.ci/run``
     - make ci passed: ci-prep and all 10 steps, 1212 s (ci-signoff with mutants 1200 s)
     -
     -
     -
     -
     -
     -
     -
   * - X1 to X8
     - commit 1e6bb71's netlist, placement density and routability aim
     - GDS
     - +3.22 to +18.89 ps (flow)
     - 0
     -
     - 12 to 130 edges, one track each
     - 0 (router)
     -
     - Implementation flow note, section Release 1.4
   * - N7
     - commit 57ce9b2
     - GDS
     - +6.04 ps (flow)
     - 0
     -
     - 18 edges, one track each, all with free tracks
     - 0 (router)
     - 13,284.4 with macros (synthesis)
     - r14_repairs.rst
   * - S29
     - commit b879968, clean clone, empty HOME, ``make signoff SIGNOFF_ARGS="--release --record" SIGNOFF_JOBS=4`` on N7
     - own scripts: floorplan (listed) and forwarded clock (37.8 ps at SS) fail; the sign-off command refuses the
       pair of options; the model comparison fails on ``desc_valid``
     -
     -
     -
     -
     -
     -
     - r14_repairs.rst
   * - N8
     - commit f9128b2
     - GDS
     - +5.54 ps (flow)
     - 0
     -
     - 22 edges, one track each, all with free tracks
     - 0 (router)
     - 13,284.4 with macros (synthesis)
     - r14_repairs.rst
   * - S30
     - commit 53d6647, working build, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` on N8
     - SIGNOFF PASS harwich_dss, 29 passed; own scripts pass but the floorplan check (listed); read-back fails in shift at SS by 2.11 ps (listed); model
       comparison fails on ``desc_valid`` (listed)
     - +44.6 ps (func, SS)
     - 0
     - +11.3 ps (shift, FF)
     - 22 edges (adjusted capacity)
     - 0
     - 9,334 (59,118 cells)
     - signoff_s30/
   * - CI6
     - commit 9fb9153, clean clone, empty HOME, ``.ci/run``
     - make ci passed: ci-prep and all 10 steps, 1154 s
     -
     -
     -
     -
     -
     -
     -
   * - CI7
     - commit cdd5ead, clean clone, empty HOME, ``.ci/run``
     - make ci passed: ci-prep and all 10 steps, 1141 s
     -
     -
     -
     -
     -
     -
     -
   * - J1
     - views of layout N8 (commit 53d6647), ``make model-joint-inputs``
     - joint input term 32.22 / 18.54 / 13.58 ps at SS / TT / FF (``desc_valid``), the two timers within 0.31 ps
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - RP1
     - views of N8, OpenSTA at SS in shift mode
     - the hand-off's and sign-off's reference pins of core_clk 2.03 ps (late) and 2.11 ps (early) apart
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - VC1
     - views of N8, ``make views-compare`` with ``COMPARE_PESSIMISM`` 35
     - pass; largest 32.22 ps (``desc_valid`` hold, SS)
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - VC2
     - views of N8, ``make views-compare-bad-model`` (40 ps too strict)
     - fails as it must (``gate_req_valid`` hold, exit 2)
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - RB1
     - views of N8 against run S30's report, ``make views-readback`` with 4 ps
     - pass; shift at SS -2.03 / -2.11 ps, the rest within 0.38 ps
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - A4
     - ``dss_fetch`` and ``dss_sched_pick`` synthesized alone, release 1.1 (390e067) and 1.4 (53d6647)
     - synthesis
     -
     -
     -
     -
     -
     - fetch 1,661.4 to 2,165.6, pick 855.9 to 970.7
     - r14_area.rst
   * - A5
     - commit f1e4813, synthesis may take the kit's weak cells
     - synthesis; floorplan check 52.5% (planned 54% +- 2)
     - 2 ps short (synthesis estimate)
     -
     -
     -
     -
     - 12,186.0 with macros (54,382 cells)
     - r14_area.rst
   * - N9
     - commit f1e4813, the netlist of A5 with N8's placement settings
     - GDS
     - +9.55 ps (flow)
     - 0
     - +2.05 ps (flow)
     - 15 edges, one track each, beside the tail table's pin edge
     - 0 (router)
     - 8,609.6 standard cells (flow)
     - r14_area.rst, r14_views.rst
   * - J2
     - views of N9 (commit 7c18220), ``make model-joint-inputs``
     - joint input term 14.47 / 8.26 / 6.84 ps at SS / TT / FF (``axi_bready``), the two timers within 0.30 ps
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - VC3
     - views of N9, ``make views-compare`` with ``COMPARE_PESSIMISM`` 17
     - pass; largest 14.51 ps (``axi_bready`` hold, SS)
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - VC4
     - views of N9, ``make views-compare-bad-model`` (22 ps too strict)
     - fails as it must (``gate_req_valid`` hold, exit 2)
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - S31
     - commit 5e87e72, working build, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` on N9
     - SIGNOFF PASS harwich_dss, 29 passed; make signoff passed (14 own scripts, read-back with 4 ps, model and
       abstract comparisons)
     - +49.4 ps (func, SS)
     - 0
     - +1.0 ps (``axi_clk_out`` in shift, FF); registers +19.2 ps
     - 15 edges (adjusted capacity)
     - 0
     - 8,482.4 (63,853 cells)
     - signoff_s31/
   * - RP2
     - views of N9, OpenSTA at SS in shift mode
     - the hand-off's and sign-off's reference pins of core_clk 1.45 ps (late) and 1.17 ps (early) apart
     -
     -
     -
     -
     -
     -
     - r14_views.rst
   * - CI8
     - commit 796f6c9, clean clone, empty HOME, ``.ci/run``
     - make ci passed: ci-prep and all 10 steps, 1184 s
     -
     -
     -
     -
     -
     -
     -
   * - S32
     - commit c592169, clean clone, empty HOME, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``
     - rebuilt N9 (same final DEF); SIGNOFF PASS harwich_dss, 30 passed with the release bars and the record; make
       signoff passed (14 own scripts, read-back with 3 ps, model and abstract comparisons), 4,925 s
     - +49.4 ps (func, SS)
     - 0
     - +1.0 ps (``axi_clk_out`` in shift, FF); registers +19.2 ps
     - 15 edges (adjusted capacity)
     - 0
     - 8,482.4 (63,853 cells)
     - signoff_s32/
   * - CI9
     - commit 9abd363, clean clone, empty HOME, ``.ci/run``
     - make ci passed: ci-prep and all 10 steps, 1373 s
     -
     -
     -
     -
     -
     -
     -
