1 GHz grade: first synthesis and placement (P1 to P6)
=====================================================

The grade (``harwich_dss_1g``) is release 1.1's RTL with the patches in ``grade_1g/patches``, synthesized with the
1.0 ns constraints of patch 50 and placed on release 1.1's outline, pins and macro plan with the released power grid
(``make g1g-placed-timing``). Placed timing is read by ``scripts/placed_timing.tcl`` at SS (setup) and FF (hold) in
each mode, with scan flops, clock gates, 5% OCV derates and the grade's uncertainty, ideal clocks and wires estimated
from placement. The target of this stage is a setup slack of -50 ps or better at SS in both modes. Every run below
placed in under a minute on eight threads.

Vt plan
-------

P1 let synthesis choose among LVT, RVT and SLVT as release 1.0 did. It mapped 83.1% of the cells to RVT, 6.2% to LVT
and 10.7% to SLVT, and the floorplan's repair then kept most of them. At placement the register paths of P1 were
already within 7 ps of closing, but only because the repair had sized the slow RVT base up. P2 gave synthesis no RVT
cell (``G1G_SYNTH_DONT_USE``), which mapped 89.3% LVT and 10.4% SLVT and 1,684 cells fewer. RVT stays readable for
the clock gates and test muxes that the RTL instantiates.

P2 still placed 6,155 scan flops as ``SDFHx1_ASAP7_75t_R``. The stock floorplan stage runs a timing repair with Vt
swaps before it names the cells that may not be used, and in P3 that repair resized 44,554 cells, 43,591 of them by
Vt::

    [INFO RSZ-0051] Resized 44554 instances: 963 up, 0 up match, 0 down, 43591 VT

``grade_1g/floorplan_pre.tcl`` sets the list before that repair (``PRE_FLOORPLAN_TCL``). From P4 on every flop is LVT
or SLVT, and the repair changed 4,880 cells by Vt.

Paths that needed the RTL
-------------------------

Once the Vt plan held, the register-to-register paths of core_clk were within 40 ps of closing in every run, and the
misses were paths from west inputs, which arrive 550 ps after the clock and keep about 400 ps::

    P2  -192.5  desc_valid -> desc_ready
        -82.8   fetch_req_ready -> u_fetch.g_channel[0].outstanding_q[5]
        -57.6   desc_valid -> u_decision.u_queue_mgr.u_free_list.unclaimed_q[8]
        -35.4   scan_en -> u_decision.u_ctrl.job_llid[2]/SE
    P4  -213.8  desc_valid -> desc_ready
        -67.8   desc_data[62] -> u_decision.u_queue_mgr.u_free_list.unclaimed_q[9]
        -23.9   u_decision.u_ctrl.event_decision_allow -> u_regfile.cnt_allow_q[31]

- The count of outstanding beats of each channel fed the request handshake into a six-bit adder, five full adders in a
  row, all SLVT already (P2, -82.8 ps). Patch 45 forms the sums with and without a request and a beat from flops, and
  the handshakes only select one.
- The count of unclaimed slots in the queue store was written as two sums selected by the claim, but synthesis merged
  them into one adder that took the claim, and with it desc_valid and the LLID compare on desc_data, as its carry
  (P4, nine full adders, -67.8 ps). Patch 46 keeps both sums, and patch 45 keeps its three for the same reason.
- desc_valid to desc_ready is a path from a west input to a west output, -80 ps before any logic. Patch 40 makes
  ``desc_ready`` read only registers (record r12_grade_desc_ready).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells (synthesis)
     - SLVT placed
     - func setup SS
     - failing, TNS
     - shift setup SS
     - func hold FF
   * - P1
     - LVT, RVT and SLVT free
     - 54,135
     - 8.0%
     - -196.8 ps
     - 12, -610.4 ps
     - +1,290.1 ps
     - -1.8 ps
   * - P2
     - no RVT in synthesis
     - 52,451
     - 11.0%
     - -192.5 ps
     - 239, -2,960.8 ps
     - +1,288.4 ps
     - +3.2 ps
   * - P3
     - patch 45, no RVT in the flow
     - 53,452
     - 9.8%
     - -214.7 ps
     - 92, -1,592.7 ps
     - +1,287.5 ps
     - -2.8 ps
   * - P4
     - cell list before the floorplan repair
     - 53,452
     - 9.5%
     - -213.8 ps
     - 46, -660.2 ps
     - +1,283.5 ps
     - -7.6 ps
   * - P5
     - patch 46, sums kept
     - 53,880
     - 8.8%
     - -214.6 ps
     - 12, -341.1 ps
     - +1,283.5 ps
     - -9.2 ps
   * - P6
     - patch 40, desc_ready from registers
     - 53,395
     - 14.7%
     - +3.6 ps
     - 0
     - +1,283.5 ps
     - -8.8 ps
   * - P7
     - patch 50 holds scan_en at 0 in func
     - 53,630
     - 8.1%
     - -42.8 ps
     - 137, -2,247.0 ps
     - +1,283.5 ps
     - -8.3 ps

Synthesis of P6 gave 53,395 cells, 10,432 of them registers, with 12,716.4 um2 of cell area. Placed, P6 has 57,795
cells with taps and buffers, 86.3% LVT, 13.7% SLVT and 27 RVT cells (the instantiated clock gates and test muxes), at
54.4% utilization of the released core. Its worst setup paths at SS are the ``scan_en`` tree to the SE pins of
``u_decision.u_pick`` (+3.6 ps); the other domains keep at least +35.3 ps (axi_clk). Hold at FF with ideal clocks
misses by up to 8.8 ps on 24 endpoints, which the repair after the tree takes.

On P6 the placed netlist is equivalent to the grade's RTL (``make g1g-equiv``, EQUIVALENT), the early sign-off passes
(``make g1g-early``: lock, placement, exceptions, constrained, sdc; 64,414 timed endpoints, 37 exceptions), and the
floorplan check passes 66 of 66.

scan_en in functional mode
--------------------------

The tree and its repair ran on P6 as a look ahead, and timing after it (propagated clocks, wires from placement)
failed only on paths from ``scan_en``: 1,554 SE pins, 421 of core_clk at up to -29.1 ps and 1,133 of tx0_clk, tx1_clk
and ref_clk at up to -114.0 ps::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_grant1.grant_data_q[50]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by tx1_clk)
                      550.0  825.3 v input external delay
                            1067.8   data arrival time
                     1000.0 1000.0   max_delay
                            -114.0   slack (VIOLATED)

Its 550 ps budget counts from a core_clk register 275 ps into the tree, and the crossing bound of one core period
into the channel and ref domains ignores the capturing clock's latency. The pin is tied to 0 in operation (interface
note), as ``test_mode`` is, so patch 50 now holds it at 0 by case analysis in the functional constraints; the shift
constraints time every SE pin against its own chain's clock. P7 is P6 with that change. Its placement reads -42.8 ps
at SS (``u_decision.u_llid_state.count_q[146]`` to ``u_decision.u_pick.level_any_q[4]``, then ``fetch_rsp_valid``
to the skid buffer of channel 1 at -36.8 ps), within the -50 ps limit; the repair keeps fewer SLVT cells (8.1%) when
it no longer pushes the ``scan_en`` tree. After the tree and its repair, P7 reads +15.3 ps at SS in func
(``gate_req_data[56]`` to the GATE queue's write address), +1,649.7 ps in shift, and +10.9 ps of hold at FF in func,
with one shift hold miss of 18.2 ps on an SE pin for the repair after routing. ``axi_clk_out`` reads +9.5 ps of
shift output hold at FF.

Beyond placement
----------------

The tree and a global route ran on P6 and P7 as a look ahead, not as results of this stage. The trunk report passed
at SS and FF (P7: core_clk 250.7 ps mean insertion, 46.2 ps skew at SS). Global routing used 24.5% of the resources with an
overflow of 4. The grade's hook before global routing first closed M2 to M7 over the 0.1 um strip along the east
edge; the router then found no access point on any of the 148 channel pins (DRT-0073), because it reaches them by a
via on the pin, so M3 and M5 stay open there. A strip clear of vias on the pins is open for the layout.

CI runs this stage on every landing (``make g1g-ci``). On a clean clone of commit 2d214bc (run CI1) it read the
same -42.2 ps as P8, since the layout runs on a fixed count of threads.

Not run: timing after routing, the bench or any simulation on the placed netlist, the redesigned power grid (these
runs use the released one).
