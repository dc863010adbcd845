Release 1.3: sign-off (S25, S26) and the released layouts (S23, S24, S27)
========================================================================

Release 1.3's layout was judged in the working build first and then from a clean clone with the release bars,
together with the released layouts, each with its own configuration.

- S25 ran ``signoff run signoff/harwich_dss_1g-1.3.toml --only ... --record`` on layout L7 in the working build
  (every group but lock, design, coverage, mutants, gatesim and the rebuilt views): 23 passed, and ``goals`` failed on
  ``power_mw`` (103.45 mW against 103.0). Its 15 figures are release 1.3's rows of ``runs/signoff.csv``
  (commit fb8a056), and L8 stays within 2% of them.
- S26 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` with an empty HOME on a clean clone of commit
  42b4f37, 66 minutes to the sign-off command's verdict. It rebuilt releases 1.0, 1.1 and 1.2 and found each one's final DEF digest, built release 1.3
  to the same final DEF as layout L8 (sha256 6b156c31...), ran our 18 own scripts (all pass) and the views, and ended
  with ``SIGNOFF FAIL harwich_dss_1g-1.3 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels,
  faults``. The one failing item is the power goal, which stands in ``signoff/pending``; under ``--release`` an open
  item fails the run. The read-back that follows in ``make signoff`` was cut off when the shell that ran it was
  restarted (the disk had filled and no command would start), so ``make r13-check-views-readback`` and ``make
  r13-check-views-compare`` ran again in the same clone: the views read back within 1.86 ps of the sign-off figures,
  and the largest model excess is 12.72 ps (``fetch_rsp_data[108]`` hold at SS) against the tolerance of 16 ps.
- S23 (``make signoff-1.0``, clean clone of 9e65c63, 78 minutes) and S24 (``make signoff-1.1``, clean clone of
  3d1ee59, 84 minutes) signed off releases 1.0 and 1.1 with SIGNOFF PASS and every own script. S27 (``make
  signoff-1.2``, clean clone of e1c9cfe) rebuilt releases 1.0 to 1.2 with their digests and ended with ``SIGNOFF PASS
  harwich_dss_1g: 31 passed`` and all 16 own scripts. It was stopped with the shell at the sign-off command after 35
  minutes and ran again in the same clone, 66 minutes to the verdict. The read-back and the model comparison pass, and ``make
  signoff-1.2`` passed (80 minutes for the run in the same clone).

The lines of S23 to S27 are in ``runs/signoff_s23/`` to ``runs/signoff_s27/``. The commits after each clean clone
change no file that its target reads but documents and records, and for S23 and S24 also the files of release 1.3,
the east edge check (which ``make signoff-1.1`` does not run) and the CI targets.

.. list-table:: Release 1.3 against its goals and release 1.2 (runs S26 and S22)
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.2, L6 (S22)
     - Release 1.3, L8 (S26)
   * - hold cells (``make hold-buffers``)
     - at most 400 um2
     - 11,327 cells, 888.0 um2
     - 1,565 cells, 119.8 um2
   * - cell area with the spares
     - at most 8,950 um2
     - 9,273.5 um2
     - 8,579.0 um2 (60,216 placed cells)
   * - power at TT, sustained workload
     - at most 103.0 mW
     - 103.50 mW (88.04 macros)
     - 103.42 mW (88.04 macros), open
   * - setup slack, func, SS / TT / FF
     - at least +20 ps at SS
     - +30.5 / +139.2 / +190.4 ps
     - +33.5 / +145.9 / +197.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - at least +6 ps
     - +36.4 / +27.0 / +18.5 ps
     - +26.8 / +19.2 / +11.8 ps
   * - ``axi_clk_out`` from the AXI registers' mean, SS / FF; shift hold at FF
     - 30 ps; hold at least 0
     - 28.8 / 19.4 ps; +24.2 ps
     - 22.9 / 17.1 ps; +16.6 ps
   * - insertion and skew at SS, core_clk / axi_clk (trunk report)
     - 350 (420) ps, 80 ps
     - 279.0 / 38.4, 290.2 / 10.7 ps
     - 268.2 / 37.3, 266.4 / 14.5 ps
   * - port registers from their mean clock
     - 50 ps
     - 36.4 ps
     - 24.8 ps
   * - Gray bus bit-to-bit skew
     - under 1.0 ns
     - 28.8 ps
     - 22.3 ps
   * - idle power
     - at most 15% of sustained
     - 13.1%
     - 13.1% (2.197 against 16.747 mW)
   * - SLVT share
     - at most 25%
     - 6.57%
     - 4.30% (2,589 of 60,216)
   * - static drop
     - 18.9 mV
     - 10.6 mV (1.51%)
     - 10.6 mV (1.51%)
   * - global routing overflow before detailed routing; router violations; DRC
     - none
     - 0; 0; 0
     - 0 (one edge over after the repair, cleared by the last incremental routing); 0; 0
   * - bench, gate-level simulation, coverage, mutants
     - 
     - 12 of 12, 24 of 24, 99.7 / 99.5%, 28 of 30 and 19 of 20
     - 12 of 12, 24 of 24, 99.7 / 99.5%, 28 of 30 and 19 of 20

The static drop reads the same 10.587 mV in S22 and S26, as the grid, the macros' fixed powers and the worst point
beside a macro are the same in both layouts. The figures of release 1.2 are from run S22 and its own scripts
(``runs/r12_grade_signoff.rst``).

What was not run: the flat chip timing that the 6 ps of the hold margin stands for (the block is flat, and the
chip's timing is the chip's), and sign-off's timing on the metal-only trial's copy (runs M1 and M2 ran frozen, DRC,
LVS and equivalence on it).
