1 GHz grade: clock tree, routing and post-route ECO (L1 to L6)
==============================================================

The grade's layout continues from placement run P8 through the stock flow's tree, global and detailed routing and
the post-route ECO of ``flow/eco.tcl`` (``make g1g-gds``). Every run used eight threads and took 3 to 6 minutes from
the netlist to GDS. Runs marked X started from a copy of the layout folder and ran only the stages named, on four
threads, to judge one change at global or detailed routing before it went into the repository.

East edge strip
---------------

L1 routed P8 with the strip of part 1: M2, M6 and M7 closed over 0.1 um at the east edge, M4 closed between the pins,
M3 and M5 open. Global routing ended with 24 gcell edges over capacity (15 after the repair), and detailed routing
stopped with 314 markers, 308 of them M4 spacing at the strip::

    Violations left: 308 Metal Spacing on M4, 4 Short on M2, 2 Short on M6.
      6 at ( 196.73 23.45 ) - ( 196.83 24.38 ): an obstruction takes the tracks

The M4 obstruction between the pins, one spacing clear of each, was too close to the wire that meets a pin. Two route
stages on L1's tree (XA, XB) dropped it. With M4 open the router reaches all 148 east pins even with M3 and M5 closed
too, which in part 1 had given no access point on any pin (DRT-0073), and both ended with no marker. XB (M2, M3, M5,
M6 and M7 closed) still reached four channel outputs by an M3 jog and a via on the pin, and ``tx0_clk`` and
``tx1_clk`` turned on M6 with a via enclosure 0.091 um from the edge (``make g1g-east-edge``). XF closed every cut
layer as well and widened the closed layers to 0.12 um, which leaves nothing in the strip but the pins and the M4
wire of each pin in its own track. From L5 on that is the grade's strip (``grade_1g/route_pre.tcl``).

No via of the kit fits inside a 0.084 x 0.024 um pin, so the requirement of nothing in the strip but the pins and vias
inside them cannot be met by these pins. The check allows a pin's own M4 wire in the pin's track and reports it:
148 wires, 0.057 um2 in the strip outside the pins, reaching 0.016 um west of a pin.

axi_clk branch
--------------

``axi_clk_out`` had +10.8 ps of hold in shift at FF on L2 (sign-off timing, run T1), under the flow's 20 ps margin.
``grade_1g/cts_post.tcl`` puts delay buffers behind the axi_clk divider gate before the released post-tree repair.
Two LVT ``BUFx2`` (L3) moved the axi_clk mean 19.3 ps after the core_clk mean at FF and 38.3 ps at SS, twice the plan,
and the run was stopped after the tree. One (L4) gives the plan:

.. list-table:: Mean arrivals after the tree, ps (trunk report)
   :header-rows: 1

   * - Layout
     - core_clk SS
     - axi_clk SS
     - core_clk FF
     - axi_clk FF
   * - L2, no delay
     - 256.8
     - 258.0
     - 162.6
     - 161.1
   * - L4, one BUFx2
     - 256.8
     - 276.5
     - 162.6
     - 171.6

Overflow
--------

Global routing of L2 ended with 15 gcell edges one track over the adjusted capacity, all on M4 (and one on M2) with
free tracks, in a column at x = 39.6 um and another at x = 50.2 um between y = 72 and 94 um. The cells there are the
LLID state registers and the pick's fan-in, the densest logic of the block, and both columns hold a core M5 strap,
whose via stacks to the rails take M4 tracks at every row. The placer meets its routability target at placement, but
the tree and the hold repair then add about 16% of the cells (10,468 hold buffers after the tree on L5) and their
wires.

.. list-table:: Global routing after the repair, by placement setting (X runs from L2's netlist)
   :header-rows: 1

   * - Run
     - Change
     - Edges over capacity
     - Setup after global routing
   * - L2
     - stock placement, routability target 1.0
     - 15
     - +13.2 ps
   * - XC
     - target density 0.60
     - 12
     - +6.4 ps
   * - XD
     - a 50% placement blockage over the LLID state region
     - detailed placement failed (DPL-0033)
     -
   * - XE
     - routability target 0.9
     - 1
     - +19.5 ps
   * - XE2
     - routability target 0.85
     - 2
     - not read
   * - XG, XH
     - target 0.9, layer adjustment on M2 0.15 (and M4 0.2)
     - 1, 1 (moved to other gcells)
     - not read
   * - XI
     - target 0.9, density 0.62
     - 7
     - not read
   * - XJ
     - routability target 0.8
     - 0
     - +14.0 ps

The layer adjustments only moved the last edge, so the capacity held back for the detailed router was left at the
stock 0.25. A target of 0.8 keeps a fifth of the capacity for what follows placement and ends global routing with
no overflow; it went into ``grade_1g/config.mk``.

Timing after global routing
---------------------------

``make g1g-route-classes`` reads setup at SS in func on the globally routed stage with propagated clocks, by the path
classes that set the placed timing (finding 1 of the review of part 1). It fails with a 20 ps bar on L5 (core_clk
+14.0 ps) and passes at 0:

.. list-table:: After global routing, func setup at SS (L5 and L6)
   :header-rows: 1

   * - Class
     - L5
     - L6
     - Worst path on L6
   * - west inputs
     - +19.6 ps
     - +18.6 ps
     - ``fetch_rsp_valid`` to ``u_fetch.rsp_ready_q``
   * - LLID state count to the pick
     - +17.1 ps
     - +18.3 ps
     - ``u_llid_state.count_q[311]`` to ``u_pick.level_any_q[7]``
   * - ``fetch_rsp_valid`` to channel 1's skid buffer
     - +37.9 ps
     - +23.7 ps
     - to ``skid_data_q[1][70]``
   * - GATE queue write index (the macro's write address)
     - +19.6 ps
     - +24.5 ps
     - ``gate_req_data[56]`` to ``write_index_q[4]``
   * - all of core_clk
     - +14.0 ps
     - +18.2 ps
     - ``u_llid_pipe.write_committed_data_q[40]`` to ``u_shaper.word_resting_q[38]``

Every class was taken by the repair, so no RTL or placement change followed.

L5
--

L5 is P8's netlist with the routability target of 0.8, the XF strip and the delayed axi_clk
branch. Global routing ends with no overflow and detailed routing with no marker. The post-route ECO repaired both
modes at SS and FF and rerouted 374 nets::

    mode   scene       check     before     after  endpoint after
    func   func_slow   setup      13.30     13.30  u_shaper.u_llid_pipe.write_peak_data_q[20]$_DFFE_PP_/D
    func   func_fast   hold        6.95     19.99  u_axi.ar_addr_q[8]$_DFFE_PP_/SI
    shift  shift_slow  hold      -17.67     37.68  u_shaper.word_resting_q[8]$_SDFFE_PP0P_/SI
    shift  shift_fast  hold      -26.10     17.19  u_axi.w_data_q[16]$_DFFE_PP_/D
    Router violations after: 0, antenna violations: 0
    Cells added: 159

Six endpoints end 0.01 to 2.81 ps under the flow's 20 ps hold margin, five of them ``u_axi`` registers in shift fed
from AXI inputs, which the delayed axi_clk branch moved 9 ps closer; sign-off reads them positive. The layout holds
69,288 standard cells (28 RVT, 66,922 LVT, 2,338 SLVT, 3.4%), 11,287 of them hold buffers (10,468 after the tree,
660 after global routing, 159 in the ECO), and 449,534 um of signal wire.

.. list-table:: Clock trees of L5 at SS (trunk report), ps
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean
     - Latest
     - Skew
   * - core_clk
     - 8,991
     - 251.3
     - 279.7
     - 37.4
   * - axi_clk
     - 153
     - 270.6
     - 275.0
     - 10.5
   * - tx0_clk
     - 583
     - 132.5
     - 135.8
     - 7.4
   * - tx1_clk
     - 583
     - 131.6
     - 138.6
     - 8.7
   * - ref_clk
     - 143
     - 112.6
     - 113.8
     - 3.6

L6
--

Sign-off of L5 (run S17) read ``axi_clk_out``'s output hold in shift at 15.9 ps at FF, still under the flow's 20 ps
margin. Sign-off's core_clk reference register for the shift budgets arrives 4.6 ps before the axi_clk mean at FF,
not the 9.0 ps that the trunk report's means give, so the branch needed more delay than the plan's 10 ps by the
trunk report. XK added an SLVT ``BUFx2`` behind the first buffer (``AXI_CLOCK_DELAY_CELLS``) and gave 24.2 ps at FF
and 49.9 ps at SS in sign-off's timing (``--only slack,clocks``, both passing). L6 is XK built in the repository, with
the same final DEF (sha256 1f076366...), and is the grade as it lands.

Global routing of L6 ends its first pass with one edge one track over on M4, which its incremental routing after the
repair clears, so detailed routing starts with no overflow. Detailed routing ends with no marker, and the ECO::

    mode   scene       check     before     after  endpoint after
    func   func_slow   setup      22.81     22.80  u_shaper.u_llid_pipe.write_peak_data_q[20]$_DFFE_PP_/D
    func   func_fast   hold       13.14     20.05  u_shaper.hint_green[196]$_SDFFE_PP0P_/SI
    shift  shift_fast  hold      -28.14     20.05  u_shaper.hint_green[196]$_SDFFE_PP0P_/SI
    Router violations after: 0, antenna violations: 0
    Hold endpoints under the margin after: 0

It added 204 cells and rerouted 492 nets. The final layout holds 69,312 standard cells (28 RVT, 64,733 LVT, 4,551
SLVT, 6.6%), 11,327 of them hold buffers (10,456 inserted after the tree and 678 after global routing, the rest in
the ECO).

Not checked in these runs: the X runs were judged at global or detailed routing only, and XE2 to XI were not timed.
