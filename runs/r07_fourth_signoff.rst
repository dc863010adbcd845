Fourth whole sign-off (S4)
==========================

S4 is the first run of ``make signoff`` as one command. It ran on a clean clone of commit 96f45df with an empty
``build/``, so it synthesized the RTL, laid the block out to GDS, ran our own scripts on the final stage and then
``signoff run signoff/harwich_dss.toml`` in both modes at every corner. The whole run took 28 minutes with 8 jobs. The
verdict is SIGNOFF PASS: 29 checks pass, and frozen, antenna, rebuilt, levels and faults have nothing to judge.

Three changes since S3 closed its open items.

- The colour-order case failed because a green LLID is masked from the pick until the class of its next frame has
  been read, and a yellow LLID took the slots in between. The pick now leaves the yellow levels out of a slot in
  which a green LLID of that channel waits for its class (commit b36c95c, with the failing case as its reason). The
  case now runs in ``order``.
- The gate-level misses of S3 were bench faults, not design faults. They repeat at RTL from the bench's own random
  choices alone: a start word sent just before a channel reset, a grant allowance set only after a ref reset pulse,
  a GATE stamped with the old time against the restarted base, and RTL assertions judged before reset had acted.
  The four checks were corrected (commit 3e783b6).
- Two cases were added for surviving mutants: blocked LLIDs beside green traffic at the end of ``capacity``
  (mutants 11 and 96) and every table word after a core reset of a quiet block in ``reset_core`` (18 and 109).

.. list-table::
   :header-rows: 1

   * - Check
     - S3
     - S4
   * - setup, func, SS
     - +33 ps
     - +38.9 ps (``desc_valid`` to the free list's unclaimed count)
   * - hold, func and shift, FF
     - +12 ps, +4.9 ps
     - +15.0 ps in both modes (``scan_in[9]`` to a scan input), output hold +10.6 ps (``axi_clk_out``, shift)
   * - gatesim
     - 21 of 24
     - 24 of 24, every run from three random starts and from all ones
   * - mutants
     - 24 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - coverage
     - 99.3% and 99.0%
     - 99.3% of lines, 99.0% of branches
   * - static drop
     - 2.61% and 2.52%
     - 2.62% on VDD, 2.54% on VSS
   * - cells after synthesis
     - 51,807
     - 52,725
   * - every other check
     - pass
     - pass

Lines from the report (all verdict lines are in ``runs/signoff_s4/verdicts.txt``)::

    PASS  slack        42 of 42 items passed, 325 s
    PASS  gatesim      24 of 24 items passed, 1307 s
    PASS  mutants      2 of 2 items passed, 1543 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS harwich_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own scripts ran in the same command on the final stage (``runs/signoff_s4/own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Limit
   * - trunk report, core_clk
     - 299 ps insertion, 61 ps skew (ungated branch 61 ps, regional gates 9 to 40 ps)
     - 350 ps, 80 ps
   * - trunk report, axi_clk, tx0, tx1, ref
     - 252/12, 153/14, 157/23, 106/3 ps
     - 420 ps on axi_clk, else 350 ps; 80 ps
   * - scan shift simulation
     - 12 chains pass, 1,249 shifts
     -
   * - Gray bus bit-to-bit skew
     - 36.6 ps worst (time to tx1, slow)
     - 1.0 ns
   * - SLVT share
     - 3.79% of 60,107 cells
     - 25%
   * - four-state reset simulation
     - no control output unknown after reset
     -
   * - idle power
     - 1.735 mW against 13.514 mW, 12.8%
     - 15%

The floorplan check is not part of ``make signoff`` in commit 96f45df. It ran with ``make floorplan-check`` on the same
build right after (66 of 66 pass, 54.0% at the floorplan, core 193.59 x 129.06 um, ratio 1.5000), and ``make
signoff`` runs it from the next commit on.

The ungated branch of core_clk has the largest skew (61 ps of 80). The power and static drop rest on the fixed macro
powers of the specification and on activity from a run without cell delays, so both are estimates. The layout picture
in ``runs/layout.png`` is ``make picture`` of this build, reduced to 720 pixels and 64 colours.
