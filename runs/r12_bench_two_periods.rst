1 GHz grade: the testbench at two core periods (B1 to B14)
===========================================================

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
     - Simulation (``rtl_simulation_s``)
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

The simulation time is the figure ``rtl_simulation_s`` of each run's ``report.json``. It is the sum of the time that
each of the twelve simulations prints in its last line (``Verilator: cpu 7.465 s on 1 threads`` for ``shaping`` in
B15), so it leaves out the bench's build and does not shrink with ``-j``. It is also the figure that sign-off compares
with the 40 s of the design file. It varied from 15.9 s to 34.4 s over our runs with the load of the machine. The time
of the bench check in the verdict listing is a different figure, which includes the build (section Bench time, B15 to
B17). B7's survivors are release 1.1's 14 and 109 at the same places, and the testbench note gives their reasons
(section Mutants). Mutants 1 and 4 were proved equivalent, and the gate bench alone caught two.

What still failed after B7
--------------------------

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

Three more changes of the bench (B8 to B14)
-------------------------------------------

Three of the failures above come from the bench and not from the design, and a fourth item is the sweep's missing
period. We changed the grade's bench in three places, gave ``scripts/seed_sweep.sh`` a period option and added
``make grade-seed-sweep``. The testbench note (section 1 GHz grade) gives each change with its reason. The runs used
the bench of commit 9190bee and the same RTL copies as above. The bad inputs are patched copies of
``build/grade_1g/src/rtl`` outside the repository, each with one fault, and the bench of commit 6dedb42 as the old
bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Bench, RTL, period
   * - B8
     - ``grade_1g/bench_build.sh DESIGN BENCH_LIST OUT``, then ``+test=reset_tx +verilator+seed+1 +period_ns=1.0``
     - old and new bench, both RTL copies and three bad copies, 1.0 ns
   * - B9
     - as B8 with ``+test=latency``, seed 1 and random starts 1 to 8 (``+verilator+rand+reset+2``), and
       ``latency``, ``reset_tx`` and ``reset_core`` once in the simulator
     - old and new bench, both RTL copies and one bad copy, the new bench without the lengthened tx phase, both
       periods
   * - B10
     - as B8 with ``+test=reset_core`` and random starts 1 to 8
     - old and new bench, both RTL copies and one bad copy, both periods
   * - B11
     - ``make grade-bench-release-1.1``
     - new, release 1.1's, 1.25 ns
   * - B12
     - ``signoff run signoff/harwich_dss_1g.toml --only lock,design,bench,coverage,mutants --out build/signoff/g1g-bench
       -j 4``
     - new, the grade's, 1.0 ns
   * - B13
     - ``make grade-cases-check`` and ``make grade-bench-wrong-period``
     - new, the grade's, each set at the other period and 0.9 ns
   * - B14
     - ``make grade-seed-sweep``, and release 1.1's sweep (``make BUILD=build/eco
       BENCH_LIST=build/eco/src/tb/bench_copy.f SEED_SWEEP_DESIGN=eco/design.json seed-sweep``, the command of
       ``eco-ci``) with the new and the old ``scripts/seed_sweep.sh``
     - new, the grade's, 1.0 ns; release 1.1's bench and RTL at its default 1.25 ns

GATE after a channel reset (B8). The old bench fails ``reset_tx`` at 1.0 ns on both RTL copies with 40 checks, the
first on the GATE of the second LLID 50 grant of channel 0, compared with the grant lost to the tx0 reset::

    CHECK FAILED [reset_tx] at 3831.410 ns: channel 0 GATE for LLID 50 bytes 16 to 23: txd 8b5e0d0103f90000 txc 00,
        expected txd e38d370103f90000 txc 00

The new monitor keeps both grants as candidates, takes the second at bytes 16 to 23 and passes. It still fails each
bad copy. A copy that flips bit 0 of byte 21 in the first GATE after a reset that cut a hand-over matches neither
grant::

    CHECK FAILED [reset_tx] at 3831.410 ns: channel 0 GATE for LLID 50 bytes 16 to 23: txd 8b5e0c0103f90000 txc 00,
        expected txd e38d370103f90000 txc 00 or txd 8b5e0d0103f90000 txc 00

A copy that sends the lost grant's bytes in the next GATE (the channel keeps its grant register after such a reset),
and one that drops the next grant as well, leave the second grant open, and the next frame on the channel fails with
``channel 0 frame for LLID 46 starts, but the next frame is LLID 4 and the next grant is LLID 50`` (LLID 1 for the
second copy).

Underrun case (B9). On the old bench the aimed reads all sampled at the fourth core edge in 6 of the 9 runs at
1.0 ns on either RTL copy (``no read of an underrun counter at the third core edge after the error word``), and in
none at 1.25 ns. The new bench lengthened one tx low phase in 20 of the 36 cases at each period, and every aimed
read sampled at the third edge::

    NOTE [latency] at 25141.500 ns: underrun case on channel 0: error word in place of byte 128 at 24343.130 ns (one tx
        low phase lengthened by a core period), 30 beats later than 64 cycles so far
    NOTE [latency] at 33461.500 ns: CNT_UNDERRUN reads by core edge 0 to 7 after the newest error word: channel 0
        '{'h0, 'h0, 'h0, 'h2, 'h0, 'h0, 'h0, 'h0}, channel 1 '{'h0, 'h0, 'h0, 'h2, 'h0, 'h0, 'h0, 'h0}

The simulator gave the same at 1.0 ns, with one of its four cases moved. With a third synchronizer flop in
``dss_event_sync`` the new bench fails all four aimed reads in each of the 18 runs at both periods, in the simulator
too (``CNT_UNDERRUN0 reads 0 at core edge 3 after the error word, expected 1``). The old bench caught that copy at
1.0 ns only where the phase allowed, and failed the other 6 runs on its phase check, as it does on a correct design.
The new bench with the tx clock left alone fails on the predicted time in 15 of the 18 runs, every run where a case
needed the move (``the error word on channel 0 left at 24342.130 ns, the aimed read expected it at 24343.130 ns``).

Settings after a core reset (B10). From random start 4 the old bench fails ``reset_core`` on both RTL copies at both
periods, on a GATE that starts 0.5 ns after ``core_rst_n`` falls and carries the ``OLT_MAC`` from before the reset::

    CHECK FAILED [reset_core] at 4077.910 ns: channel 1 GATE for LLID 54 bytes 0 to 7: txd 6b87010000c28001 txc 00,
        expected txd 0000010000c28001 txc 00

The channel keeps its copies (``u_chan0.olt_mac_q`` and ``u_chan1.olt_mac_q``, reset only by the channel's own reset)
and reloads them only while its synchronized enable is low and it is idle, which the qualified crossing of the
sign-off configuration also states. It starts a GATE only while enabled and before it sees the core reset, so the old
settings are the ones the interface note asks for, and the RTL is right. The new bench passes all 32 runs of the
correct copies. A copy whose channel reloads the settings while enabled passes the old bench at every start and fails
the new one at start 4 at both periods::

    CHECK FAILED [reset_core] at 4077.910 ns: channel 1 GATE for LLID 54 bytes 0 to 7: txd 0000010000c28001 txc 00,
        expected txd 6b87010000c28001 txc 00

Sign-off runs (B11, B12, B13). B12 passed lock, design, bench, coverage and mutants. Its survivors are 14 (bit 3 of
the job queue room sum in ``dss_fetch``) and 109 (the core-domain base of ``dss_time_rx`` taken in every cycle),
release 1.1's survivors with the reasons of the testbench note (section Mutants). No run can catch 14, because the sum
never reaches 8, and we found no port behaviour that differs for 109, so neither has a new test. The lines and
branches not reached are release 1.1's, and at 1.0 ns also the squashed deny of ``dss_decision_ctrl`` line 233.
Mutants 1 and 4 were proved equivalent, and the gate bench alone caught 21 and 24::

    PASS  mutants      2 of 2 items passed, 405 s
            note: survivor 14 (all): dss_fetch.sv:201: bit 3 of 'queue_count_next + 4'(job_valid & (job_channel
                == 1'(c)))' stuck at 0
            note: survivor 109 (control): dss_time_rx.sv:74: 'ready_sync && !armed_q' stuck at 1 as the condition of
                'base_q <= time_base;'

``make grade-cases-check`` regenerated ``tests/cases`` and both sets unchanged, and ``make grade-bench-wrong-period``
still ended each of its three runs with the expected line (for example ``1250ps_at_1000: fails as expected: CHECK
FAILED [shaping] at 122249.500 ns: shaping scenario 7 check 0 of 90: measured 63040, expected 78784 +/- 1834``).

Random starts (B14). ``make grade-seed-sweep`` passed 36 of 36 runs at 1.0 ns and found the period in every log.
Release 1.1's sweep passed 36 of 36 with the new script, and its 36 logs and exit codes equal those of the old script
but for the simulator's time lines. A sweep without ``-p`` leaves logs with ``core_clk period 1.250 ns``, and the
target's period check then fails (``grade-seed-sweep: not run at 1.000 ns``, seen on two runs made that way).

.. list-table:: Before and after
   :header-rows: 1

   * - Case
     - Old bench
     - New bench
   * - ``reset_tx`` seed 1 at 1.0 ns, both RTL copies
     - fails, 40 checks
     - passes
   * - ``latency``, 9 runs at 1.0 ns, each RTL copy
     - 3 of 9, 12 of 36 aimed reads at the third edge
     - 9 of 9, all 36 at the third edge
   * - ``latency``, 9 runs at 1.25 ns, each RTL copy
     - 9 of 9, 21 of 36 aimed reads at the third edge
     - 9 of 9, all 36 at the third edge
   * - ``reset_core``, random starts 1 to 8, both periods and RTL copies
     - 28 of 32 (start 4)
     - 32 of 32
   * - grade's bench on the grade's RTL at 1.0 ns, sign-off
     - 11 of 12 (B4), no mutants
     - 12 of 12, 21.8 s of simulation, coverage 99.7% and 99.5%, mutants 29 of 30 (27 by the main bench) and 19 of
       20
   * - grade's bench on release 1.1's RTL at 1.25 ns, sign-off
     - 12 of 12 (B3)
     - 12 of 12, 25.9 s of simulation, coverage 99.7% and 99.6%
   * - the grade's RTL from random starts 1 to 3 at 1.0 ns
     - not run at 1.0 ns (the sweep ran at 1.25 ns)
     - 36 of 36

.. list-table:: Bad inputs
   :header-rows: 1

   * - Copy of the grade's RTL or bench
     - Old bench
     - New bench
   * - byte 21 of the first GATE after a reset that cut a hand-over flipped
     - fails (compared with the lost grant)
     - fails, neither candidate matches
   * - channel keeps the lost grant's bytes for the next GATE
     - fails
     - fails, the next grant stays open
   * - channel drops the grant after the lost one
     - fails
     - fails, the next grant stays open
   * - third synchronizer flop in ``dss_event_sync``
     - 18 of 18 fail, 6 of them only on the phase check
     - 18 of 18 fail on the aimed reads
   * - the new bench with the tx clock left alone
     -
     - 15 of 18 fail on the predicted time
   * - channel reloads the settings while enabled
     - passes 16 of 16
     - fails at start 4 at both periods

What still fails or went unchecked after B14
--------------------------------------------

- No run of the grade's bench fails now, so none is added to ``signoff/pending``.
- Mutants 14 and 109 survive at 1.0 ns as at 1.25 ns, and the branch of ``dss_decision_ctrl`` line 233
  (``commit_squash_q``) is reached at 1.25 ns but not at 1.0 ns.
- The two sets of twelve runs take 21.8 s and 25.9 s of simulation (``rtl_simulation_s`` of B12 and B11), each under
  the 40 s of the design file, 47.7 s together. Neither figure holds the build of the bench, and B12's bench check
  time was not recorded (section Bench time).
- The lengthened tx phase is a stimulus that release 1.1's bench does not have. It changes the tx phase for the rest
  of ``latency``, whose later cases do not depend on it.
- The simulator ran only ``latency``, ``reset_tx`` and ``reset_core`` at 1.0 ns from its own start state, and the
  third-flop copy. Gate-level simulation of the grade was not run in B1 to B14. Run G1 ran it later on the
  synthesized and placed netlists (``runs/r12_grade_gatesim.rst``).
- ``make g1g-ci`` was not run as a whole. Its three new steps took 3 s, 2 min 9 s and 2 min 45 s alone.

Bench time (B15 to B17)
-----------------------

Sign-off gives two times for the bench. ``rtl_simulation_s`` in ``report.json`` is the sum of the twelve runs'
own times, the figure that B1 to B14 give, and sign-off's note "the runs took N s in all; over 40 s makes gatesim and
mutants slow" is this figure rounded. The time on the bench line of the verdict listing runs from the start of the
check to the end of its last run, so it also holds Verilator's translation and the C++ compile of the bench. To see
what each counts, we ran the bench check alone at three job counts, then beside coverage, and the grade's build
script with the twelve runs one after another. All used commit 98f6d06 and the grade's RTL from ``make g1g-src``,
while other work ran on the machine (load average 4 to 10 on 15 cores)::

    signoff run signoff/harwich_dss_1g.toml --only lock,design,bench -j 3 --out build/signoff/bench-time
    signoff run signoff/harwich_dss_1g.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench-time-cov
    FLOW_HOME=/opt/orfs/flow grade_1g/bench_build.sh grade_1g/design.json grade_1g/tb/bench.f build/bench-own
    build/bench-own/obj/bench +verilator+seed+1 +test=shaping +period_ns=1.0

B15 is the first command, run again with ``-j 1``, ``-j 4`` and ``-j 3`` (each with its own ``--out``), B16 the
second and B17 the last two, with each of the twelve cases in turn. In B15 and B16 ``rtl_simulation_s`` equals the
sum of the twelve ``Verilator: cpu`` lines to the millisecond.

.. list-table:: Bench time at 1.0 ns, the grade's bench and RTL (seconds)
   :header-rows: 1

   * - Run
     - Command, jobs
     - Simulation, twelve runs (``rtl_simulation_s``)
     - ``shaping``, ``workload``, ``latency``, ``reset_tx``
     - Bench check in the listing
     - Whole command
   * - B12
     - lock to mutants, ``-j 4``
     - 21.8
     -
     -
     -
   * - B15
     - lock, design, bench, ``-j 1``
     - 22.1
     - 7.4, 2.0, 1.8, 1.9
     - 81.4
     - 83.1
   * - B15
     - lock, design, bench, ``-j 3``
     - 22.5
     - 7.5, 2.0, 1.8, 2.0
     - 45.2
     - 46.8
   * - B15
     - lock, design, bench, ``-j 4``
     - 22.7
     - 7.4, 2.0, 1.9, 2.0
     - 46.1
     - 47.7
   * - B15
     - lock, design, bench, ``-j 3`` again
     - 20.5
     - 6.9, 1.8, 1.6, 1.8
     - 42.4
     - 44.0
   * - B16
     - lock, design, bench, coverage, ``-j 4``
     - 32.3
     - 11.3, 2.4, 3.1, 2.7
     - 117.6
     - 122.0
   * - B17
     - ``bench_build.sh`` (Verilator ``-j 4``), then the runs in turn
     - 22.8 (22.9 from the first run's start to the last one's end)
     - 7.8, 1.9, 1.9, 2.0
     - 101.7 for the build
     - 124.6, build and runs

The job count sets how many runs go side by side and how many compile jobs the C++ build gets, and leaves the sum
where it was (22.1 s at ``-j 1``, 20.5 s to 22.7 s at ``-j 3`` and 4). It halves the check's time. By the times of
the files in B15, at ``-j 3`` the translation took 3.5 s, the C++ compile 19.9 s and the twelve runs 9.6 s side by
side, bounded by ``shaping``; at ``-j 1`` they took 4.0 s, 44.9 s and 22.5 s. The first 9 to 10 s of the check pass
before its build writes a file. In B16, coverage built and ran in the same four jobs, every run took longer
(``shaping`` 11.3 s against 7.4 s), and the sum rose by 43% to 32.3 s. The sum therefore counts the simulation
alone, without the build, but it grows with whatever else runs on the machine.

B12's 21.8 s is therefore ``rtl_simulation_s`` of a sign-off run at ``-j 4`` with coverage and mutants in the same
command: the simulation of the twelve runs, without the build. Its bench check time was not recorded. B16 shows that
a command of that kind can read half as much again when the machine is busier. Measured alone at a fixed job count,
the bench takes 20.5 s to 22.7 s of simulation (B15) and its check 42 s to 46 s at ``-j 3`` or 4.
