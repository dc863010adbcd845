Closure on the frozen outline and release 1.0 (S6, S7)
======================================================

S6 and S7 are whole runs of ``make signoff`` on clean clones with an empty ``build/``. Since S4 the flow has a fixed
outline, a post-route ECO stage, ``BUFx12f`` macro clock leaves, the capture cycle timed in shift, hand-off views
that are built, proved rebuilt and read back in the same run, and more own scripts, all of which gate the exit
status. The bench has new cases for the surviving mutants.

- S6 ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on commit 2efb195 (37 minutes). It passed and renewed
  ``runs/signoff.csv``, which commit fd5b055 holds. Its lines are in ``runs/signoff_s6/``.
- S7 ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` on commit fd5b055, the release commit, which adds the
  merged bench and the renewed record to S6's sources (37 minutes). Its lines are in ``runs/signoff_s7/``.

After S7, ``signoff run signoff/harwich_dss.toml --release`` also ran on its own on S7's build (21 minutes) and gave
``SIGNOFF PASS harwich_dss: 30 passed; not applicable: frozen, antenna, levels, faults``
(``runs/signoff_s7/release_alone.txt``).

The layout of S6 and S7 is the same, since no input of the layout changed between the two commits. The record that S7
passed was renewed by S6 with ``--record``, on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (commit 96f45df)
     - S7 (commit fd5b055)
   * - verdict
     - SIGNOFF PASS, own scripts not gating the exit status
     - SIGNOFF PASS with the release bars (30 passed), every own script and the read-back passing, ``make signoff`` exit 0
   * - setup, func, SS
     - +38.9 ps
     - +42.1 ps
   * - hold at registers, FF
     - +15.0 ps
     - +19.2 ps
   * - output hold of ``axi_clk_out``, shift, FF
     - +10.6 ps
     - +11.0 ps
   * - timed endpoints, excepted endpoints, exceptions
     - 53,890, 29,450, 32 (capture not timed in shift)
     - 63,950, 31,700, 31
   * - core_clk insertion and skew, SS
     - 299.2 ps, 61.4 ps
     - 278.8 ps, 40.8 ps
   * - tx0_clk and tx1_clk skew, SS
     - 14.3 ps, 23.0 ps
     - 3.7 ps, 13.7 ps
   * - ``axi_clk_out`` after the AXI registers' mean clock, SS and FF
     - not measured
     - 25.1 ps, 17.6 ps (limit 30 ps)
   * - views read-back, worst difference to sign-off
     - no views read back
     - 1.27 ps (limit 2 ps)
   * - rebuilt views
     - none listed
     - 4 of 4 equal
   * - die area (goal at most 25,850 um2)
     - 25,828 um2, no goal
     - 25,828 um2
   * - cell area
     - 8,547 um2
     - 8,540 um2
   * - static drop, VDD
     - 2.62%
     - 2.62%
   * - idle power against sustained
     - 12.8%
     - 12.9%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 28 of 30, 19 of 20 (main bench alone, as a release counts)
   * - coverage, lines and branches
     - 99.3%, 99.0%
     - 99.7%, 99.6%
   * - gatesim
     - 24 of 24
     - 24 of 24

Lines from the report of S7 (all verdict lines are in ``runs/signoff_s7/verdicts.txt``)::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 263 s
    PASS  gatesim      24 of 24 items passed, 1034 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS harwich_dss: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff passed: every own script, the views' read-back and the sign-off command

Our own scripts in S7 (``runs/signoff_s7/own_checks.txt``) all passed: the floorplan check, the trunk report at SS
and FF, the scan shift through 12 chains, the Gray bus skew (37.4 ps worst), the SLVT share (3.65%), the four-state
reset on the synthesized and on the routed netlist, the forwarded clock, the exception count, idle power and the
views' read-back. ``runs/trunk_report.txt`` is S6's trunk report, which S7 repeats on the same layout.

What was not run or stays open
------------------------------

- The timing models were loaded and their arcs counted, but not compared against the block's own timing.
- At the release mutants 13, 23 and 108 survive, argued in the testbench note. The clock gate bench catches 23 but
  does not count at a release.
- One gate-level run on layout E2 failed ``order`` from a random start. It did not recur in S6, S7 or at RTL from
  eight random starts, and its cause is not known.
- ``axi_clk_out`` keeps +11.0 ps of shift output hold, under the flow's own 20 ps margin, for the reason given in the
  Implementation flow note (section Post-route ECO).
- Commit e9d1e53 shares one script for the kit's libraries and abstracts among the timing sessions outside the
  flow. On S7's build, ``make forwarded-clock``, ``make exceptions``, ``make picture`` and ``make views`` gave the same
  results (the views byte for byte equal to the committed ones, the read-back within 1.27 ps), and
  ``make forwarded-clock FORWARD_LIMIT=10`` failed at both corners. No whole ``make signoff`` ran on that commit.
- A CI run from a clean clone with an empty HOME passed on commit fd5b055 (8.4 minutes) and on commit 4f58159, which
  adds only documents and records (10.2 minutes), and on commit 768594e with the shared kit views script (7.4
  minutes).
