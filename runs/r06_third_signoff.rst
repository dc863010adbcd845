Third whole sign-off (S3)
=========================

S3 judged the same layout as S2 (RTL frozen at commit fbcafff) with the bench of commit 5ef9cab, whose drains are
bounded by the work left instead of fixed windows. It ran from a clean clone of that commit with
``signoff run signoff/harwich_dss.toml -j 8 --record`` (about 45 minutes on a loaded machine). Every run of the bench
passes, and with it the checks that rest on the workload run.

.. list-table::
   :header-rows: 1

   * - Check
     - S2
     - S3
   * - bench
     - three runs open
     - pass, 12 of 12 runs
   * - coverage
     - error
     - pass: 99.3% of lines, 99.0% of branches
   * - power, ir
     - error
     - pass: static drop 2.61% on VDD and 2.52% on VSS against 3%
   * - gatesim
     - fail
     - fail: 21 of 24; reset_tx from seed 2 and reset_ref_axi from seed 1 only
   * - mutants
     - open
     - open: 24 of 30 caught overall (26 needed), 15 of 20 in control logic (14 needed)
   * - goals
     - error
     - decision_cycles 3.909 (at most 4), tx_words_per_cycle 1.000 (at least 1)
   * - every other check
     - pass
     - pass

Lines from the report::

    PASS  bench        18 of 18 items passed, 1818 s
    PASS  ir           2 of 2 items passed, 1924 s
    FAIL  gatesim      21 of 24 items passed, 1964 s
            fail synth/test=reset_tx: fails from seed2: ... channel 1 frame for LLID 8 starts, but the next frame is none
            fail synth/test=reset_ref_axi: fails from seed1: ... channel 1 data frame of LLID 5 starts ahead of a grant

The gate-level misses come from one random start state each and pass from the other starts and from all ones, so a
register whose value after reset still depends on its power-up state is the likely cause; it is not found yet. The
power figure rests on the specification's fixed macro powers and a run without cell delays, so it and the drop are
estimates. The report's verdict lines are in ``runs/signoff_s3/verdicts.txt``, and the recorded figures in
``runs/signoff.csv``. The verdict was SIGNOFF FAIL with 26 checks passed, gatesim failed and mutants open.

The mutant survivors are argued one by one in the testbench note (section Mutants). Two of them, 11 and 96, would be
caught by the colour-order case, which fails on the present RTL and so runs apart from the bench
(``make colour-order``): three frames of a yellow LLID alternate with three of a green one, because the yellow LLID's
green hint stays set.
