Second whole sign-off (S2)
==========================

S2 judged the layout built from commit 5db2962: the RTL with the idle clock gates and the reset bypass cell, the shift
constraints with their reset bounds, and the crossing and structure entries. It ran from a clean clone of that commit
with ``signoff run signoff/harwich_dss.toml -j 8`` (38 minutes), and the project's own scripts ran on the same layout
(``make own-checks``, without the rebuild). The verdict was SIGNOFF FAIL with 21 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - S1
     - S2
   * - structure, crossings
     - fail (unlisted bits, 12,160 crossings)
     - pass (553 crossings, all listed)
   * - slack, every mode and corner
     - fail (shift removal -27 ps)
     - pass: func setup +33 ps (SS), func hold +12 ps (FF), shift hold +4.9 ps (FF)
   * - clocks
     - pass
     - pass: core_clk latency 230 ps, skew 17 ps, clock slew 35.5 ps
   * - routing, drc, lvs
     - pass
     - pass: 0 router markers, 0 DRC violations
   * - bench
     - three runs open
     - three runs open (workload, gate, reset_tx)
   * - gatesim, coverage, mutants, power, ir, goals
     - fail or error
     - fail or error: each needs every bench run to pass
   * - record
     - error
     - error: ``runs/signoff.csv`` is written by the first run that passes the bench

Own scripts on the same layout (``runs/signoff_s2/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Limit
   * - trunk report
     - core_clk 293 ps insertion, 55 ps skew; axi_clk 253 ps, 16 ps; tx0 158 ps, 26 ps; tx1 159 ps, 20 ps; ref 103 ps, 2 ps
     - 350 ps (420 ps axi_clk), 80 ps
   * - scan shift
     - 12 chains, 1,249 shifts, pass
     - exact
   * - Gray bus skew
     - 41 ps worst (FIFO 1 read pointer, slow)
     - 1.0 ns
   * - SLVT share
     - 3.57%
     - 25%
   * - four-state reset
     - no control output unknown in 31,144 samples
     - none
   * - idle power
     - 1.643 mW idle against 13.360 mW sustained, 12.3%
     - 15%

Because power and IR drop need a passing workload run, a trial configuration with the ``+test=latency`` run as the
workload (not committed) measured them on the same layout: 80.9 mW in all, 69.7 mW of it in the macros as the
specification's macro powers set, and a static drop of 19.4 mV (2.77%) against the 3% limit. This is an estimate: the
workload run will draw somewhat more cell power, and the macro powers are the specification's fixed figures.

The bench failures turned out to be in the bench: a probe of every enqueue, decision, job and read found no lost frame.
The open frames were queued or decided and waiting in the fetch job queue, and every channel was sending without a
gap when the fixed drain windows (4 to 10 us) ran out, with 8 to 19 us of backlog left.
