Release 1.3: hold study of layout L6 (run H1)
=============================================

Layout L6 carries 11,327 hold buffers, 888.0 um2 of its 9,273.5 um2 of cell area. We measured where they sit, how
far the flow's post-route session reads hold from sign-off, and what hold margin the flow needs for release 1.3.

Run H1 is ``make hold-study`` at commit ed9b001 on L6's layout folder, with run S22's sign-off folder and the
workload dump of L6's idle-power check (6 minutes on four threads). Its four sessions go through the stock flow's
``run`` target with the router:

- the post-route session, built as ``flow/eco.tcl`` builds its scenes, on ``6_final.odb`` with the router's own
  extraction (the multi-corner session below),
- the same session with only the fast libraries and scenes loaded (the one-corner session),
- the ECO's repair replayed on ``5_route.odb`` with the ECO's own extraction, up to the legalization before
  rerouting,
- power at TT with the idle-power check's reader and dump.

Sign-off's figures are S22's ``timing/{func,shift}/FF/sta.tsv`` hold lines, matched to the sessions by endpoint pin,
and S22's power table. Every figure below is from run H1 unless it names S22 or another run.

Hold buffer check
-----------------

``make hold-buffers`` counts the cells named ``hold<N>``, which is how the repair names every cell it inserts, and
fails above ``HOLD_BUFFER_AREA_LIMIT`` (400 um2). On L6's final DEF it fails::

    hold_buffers: 11327 cells, 888.0 um2, limit 400 um2: FAIL

.. list-table:: Hold buffers of layout L6 by master
   :header-rows: 1

   * - Master
     - Cells
     - Area (um2)
     - Delay at FF / SS (ps)
   * - BUFx2_ASAP7_75t_L
     - 9,189
     - 669.9
     - 12.6 / 26.0
   * - BUFx4_ASAP7_75t_L
     - 2,132
     - 217.6
     - 16.2 / 31.6
   * - BUFx2_ASAP7_75t_SL, BUFx3_ASAP7_75t_SL
     - 3, 3
     - 0.5
     - 11.0 / 21.1, 36.9 / 73.6

The delays are the mean of rise and fall as placed, underated. The check also fails on a missing DEF, a DEF it cannot
read and a DEF without cells. A DEF with cells and no hold buffer passes.

Where the buffers are
---------------------

A buffer belongs to a scan hop when its string of hold buffers ends on the SI pin of a scan flop (357 of them drive
functional loads as well), and is functional otherwise. Launch and capture flop are those of the worst hold path
through the buffer at FF, in the mode where it is worse. Their clocks are traced to the port through buffers,
inverters and clock gates, and the branch behind ``u_clock_reset.u_gate_axi.u_icg`` is named axi_clk in both modes.
The region is the capture flop's, as in the layout picture.

.. list-table:: Hold buffers of layout L6 by group and clock pair (largest rows)
   :header-rows: 1

   * - Group
     - Launch > capture
     - Buffers
     - Area (um2)
   * - scan hop
     - core_clk > core_clk
     - 7,394
     - 565.4
   * - scan hop
     - tx1_clk > tx1_clk, tx0_clk > tx0_clk
     - 386, 355
     - 28.6, 27.4
   * - scan hop
     - core_clk > axi_clk, axi_clk > axi_clk, axi_clk > core_clk
     - 117, 96, 41
     - 10.2, 7.2, 3.3
   * - scan hop
     - ref_clk > ref_clk, all others
     - 93, 57
     - 6.8, 4.7
   * - functional
     - core_clk > core_clk
     - 1,931
     - 159.5
   * - functional
     - input port > core_clk, input port > axi_clk
     - 525, 222
     - 47.9, 18.9
   * - functional
     - all others
     - 110
     - 8.3

Scan hops hold 8,539 buffers (653.6 um2, 74% of the area), functional paths 2,788 (234.6 um2). 2,136 of the
functional buffers end on macro pins, which need about 50 ps of hold. By Vt, 8,560 buffers sit between two LVT flops, 1,952 between an
LVT flop and a macro, 780 behind an input port, and 35 touch an SLVT flop.

.. list-table:: Hold buffers of layout L6 by region of the capture flop
   :header-rows: 1

   * - Region
     - Scan hop
     - Functional
     - Area (um2)
   * - fetch
     - 2,909
     - 445
     - 253.8
   * - shaper
     - 2,248
     - 1,078
     - 261.9
   * - queues
     - 958
     - 452
     - 115.3
   * - ungated
     - 656
     - 492
     - 94.7
   * - sched
     - 716
     - 3
     - 55.9
   * - axi
     - 213
     - 236
     - 37.3
   * - tx1, tx0
     - 387, 359
     - 43, 36
     - 31.8, 30.3
   * - ref
     - 93
     - 3
     - 7.0

The hold buffers take little power. Most of them see no toggle in the sustained window:

.. list-table:: Power of the hold buffers at TT in the sustained workload
   :header-rows: 1

   * - Activity
     - Hold buffers
     - Block
     - Share
   * - idle-power check's workload dump of L6 (run H1)
     - 0.191 mW
     - 65.47 mW
     - 0.29%
   * - sign-off's own activity (run S22, ``power/instances.tsv`` and ``power_mw``)
     - 0.178 mW
     - 103.50 mW
     - 0.17%

Derived hold margin
-------------------

Optimism is the session's hold slack at FF less sign-off's, endpoint by endpoint, positive where the session reads
better. It is taken over the endpoints whose S22 slack lies within 20 ps of the candidate margin, by mode and by
pair of launch and capture clock. The margin is the worst optimism of any pair, plus an allowance for parasitics that
change after the repair, plus 6 ps for flat chip timing. The candidate started at 20 ps and settled in two rounds:

.. list-table:: Iterations of the margin (run H1 against run S22)
   :header-rows: 1

   * - Candidate (ps)
     - Endpoints in window
     - Worst optimism (ps)
     - Pair
     - Margin (ps)
   * - 20.00
     - 32,023
     - +5.19
     - shift, input port > core_clk
     - 13.24
   * - 13.24
     - 22,754
     - +3.71
     - func, input port > tx1_clk
     - 11.76
   * - 11.76
     - 21,080
     - +3.71
     - func, input port > tx1_clk
     - 11.76

.. list-table:: Optimism at FF by clock pair, window -8.2 to 31.8 ps (run H1 against run S22)
   :header-rows: 1

   * - Mode
     - Launch > capture
     - Endpoints
     - Worst (ps)
     - Mean (ps)
     - Multi-corner, excluded (worst / mean, ps)
   * - func, shift
     - core_clk > core_clk
     - 8,941
     - +3.35
     - +0.43
     -
   * - func, shift
     - tx1_clk > tx1_clk
     - 607
     - +1.23
     - +0.33, +0.34
     -
   * - func, shift
     - tx0_clk > tx0_clk
     - 568
     - +1.50
     - +0.39
     -
   * - func, shift
     - ref_clk > ref_clk
     - 136
     - +1.09
     - +0.29
     -
   * - func, shift
     - axi_clk > axi_clk (one corner)
     - 115
     - +1.64
     - +0.39
     - +1.64 / +0.39
   * - func, shift
     - axi_clk > core_clk (one corner)
     - 7
     - +0.79
     - +0.39
     - +0.79 / +0.39
   * - func, shift
     - core_clk > axi_clk
     - 56
     - +1.23
     - +0.41
     -
   * - func; shift
     - input port > core_clk
     - 69
     - +3.43; +3.52
     - +0.64; +0.74
     -
   * - shift
     - input port > axi_clk
     - 62
     - +2.23
     - -0.28
     -
   * - func, shift
     - tx0_clk > core_clk, tx1_clk > core_clk
     - 6, 2
     - +1.67, +1.54
     - +1.23, +1.39
     -
   * - func, shift
     - input port > tx1_clk, input port > ref_clk
     - 1, 1
     - +3.71, +0.58
     - +3.71, +0.58
     -

Every endpoint in the window had a figure in both sessions. In the large groups the session reads hold 0.3 to 0.7 ps
better than sign-off on average, and the worst endpoint of any pair reads 3.7 ps better, at input ports and in the
core_clk domain.

We read the paths launched on axi_clk in the one-corner session as well, because a divided clock can take the slow
corner's latency up to its divider in a multi-corner session. On L6 it does not: the 343 axi_clk-launched endpoints
of func read the same in both sessions, to 0.001 ps. The post-route session reads the constraints while only the
fast scenes exist; whether that is what keeps the effect away was not tried. Both columns are in the table, and the
margin takes the one-corner figures.

The allowance for rerouting is measured on the ECO of L6. The replayed repair added the same 204 cells, by name and
master, as L6's ECO report. Of the 33,080 endpoints (both modes) under 40 ps before rerouting, the worst lost
2.05 ps once the ECO's nets were rerouted (``u_fifo1.u_memory.u_macro/wdata_in[60]``, which the repair had not
padded). The 299 endpoints that the repair padded moved by -12.57 to +1.27 ps. The large losses are all on SE pins
of the scan enable tree, 34 pins that lost 9.9 to 12.6 ps, which the repair had taken to 45 to 72 ps, so they ended at
33 ps and more. The ECO aims 2 ps past the margin for the same loss at the endpoints it pads. The allowance counts
it for every endpoint, padded or not.

Flat chip timing read hold inside a block 4 to 6 ps worse than the block alone on this kit, so 6 ps is kept for it.

.. list-table:: Hold margin of release 1.3 (run H1 on layout L6 against run S22)
   :header-rows: 1

   * - Term
     - ps
   * - worst optimism of the post-route session at FF
     - 3.71
   * - parasitics that change after the repair
     - 2.05
   * - flat chip timing
     - 6.00
   * - margin
     - 11.76, set as 12

axi_clk_out
-----------

The forwarded clock check on L6 put ``axi_clk_out`` 28.8 ps after the mean axi_clk arrival at the AXI registers at SS
and 19.4 ps at FF (limit 30 ps). Its output hold in shift at FF is +24.2 ps in run S22. The post-route session reads
+7.2 ps for it in both sessions. The flow note records the same gap for the ECO's session: the port budgets count
from another register there, and the session's required time at an output takes the late arrival at that register.
The session is therefore no guide for this port, and the figures below start from sign-off's.

.. list-table:: Delay cells behind the axi_clk divider gate on layout L6 (run H1, derated)
   :header-rows: 1

   * - Cell
     - Master
     - FF, early (ps)
     - SS, late (ps)
   * - ``axi_clk_delay_16377``
     - BUFx2_ASAP7_75t_SL
     - 8.5
     - 17.5
   * - ``axi_clk_delay_06376``
     - BUFx2_ASAP7_75t_L
     - 11.6
     - 26.0

The delay cells sit ahead of both the port and the AXI registers, so they move the port's shift hold and leave its
offset from the register mean as it is. With one cell less, the shift hold at FF drops by that cell's delay:

.. list-table:: axi_clk branch for a 12 ps margin (S22's shift hold less the delay taken out)
   :header-rows: 1

   * - AXI_CLOCK_DELAY_CELLS
     - Shift hold at FF
     - Room at FF
     - Offset room at SS
   * - none
     - 4.2 ps
     - -7.8 ps
     - 1.2 ps
   * - BUFx2_ASAP7_75t_SL
     - 12.7 ps
     - +0.7 ps
     - 1.2 ps
   * - BUFx2_ASAP7_75t_L
     - 15.8 ps
     - +3.8 ps
     - 1.2 ps
   * - BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL (L6)
     - 24.2 ps
     - +12.2 ps
     - 1.2 ps

One LVT BUFx2 keeps the 12 ps margin with 3.8 ps of room. Layout L5 had that branch, and run S17 read +15.9 ps for
it. The SLVT cell alone would leave 0.7 ps. Either single cell keeps every axi_clk-launched endpoint into another
clock above 12 ps in S22's figures, where no cell would put 8 of them under it. The offset at SS keeps its 1.2 ps of
room under the 30 ps limit whatever the branch holds, and that room, not hold, is the tight side of this port.

Estimates for release 1.3
-------------------------

These come from L6's final state, before any layout of 1.3.

- Margin. In each string of hold buffers, the fastest buffers whose delays fit in the string's final slack above a
  margin, at FF and at SS, are not needed. At 20 ps that is 1,049 buffers (81.5 um2), which the repairs before
  routing added on estimated wires and which 1.3 will add again. At 12 ps it is 8,181 (609.5 um2): 7,132 buffers and
  528.0 um2 more. Most strings hold one buffer (7,137 of 8,595), and half the buffers end between 27.2 and 32.4 ps
  at FF, so one BUFx2 fewer keeps them above 12 ps.
- Chains ordered by clock-tree leaf. 27.7% of the 10,124 scan hops join flops on different leaf buffers. Those hops
  see +9.5 ps of skew at FF on average (95th percentile +20.5 ps), against +0.6 ps within a leaf, and at a 12 ps
  margin they would keep 0.66 hold buffers each against 0.02. Chains ordered by leaf change leaf at least 480 times
  instead of 2,809, which saves about 1,486 buffers (113.7 um2) more.
- HB cells. At FF the kit's HB1xp67 to HB4xp67 give 262 to 370 ps per um2 against 170 for BUFx2 and 156 for BUFx4
  (LVT Liberty, 10 ps slope, 1.44 fF). The 4,195 buffers left at 12 ps, as the HB cells of least area with the same
  delay in each string, would take 221.1 um2 instead of 359.6 um2. The flow's ``*xp*`` dont-use pattern bars them
  today.

.. list-table:: Cell area and power against the goals of release 1.3 (run H1 from layout L6 and run S22)
   :header-rows: 1

   * - Step
     - Cell area (um2)
     - Power at TT (mW)
   * - layout L6 (run S22)
     - 9,273.5
     - 103.50
   * - margin 12 ps instead of 20 ps
     - -528.0
     - -0.072
   * - chains ordered by leaf
     - -113.7
     - -0.023
   * - HB cells for the buffers kept, less those the leaf order saves
     - -94.7
     - small (less leakage)
   * - 500 to 700 spare cells at L6's mean cell area (0.134 um2)
     - +66.9 to +93.7
     -
   * - expected
     - 8,604 to 8,631 (goal 8,950)
     - 103.41 (goal 103.0)

The area goal is in reach from the margin alone (about 8,812 to 8,839 um2 with the spare cells). The power goal is
not: all hold buffers together take 0.18 mW in S22, and 0.5 mW must go.

Open points
-----------

- The power goal needs a measure outside hold, about 0.4 mW beyond what these give.
- The estimates rest on L6's final slack. The repair after the tree places most buffers on estimated wires, and a
  layout with 7,000 buffers fewer will route differently.
- HB cells are much slower at SS than BUFx2. Their effect on setup was not checked, nor the ``*xp*`` dont-use
  change that they need.
- The SE pins of the scan enable tree lost up to 12.6 ps when the ECO's nets were rerouted. They ended at 33 ps and
  more on L6, but a repair that takes them only to the margin would leave them under it. The scan enable check at FF
  should judge them on 1.3.
- The leaf order was estimated, not tried. It needs a change to ``flow/scan_stitch.tcl`` and a scan shift run.
- ``axi_clk_out`` is judged by sign-off alone, and its 1.2 ps of offset room at SS is the tightest figure of the
  branch.

Hold margin of release 1.3
--------------------------

This section is written for the flow note (``doc/flow.rst``).

The hold repairs of release 1.3 aim at 12 ps (``HOLD_SLACK_MARGIN``), derived on layout L6 of release 1.2 against its
sign-off (``make hold-study``, run H1 against run S22, ``runs/r13_hold_study.rst``). The post-route session, built as
``flow/eco.tcl`` builds it, reads hold at FF within 3.7 ps of sign-off at every endpoint whose sign-off slack lies
within 20 ps of the margin, for every pair of launch and capture clock in both modes. Paths launched on axi_clk are
read in a session with the fast corner alone, as sign-off reads them, and read the same in the multi-corner session.
The ECO's rerouting took up to 2.05 ps from endpoints under 40 ps, and flat chip timing reads hold up to 6 ps worse
than the block alone.

.. list-table:: Hold margin of release 1.3
   :header-rows: 1

   * - Term
     - ps
   * - worst optimism of the post-route session at FF (func, input port > tx1_clk)
     - 3.71
   * - parasitics that change after the repair (L6's ECO rerouted)
     - 2.05
   * - flat chip timing
     - 6.00
   * - margin, set as 12
     - 11.76

``axi_clk_out`` is not padded and keeps its shift hold through the axi_clk branch. One LVT BUFx2 behind the divider
gate gives it +15.8 ps at FF (sign-off of L6 less the SLVT cell), 3.8 ps over the margin, and leaves the pin's offset
from the AXI register mean at SS where it is, 28.8 ps against the 30 ps limit.
