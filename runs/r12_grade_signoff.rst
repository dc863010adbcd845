Release 1.2: sign-off of the 1 GHz grade (S16 to S20)
=====================================================

The grade's layout of run L5 was signed off first in the working build, with our own scripts beside it, and then
from clean clones with the release bars, together with releases 1.1 and 1.0.

- S16 ran ``signoff run signoff/harwich_dss_1g.toml -j 6`` on the layout of commit 266764d (26.6 minutes): 29
  passed, and ``record`` failed because ``runs/signoff.csv`` had no row for the grade yet. Every other check passed
  at the first full run, so there was no violation class left to burn down after the post-route ECO.
- Beside it, ``make g1g-checks-run`` ran our own scripts on the same layout: all 15 passed (floorplan check, trunk
  report at SS and FF, scan shift on the routed netlist, Gray bus skew, SLVT share, the four-state reset runs on the
  synthesized netlist with each reset skipped and on the routed netlist, forwarded clock, exceptions, idle power,
  scan enable timing, underrun crossing, the random-start sweep at 1.0 ns, the input-to-output check and the east
  edge). The views were built (``make g1g-views``), the abstract compared with release 1.1's (no difference), the
  timing models compared with the block at 21 ps and then, with the joint input term measured on this layout
  (15.42 ps), at 18 ps, where a model 23 ps too strict fails (``FAIL SS: gate_req_valid hold: model 92.38 ps, block
  69.45 ps``).
- S17 ran the same command with ``--record`` on the same layout (19.6 minutes, with the committed views):
  ``SIGNOFF PASS harwich_dss_1g: 30 passed; not applicable: antenna, levels, faults, record``. Its 15 figures are
  the grade's rows of ``runs/signoff.csv`` (commit e33df9f). Its lines are in ``runs/signoff_s17/``.

.. list-table:: Figures of run S17
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +22.3 / +133.9 / +187.4 ps
   * - hold slack, func, SS / TT / FF
     - +39.0 / +27.0 / +18.6 ps
   * - setup slack, shift, SS
     - +1,640.1 ps
   * - hold slack, shift, SS / TT / FF
     - +36.3 / +23.0 / +15.9 ps
   * - clock skew, port registers against their mean clock, clock slew
     - 28.7 ps, 21.5 ps (limit 50 ps), 31.5 ps
   * - timed endpoints, exceptions
     - 54,255, 38
   * - static drop
     - 10.6 mV, 1.51% (limit 2.7%)
   * - power at TT, 1 GHz, sustained workload
     - 103.5 mW, 88.0 mW of it in the macros' fixed powers
   * - cells synthesized, placed; cell area; wire
     - 53,617, 69,288; 9,286 um2; 449,829 um
   * - DRC markers judged, router violations
     - 0, 0
   * - lines, branches; mutants all, control
     - 99.7%, 99.5%; 29 of 30 (27 by the main bench alone), 19 of 20

The worst hold of S17 was ``axi_clk_out``'s output hold in shift at FF, 15.9 ps, under the flow's 20 ps margin,
which led to layout L6 (a second axi_clk delay buffer, ``runs/r12_grade_layout.rst``).

Layout L6
---------

- XK, the same layout as L6 in a build folder of its own, passed sign-off's slack and clocks (``--only slack,clocks``):
  setup +30.5 ps (func, SS), hold +18.5 ps (func and shift, FF), ``axi_clk_out`` output hold in shift +24.2 ps (FF)
  and +49.9 ps (SS), port registers within 36.4 ps of their mean clock (limit 50 ps).
- ``make g1g-checks-run`` on L6: all 16 own scripts passed, the abstract comparison included (no difference). Idle
  power 13.1% (2.213 against 16.831 mW), forwarded clock 28.8 ps (SS) and 19.4 ps (FF).
- ``make model-joint-inputs`` on L6's views gave 14.76 ps at SS, so the grade's tolerance became 17 ps (commit
  e05ddc1); the comparison passed with 14.56 ps at most, and a model 22 ps too strict failed (``FAIL SS:
  gate_req_valid hold: model 112.50 ps, block 90.53 ps``).
- The read-back first failed on L5's views: it took release 1.1's digest from the report (the grade's configuration
  reads two final DEFs), its fresh session read the released constraints, and three figures differed by 2.2 to
  3.2 ps, because the hand-off constraints take one reference register per clock for all corners and sign-off the one
  nearest the mean at each. With the digest taken by name, the grade's constraints and a 4 ps tolerance it passed
  (commits 1f47048 and 02b7446).
- ``runs/signoff.csv`` keeps S17's figures from L5. L6 moves setup and hold by 8.2 and 2.6 ps, inside the record
  check's 2% of the period.

Release runs
------------

- S19 ran ``make signoff-1.1 SIGNOFF_JOBS=6`` on a clean clone of commit 0ffa214 (69 minutes, with a CI dry run
  beside it). It rebuilt release 1.0 and release 1.1 with their digests and ended with ``SIGNOFF PASS
  harwich_dss-1.1: 31 passed`` and ``make signoff-1.1 passed``: all 19 own scripts, the read-back, the model
  comparison and the port comparison (``runs/signoff_s19/``).
- S21 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 6563df1 and was stopped: its own scripts
  ran before the views, so the abstract comparison found no grade LEF and failed. Commit 40389fd builds the views
  first.
- S22 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` on a clean clone of commit 40389fd (67
  minutes). It rebuilt releases 1.0 and 1.1 with their digests, built the grade to the same final DEF as L6 (sha256
  1f076366...), passed all 16 own scripts, built the views, and ended with ``SIGNOFF PASS harwich_dss_1g: 31 passed;
  not applicable: antenna, levels, faults`` with the release bars (frozen 4 of 4, goals 3 of 3, record 17 of 17,
  rebuilt 4 of 4), the read-back passing (at most 1.91 ps from sign-off) and the model comparison at 17 ps (14.56 ps at most)
  (``runs/signoff_s22/``).
- S20 ran ``make signoff-1.0 SIGNOFF_JOBS=6`` in S19's clone (commit 0ffa214) after S22's sign-off command, with
  release 1.0's layout already built there: ``SIGNOFF PASS harwich_dss: 30 passed``, every own script, the
  read-back and the model comparison passing, 55 minutes (``runs/signoff_s20/``).
- CI3 ran ``.ci/run`` on a clean clone of commit 4f2836d with an empty HOME beside S19: rc 0 in 25.2 minutes. The
  commits after it change make code of the grade's sign-off only, and documents and records.

.. list-table:: Figures of run S22 (the grade as released, layout L6)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS; shift, SS
     - +30.5 ps; +1,622.5 ps
   * - hold slack, func and shift, FF; ``axi_clk_out`` output hold in shift, FF
     - +18.5 ps; +24.2 ps
   * - clock latency, skew; port registers against their mean clock
     - 264.7 ps, 45.2 ps; 36.4 ps (limit 50 ps)
   * - static drop; power at TT, 1 GHz, sustained
     - 10.6 mV, 1.51% (limit 2.7%); 103.5 mW, 88.0 mW of it in the macros' fixed powers
   * - cells synthesized, placed; cell area; wire
     - 53,617, 69,312; 9,273 um2; 448,015 um
   * - DRC markers judged, router violations
     - 0, 0
   * - bench at 1.0 ns, gate-level; lines, branches; mutants all, control (main bench alone)
     - 12 of 12 (23.4 s of simulation), 24 of 24; 99.7%, 99.5%; 28 of 30, 19 of 20 (survivors 14, 24, 109)
