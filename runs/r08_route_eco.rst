First post-route ECO (E1)
=========================

E1 is the first run of the post-route ECO stage (``make eco``, ``flow/eco.tcl``), on the routed layout of commit
9795af7 with the ECO added. Before the ECO, sign-off read the same slack on this layout as in S4: hold under the
20 ps margin that the repairs before routing aim for (+10.6 ps for the output hold of ``axi_clk_out`` in shift,
+15.0 ps in both modes), and the flow had no stage after detailed routing.

We ran ``taskset -c 7-14 make BUILD=build eco`` and then ``make BUILD=build gds``. The first call redid the layout
stages, because ``flow/config.mk`` had changed, and ``5_route.def`` came out with the same hash as before. The ECO
took about 40 s. The stage was run again after the last edits to its script, and the final DEF kept the hash of the
one that sign-off judged below. The router left no violations, so the stage passed.

What it changed
---------------

- Three ``BUFx2_ASAP7_75t_R`` in front of the ``axi_clk_out`` port (``axi_clk_out_hold_9828`` to ``_9830``). The
  session read its output hold at the fast corner as -7.9 ps before, 8.9 ps after one buffer, 19.6 ps after two and
  30.6 ps after three, all estimated before routing.
- 47 hold buffers (``BUFx2_ASAP7_75t_R``) from the hold repair, which found 62 endpoints under the margin once the
  port buffers were in.
- 18 cells resized from ``BUFx2_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_R``, the port buffer ``input493`` and 17 hold
  buffers of the flow.
- Three cells moved by the repair or the legalizer (``_072181_``, ``input494``, ``hold9826``), no cell
  removed.
- 141 nets rerouted, with no clock net among them but ``axi_clk_out`` and the three new nets behind it.

The full lists are in ``build/layout/reports/asap7/harwich_dss/base/5_4_eco.rpt``.

Slack in the ECO's session
--------------------------

From the ECO's report, in ps, with the margins at 0 for setup and 20 for hold::

    mode   scene       check     before     after  endpoint after
    func   func_slow   setup      20.62     20.62  desc_ready
    func   func_slow   hold        3.25     27.66  desc_ready
    func   func_fast   setup      82.80     82.80  desc_ready
    func   func_fast   hold        2.01     14.12  desc_ready
    shift  shift_slow  setup    1632.99   1535.09  axi_clk_out
    shift  shift_slow  hold      -14.03     27.66  desc_ready
    shift  shift_fast  setup    1659.60   1615.55  axi_clk_out
    shift  shift_fast  hold       -7.90     14.12  desc_ready

    Slew, capacitance and fanout misses before: 0, 0, 0
    Slew, capacitance and fanout misses after: 0, 0, 0
    Router violations after: 0, antenna violations: 0
    Hold endpoints under the margin after: 2
      func_fast      14.12  desc_ready
      shift_fast     14.12  desc_ready

Before the ECO, 120 hold checks over the four scenes were under the margin. After it, only ``desc_ready`` is, in
both modes at the fast corner. Its path runs from ``desc_valid`` through three gates to the port, and its setup at
the slow corner reads 20.6 ps in the session, so the hold repair left it and warned that it could not reach the
margin everywhere. Shift setup on ``axi_clk_out`` lost 98 ps at the slow corner to the three buffers and keeps
1,535 ps.

Sign-off's view
---------------

We ran ``signoff run signoff/harwich_dss.toml --only slack,electrical,routing -j 4`` on the final layout before the
ECO was added (``--out build/signoff/eco_before``) and after (``--out build/signoff/eco_after``). Both ended
SIGNOFF PARTIAL with the three groups passed::

    before:  PASS  slack  42 of 42 items passed, 676 s
             figures: wire_length_um=4.2949e+05 period_ns=1.25 setup_slack_ns=0.038887 hold_slack_ns=0.010627
    after:   PASS  slack  42 of 42 items passed, 897 s
             figures: wire_length_um=4.2953e+05 period_ns=1.25 setup_slack_ns=0.038887 hold_slack_ns=0.018106

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - setup, func, SS
     - +38.9 ps, ``desc_valid`` to ``unclaimed_q[8]``
     - +38.9 ps, the same path
   * - output setup, func, SS
     - +61.7 ps, ``desc_ready``
     - +61.7 ps, ``desc_ready``
   * - hold, func, FF
     - +15.0 ps, ``scan_in[9]`` to ``u_fifo0.rd_waiting_q``
     - +18.8 ps, ``skid_data_q[1][62]`` to the FIFO 0 register file (``wdata_in[62]``)
   * - output hold, func, FF
     - +37.5 ps, ``desc_ready``
     - +37.5 ps, ``desc_ready``
   * - hold, shift, FF
     - +15.0 ps, ``scan_in[9]`` to ``u_fifo0.rd_waiting_q``
     - +18.1 ps, ``axi_wdata[7]`` to ``u_axi.w_data_q[7]``
   * - output hold, shift, FF
     - +10.6 ps, ``axi_clk_out``
     - +37.5 ps, ``desc_ready``
   * - output setup, shift, SS
     - +1662.5 ps, ``axi_clk_out``
     - +1563.6 ps, ``axi_clk_out``
   * - electrical, routing
     - 13 and 6 items pass, 0 router violations
     - 13 and 6 items pass, 0 router violations

The worst hold in sign-off rose from +10.6 to +18.1 ps, and setup did not move. It still falls 1.9 ps short of the
20 ps margin, on two paths that the session reads as meeting it (20.1 ps for ``axi_wdata[7]`` in shift and 20.3 ps
for the register file pin in func).

Our own scripts
---------------

``make BUILD=build own-checks`` ran every own script on the final stage of the ECO's layout, and all seven passed
(``build/checks/own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Limit
   * - trunk report, core_clk
     - 299.2 ps insertion, 61.4 ps skew
     - 350 ps, 80 ps
   * - trunk report, axi_clk, tx0, tx1, ref
     - 252.2/12.4, 152.7/14.3, 157.4/23.0, 106.4/3.1 ps
     - 420 ps on axi_clk, else 350 ps; 80 ps
   * - scan shift simulation
     - 12 chains pass, 1,249 shifts
     -
   * - Gray bus bit-to-bit skew
     - 36.6 ps worst (time to tx1, slow)
     - 1.0 ns
   * - SLVT share
     - 3.79% of 60,157 cells
     - 25%
   * - four-state reset simulation, floorplan check
     - pass
     -
   * - idle power
     - 1.737 mW against 13.517 mW, 12.9%
     - 15%

What failed or went unchecked
-----------------------------

- The session and sign-off read hold at the ports differently. Before the ECO the session put the shift output hold
  of ``axi_clk_out`` at -7.9 ps and that of ``desc_ready`` at 14.1 ps, where sign-off had +10.6 and +37.5 ps. The
  register that the port budgets count from differs between them, and the session takes the late arrival at it for
  an output's required time. The three port buffers thus brought ``axi_clk_out`` well past the margin in sign-off
  (it is no longer the worst output), and ``desc_ready`` stays under the margin in the session alone.
- The outputs of the AXI interface are budgeted against ``axi_clk``, not against ``axi_clk_out``, so the delay put in
  front of ``axi_clk_out`` is seen by no data check. It is about 38 ps at the fast corner by the session's paths.
- The check that slack does not get worse fails a check only where it ends under its margin. A literal comparison
  would have failed this run on shift setup (1633.0 to 1535.1 ps), which the port buffers cost on purpose.
- Two fail conditions of the stage were seen once on a bad input in a scratch folder. With ``DETAILED_ROUTE_ARGS``
  set to stop the router after one second, it stopped on 201 router violations (and, before that check was moved
  ahead, on nets left unrouted). With ``desc_ready`` in place of ``axi_clk_out`` as the forwarded clock, it left
  ``axi_clk_out`` unrepaired and stopped on four hold checks under the margin that ended 0.01 ps worse. The slew,
  capacitance and fanout count and the antenna check were not seen to fail, and the ASAP7 LEF has no antenna rules.
- Only slack, electrical and routing of sign-off ran on the new layout. The clocks, drc, lvs, ir, gatesim and the
  other checks of sign-off were not run.

With strong macro clock leaves (E2)
-----------------------------------

E2 is the same ECO on a layout whose macro clock leaves are ``BUFx12f`` (``MACRO_CLOCK_BUFFER``, see the
specification's Clock tree section), built with ``make gds`` in the working tree of commit 0710194 with that change
and the ECO. The ECO added its buffers in front of ``axi_clk_out`` again and brought the 128 hold checks under the
margin before it to one, ``desc_ready`` at 14.96 ps at the fast corner in the session's own view. We ran
``signoff run signoff/harwich_dss.toml --only slack,clocks,electrical,routing -j 6 --out build/signoff/int1``, and
all four groups passed::

    PASS  clocks       31 of 31 items passed, 1303 s
    figures: wire_length_um=4.2944e+05 period_ns=1.25 setup_slack_ns=0.042137 hold_slack_ns=0.019178

.. list-table::
   :header-rows: 1

   * - Item
     - E1
     - E2
   * - setup, func, SS
     - +38.9 ps
     - +42.1 ps
   * - hold, FF, worst of both modes
     - +18.1 ps
     - +19.2 ps
   * - core_clk skew (trunk report, SS)
     - 61.4 ps
     - 40.8 ps
   * - tx0_clk and tx1_clk skew (trunk report, SS)
     - 14.3 and 23.0 ps
     - 3.7 and 13.7 ps
