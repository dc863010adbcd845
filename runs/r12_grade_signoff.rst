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

The worst setup path at SS runs in the shaper's LLID pipe into ``write_committed_data_q``, as after the ECO; the
worst hold is a scan hop in shift at FF. ``axi_clk_out``'s output hold in shift is no longer the worst hold.
