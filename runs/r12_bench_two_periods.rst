1 GHz grade: the testbench at two core periods (B1 to B7)
==========================================================

Release 1.1's bench expects the shaping results that the reference model gives at 1.25 ns. Rates count per sweep
period and the bench counts its windows in core cycles, while the channels carry their line rate in ns. At 1.0 ns a
scenario that the line rate limits therefore sees 0.8 times the bytes, and the bench fails on a correct design. The
grade's descriptor ready (patch 40) is also low while the queues clock gate is closed, which release 1.1's bench
does not allow after a core reset.

We made the model's core period a parameter (1.25 ns by default), wrote a case set for each period into
``grade_1g/cases``, and gave the grade a bench of its own in ``grade_1g/tb``. It is release 1.1's bench with two
changes: it reads the set of its ``+period_ns`` and fails on a period without one, and it judges descriptor transfers
in a form that both grades meet instead of the level of ready with valid low (testbench note, section 1 GHz grade).
The runs used commit 8aa4a0e's bench and the grade's copy from ``make g1g-src`` (patches 40, 45, 46 and 50), except
B1 and B2, which ran release 1.1's bench on commit 502e831.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Bench, RTL, period
   * - B1
     - ``signoff run build/r12/release_1_1_at_1000ps.toml --only bench --out build/signoff/r12-1_1-at-1000 -j 4``
       (``eco/harwich_dss.toml`` and ``eco/design.json`` with core_clk at 1.0 ns, in ``build/``)
     - release 1.1's, release 1.1's, 1.0 ns
   * - B2
     - ``signoff run eco/harwich_dss.toml --only bench --out build/signoff/r12-1_1-at-1250 -j 4``
     - release 1.1's, release 1.1's, 1.25 ns
   * - B3
     - ``make grade-bench-release-1.1``
     - the grade's, release 1.1's, 1.25 ns
   * - B4
     - ``signoff run signoff/harwich_dss_1g.toml --only lock,design,bench,coverage,mutants --out build/signoff/g1g-bench
       -j 4``
     - the grade's, the grade's, 1.0 ns
   * - B5
     - ``make grade-bench-wrong-period``
     - the grade's, the grade's, each set at the other period and 0.9 ns
   * - B6
     - ``grade_1g/bench_build.sh`` on each pair of bench and RTL, then ``+test=latency`` and ``+test=reset_core``
       with ``+verilator+rand+reset+2 +verilator+seed+N`` for seeds 1 to 8 at each period, every case of the grade's
       bench on the grade's RTL with seeds 1 to 4, and ``latency`` in the simulator with seeds 1 to 6
     - both benches, both RTL copies, both periods
   * - B7
     - as B4 with core_clk at 1.25 ns in a copy of the design file (``build/r12/g1g_at_1250ps.toml``), ``--only
       design,bench,coverage,mutants``
     - the grade's, the grade's, 1.25 ns

Release 1.1's bench at 1.0 ns (B1)::

    CHECK FAILED [shaping] at 69895.500 ns: shaping scenario 4 check 0 of 60: measured 15744, expected 18048 +/- 942
    CHECK FAILED [shaping] at 122249.500 ns: shaping scenario 7 check 0 of 90: measured 63040, expected 78784 +/- 1834
    CHECK FAILED [reset_tx] at 3831.410 ns: channel 0 GATE for LLID 50 bytes 16 to 23: txd 8b5e0d0103f90000 txc 00,
        expected txd e38d370103f90000 txc 00

Scenario 7 is 15,744 bytes (8.6 tolerances) short and scenario 4 2,304 bytes (2.4 tolerances). At 1.25 ns (B2) the
same checks measure 78,848 and 17,984. The model run at 1.0 ns on the 1.25 ns configuration predicts 63,040 for
scenario 7, the bench's figure.

The grade's bench with its own set, and with the other period's set (B4, B5)::

    NOTE [shaping] at 122249.500 ns: shaping scenario 7 check 0 of 90: measured 63040, expected 63040 +/- 1505
    1250ps_at_1000: fails as expected: CHECK FAILED [shaping] at 122249.500 ns: shaping scenario 7 check 0 of 90:
        measured 63040, expected 78784 +/- 1834
    1000ps_at_1250: fails as expected: CHECK FAILED [shaping] at 152751.875 ns: shaping scenario 7 check 0 of 90:
        measured 73728, expected 63040 +/- 1505
    none_at_900: fails as expected: CHECK FAILED [shaping] at 351.450 ns: no shaping cases for a core_clk period of
        0.900 ns: grade_1g/cases/900ps/shaping.hex does not exist

In B3, B4 and B7 both timed core resets took the held descriptor at the 259th core edge (``first descriptor after the
core reset taken at core edge 259``), and no held descriptor of any other core reset failed the scoreboard's window,
so the window's upper edge is 259 as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench runs passed
     - Simulation
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - B1, before
     - 10 of 12 (``shaping``, ``reset_tx``)
     - 33.3 s
     -
     -
   * - B2, before
     - 12 of 12
     - 30.7 s
     -
     -
   * - B3
     - 12 of 12
     - 15.9 s
     - 99.7%, 99.6%
     -
   * - B4
     - 11 of 12 (``reset_tx``, as in B1)
     - 18.8 s
     - not measured: ``latency`` fails in the coverage build
     - not run: ``reset_tx`` fails with no mutant on
   * - B7
     - 12 of 12
     - 15.9 s
     - 99.7%, 99.6%
     - 29 of 30 (27 by the main bench alone), 19 of 20; survivors 14 and 109
   * - B6, the grade on its RTL, random starts
     - 43 of 48 at 1.0 ns (``latency`` 3, ``reset_tx`` 1, ``reset_core`` 1), 47 of 48 at 1.25 ns (``reset_core``
       1)
     -
     -
     -

The simulation time is the sum over the twelve runs as the sign-off command reports it. It varied from 15.9 s to
34.4 s over our runs with the load of the machine, below the 40 s guide at both periods. B7's survivors are release
1.1's 14 and 109 at the same places, and the testbench note gives their reasons (section Mutants). Mutants 1 and 4 were
proved equivalent, and the gate bench alone caught two.

What still fails or went unchecked
----------------------------------

- ``reset_tx`` at 1.0 ns with seed 1, on both RTL copies and with release 1.1's bench too (B1, B4). A grant of LLID 50
  is in hand-over when tx0 resets at 3572 ns, and the next grant for channel 0 is again for LLID 50. The channel
  monitor matches a GATE to a grant by LLID alone, so it compares the GATE of the second grant with the first one,
  which the reset dropped, and fails 60 checks. The design is right.
- ``latency`` at 1.0 ns: ``no read of an underrun counter at the third core edge after the error word``. The case
  aims one read of each counter at the first ``axi_clk_out`` edge after the error word. At 1.0 ns the error word
  falls in the first core cycle of an ``axi_clk_out`` period in most runs, so no aimed read reaches the third edge.
  In B6 release 1.1's bench and the grade's fail it in 6 of 8 random starts at 1.0 ns and in none at 1.25 ns; the
  simulator passed all its runs. It failed in B4's coverage build and passed in B4's bench build.
- Both need a change of the bench beyond the two above, so the mutant figures at 1.0 ns wait for it. B7 gives them at
  1.25 ns on the grade's RTL.
- Release 1.1's bench fails ``latency`` on the grade's RTL at every seed of B6 (``desc_ready never rose after the
  core reset``), as run D2 found. The grade's bench passes it there at 1.25 ns.
- ``reset_core`` fails from one random start in eight at either period on either bench (a GATE launched just after
  the assertion carries the old ``OLT_MAC``), as run D3 found on release 1.1's RTL.
- ``scripts/seed_sweep.sh`` passes no ``+period_ns``, so a sweep of the grade runs at the bench's default of 1.25 ns.
- Gate-level simulation of the grade was not run.
