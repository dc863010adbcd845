Release 1.3: layout runs (X runs and L7)
========================================

Every run starts from release 1.2's synthesized netlist and runs the release's stages to GDS (``make r13-gds``), 5
to 9 minutes with other runs beside it. X runs used ``R13_BUILD`` folders of their own under ``/var/cache`` with the
settings named in the table given on make's command line or by a hook of the trial, on four threads. L7 is the
repository at commit 3d1ee59 on four threads, and L8, the release's layout, is commit 46d7d88 on the flow's eight
threads, as ``make signoff`` builds it (layout folder ``build/r13``, final DEF sha256 6b156c31...). Hold cells are counted as ``make
hold-buffers`` counts them: the repair's ``hold<N>`` cells and every HB cell. Flow figures are from the post-route
ECO's report (``5_4_eco.rpt``); sign-off figures are from ``signoff run ... --only`` on the same final DEF.

.. list-table:: Layout runs of release 1.3 (hold cells after the ECO; the repairs' counts after the tree, after
   global routing and in the ECO)
   :header-rows: 1

   * - Run
     - Settings
     - Hold cells (um2)
     - Inserted: tree, global route, ECO
     - ECO setup SS, hold FF (ps)
     - Sign-off setup SS, hold FF (ps)
     - Power at TT (mW)
   * - L6 (release 1.2)
     - 20 ps margin, ``BUFx2`` and ``BUFx4``, chains by location
     - 11,327 (888.0)
     - 10,456, 678, 204
     - +22.80, +20.05
     - +30.5, +18.5 (S22)
     - 103.50 (S22)
   * - XB
     - 12 ps margin
     - 4,817 (409.3)
     - 3,792, 906, 122
     - +28.72, +12.08
     - +31.9, +11.5
     -
   * - XD
     - 12 ps, HB1 to HB4 freed for the whole flow
     - 3,238 + 2,667 other HB (382.5)
     - 2,031, 1,111, 96
     - +23.98, +12.04
     -
     -
   * - XE
     - 12 ps, HB for the hold repair alone (``r13/hold_cells.tcl``)
     - 3,684 (248.0)
     - 2,312, 1,200, 97
     - +29.95, +12.07
     -
     -
   * - A
     - XE with chains ordered by clock-tree leaf (``r13/scan_leaf_order.tcl``)
     - 1,673 (124.9)
     - 1,056, 450, 88
     - +24.31, +12.06
     - +34.0, +9.7
     - 103.38
   * - XR
     - A with the placer's default routability target
     - 1,677 (124.5)
     - 
     - +28.56, +12.38
     -
     -
   * - XP1
     - A's settings with one ``BUFx2`` behind the axi_clk divider, tree without ``BUFx16f``
     - 1,658 (125.7)
     -
     - +31.33, +12.21
     -
     - 103.40
   * - XP2
     - as XP1 with the full tree cell list, the tree's slew aim eased by a tenth (``-load_ratio 0.9``)
     - 1,611 (120.7)
     -
     - +27.82, +12.08
     -
     - 103.24
   * - L7
     - A with one ``BUFx2`` behind the axi_clk divider and the 570 spare cells
     - 1,530 (116.8)
     - 1,150, 304, 52
     - +32.11, +12.07
     - +36.1, +11.1
     - 103.45
   * - L8
     - L7 with ``axi_clk_out``'s port buffer upsized to ``BUFx6f``, eight threads
     - 1,565 (119.8)
     -
     - +23.06, +12.07
     - +33.5, +11.8
     - 103.42

Hold margin
-----------

XB is release 1.2's flow with the hold margin at 12 ps, the value that run H1 derived (``runs/r13_hold_study.rst``).
The repair after the tree inserted 3,792 buffers against L6's 10,456, and sign-off read hold at FF 0.6 ps under the
ECO's own figure, so the derivation's optimism term held. Area stayed at 409 um2, over the 400 um2 goal.

Hold cells
----------

XD freed HB1 to HB4 by taking them out of the list of cells that may not be used. The hold repair took them, but so
did the buffering of the input ports in the floorplan stage, which put ``HB2xp67`` behind 2,667 inputs and repair
buffers. XE frees them only for the hold repair: ``r13/hold_cells.tcl`` replaces the stock repair procedure after the
tree and after global routing by a setup repair with the cells barred and a hold repair with them free. 75 HB cells
remain outside the repair's own names, 73 of them input port buffers that the hold repair resized. The hold buffer
check counts those too. Global routing of XE ended its first pass with one edge one track over on M4, which the
incremental routing after the repair cleared.

Scan order by clock-tree leaf
-----------------------------

A orders the chains leaf by leaf after the tree. The repair after the tree then inserted 1,056 cells against XE's
2,312, and hold cells fell to 1,673 (124.9 um2). Sign-off (``--only slack,clocks,placement``) passed every slack and
clock check, with setup +34.0 ps at SS and hold +9.7 ps at FF, on the SE pin of
``u_decision.u_ctrl.commit_pointer_q[5]`` from ``scan_en`` in shift. The ECO had read that pin at 10.88 ps and left
it, since the port is not padded.

Placement target
----------------

The placer aims at 80% of the routing capacity since release 1.2, whose tree and hold repair added 16% of the cells.
With a twentieth of those hold cells left, XR tried the default target: global routing ended its first pass with
19 tracks over on 18 edges and still had 21 after the repair, so the 0.8 target stays.

Power
-----

Sign-off's power at TT on A was 103.38 mW against the goal of 103.0 mW. The hold cells draw 0.06 mW of it, and the
standard cells 15.3 mW, of which the flops' clock pins take 8.6 mW and the clock tree 4.8 mW (sign-off's instance
table). The recovery of hold cells cannot reach the goal, since L6's hold buffers drew 0.18 mW in all (run H1).
Two trials on the tree followed: without ``BUFx16f`` (XP1) the power stayed at 103.40 mW, and with a slew aim eased by
a tenth (XP2) it fell to 103.24 mW, the flops' clock pins taking back part of what the buffers gave. L7, with 38
spare scan flops on the clocks, reads 103.45 mW. The goal stays open (README, section Release 1.3).

Spare cells
-----------

L7 adds the 570 spare cells after global placement (``r13/spares.tcl``). Placement legalized all of them, the stitch
put each spare flop in a chain of its clock, and the chains ordered by leaf have 1,004 or 1,005 flops on core_clk,
496 on tx0_clk and tx1_clk and 140 on ref_clk. Global routing ended with no overflow at every step, detailed routing
with no violation, and the ECO inserted 52 hold buffers. The spare flop's QN drives the next flop's SI, and three of
the worst scan hops at FF start at a spare flop (+11.9 ps, sign-off). Sign-off (``--only slack,power,placement``) read
setup +36.1 ps at SS, hold +11.1 ps at FF (shift, ``axi_arvalid`` to ``u_axi.ar_held_q``), ``axi_clk_out`` +19.4 ps
of output hold in shift at FF, cell area 8,582.4 um2 and power 103.45 mW.

Forwarded clock
---------------

On L7 ``make forwarded-clock`` put ``axi_clk_out`` 29.8 ps after the AXI registers' mean at SS, 0.2 ps inside the
30 ps limit. The pin takes its clock from an axi_clk leaf through its port buffer, a ``BUFx3`` driving the pin's 10 fF
from the north edge. ``r13/cts_post.tcl`` upsizes that buffer to ``BUFx6f`` (``FORWARD_CLOCK_BUFFER``) after the tree
and ahead of the repair, and keeps it from the repair. On L8 the pin lies 22.9 ps after the mean at SS and 17.1 ps at
FF, and its output hold in shift is +16.6 ps at FF in sign-off, 4.6 ps above the margin.

.. list-table:: axi_clk_out on L7 and L8
   :header-rows: 1

   * - Layout
     - Port buffer
     - Offset from the AXI registers' mean, SS / FF (ps)
     - Shift hold at FF, sign-off (ps)
   * - L6 (release 1.2)
     - ``BUFx3``, two delay buffers
     - 28.8 / 19.4
     - +24.2
   * - L7
     - ``BUFx3``, one delay buffer
     - 29.8 / 20.0
     - +19.4
   * - L8
     - ``BUFx6f``, one delay buffer
     - 22.9 / 17.1
     - +16.6

Global routing of L8 ended its first pass with no overflow. After the repair one edge was one track over, which the
last incremental routing cleared, so detailed routing started with none and ended with no violation. The ECO
inserted 72 hold buffers.

Not run on the trials: DRC, LVS, the drop and the own checks, which run on the release's layout (run S25 on L7 and
``make signoff`` on L8).
