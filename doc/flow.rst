Implementation flow
===================

harwich_dss is implemented as one flat block in ASAP7. We synthesize the RTL at the slow corner, then run
OpenROAD-flow-scripts with our own hooks for the outline, pins, macros, taps, power grid and scan swap, through
global and detailed placement. The tools that run each step and their versions are listed in ``tools/README.rst``.

Stages
------

Each stage writes its databases under ``build/`` and is redone only when the content of one of its inputs changes.
A stage keeps a stamp with the hashes of its inputs, and the stamp is rewritten only when a hash changes, so a new
time stamp on an unchanged file redoes nothing.

.. list-table::
   :header-rows: 1

   * - Target
     - Inputs
     - Results
   * - ``make synth``
     - ``rtl/*.sv``, ``constraints/func.sdc``, the synthesis script, ``NUM_LLID`` (256 unless given)
     - ``build/synth/harwich_dss.v``, reports in ``build/synth/reports/``
   * - ``make floorplan``
     - the netlist, both SDC files, ``flow/config.mk`` and the floorplan hooks
     - ``2_1_floorplan`` to ``2_4_floorplan_pdn``, ``2_floorplan.odb`` and ``2_floorplan.def``
   * - ``make place``
     - the floorplan DEF, ``flow/config.mk``, ``flow/check_place.tcl``
     - ``3_1_place_gp_skip_io`` to ``3_5_place_dp``, ``3_place.odb`` and ``3_place.def``, then the floorplan check
   * - ``make floorplan-check``
     - both DEF files, ``flow/config.mk``
     - a PASS or FAIL line for each rule
   * - ``make early``
     - the placed DEF, ``signoff/harwich_dss.toml``
     - sign-off's early verdict in ``build/signoff/harwich_dss.early``

Layout results lie in ``build/layout/results/asap7/harwich_dss/base/``, with logs and reports beside them in
``build/layout/logs`` and ``build/layout/reports``. Every stage is also written as DEF, because OpenROAD and sign-off
read the layout from DEF. Synthesis runs on 8 threads and the layout on 8 cores.

The place target fails when a check fails:

- a constraint in either mode that matches nothing, when both SDC files are read into the synthesized design,
- a supply net with shapes that are not connected, after the grid and again after placement (``check_power_grid``),
- an illegal placement of a cell or macro (``check_placement``), and a macro off its planned place (floorplan check),
- an unconstrained endpoint, a port without a delay or a register without a clock (``check_setup``).

Synthesis
---------

Synthesis reads the SS corner libraries of LVT, RVT and SLVT cells and the three macro views as black boxes. It
keeps every register under its RTL name and polarity, so that the equivalence check and sign-off can pair registers.
``DFFHQx4``, which has no scan twin, the negative-edge flops, which the swap does not take, and latches are not
used, and the platform's smallest cells are left out as in the stock flow. The cell count of the first synthesis of the full RTL is given
under Results.

Floorplan
---------

The outline is a 3:2 rectangle at 54% utilization of cells and macros. The flow takes the areas from the synthesized
netlist, adds the growth of the scan swap that follows, and sizes the core before it is made. The plan's figures
give this derivation:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells with scan
     - 7,000 um2
   * - Macros (5 x 16.72 x 42.0, 4 x 8.36 x 33.6, 4 x 8.36 x 28.0)
     - 5,571 um2
   * - Core at 54%
     - 23,280 um2, about 187 x 125 um
   * - Die
     - core plus 1.62 um each side and 1.08 um top and bottom, which keeps 3:2

Every macro has its pins on its west edge on M4. R0 keeps them west and MY faces them east, and no macro is turned
by 90 degrees. Macros are found by unit and master name, so the hook does not depend on the wrappers' inner names.

- South row, flush with the core edge: link banks 0 and 1 back to back, an 18 um channel, banks 2 and 3 back to
  back, an 18 um channel, then the rate table facing bank 3. With 18 um on the west side for the queue logic the row
  ends at 18 + 2 x 33.44 + 18 + 18 + 16.72 = 137.6 um.
- North row, flush with the core edge: the head and tail tables back to back over bank 0, then the committed and
  peak tables back to back and the group table facing the peak table across an 18 um channel. The group table ends
  above the east edge of the rate table, so the shaper sits over the rate table and the scheduler between the
  queues and the shaper.
- East third: the FIFO 0, grant and FIFO 1 tables in one column 18 um east of the rate table, facing west to the
  fetch logic. FIFO 0 is at the south end beside the channel 0 ports, FIFO 1 at the north end beside channel 1. The
  channel logic takes the strip of 23 to 28 um that is left to the east edge.

The band between the rows is about 49 um high. A channel between macros is either at least 18 um wide, which leaves
14 um of rows inside the 2 um halos, or at least 10 um and under a placement blockage. Row areas under 14 um get no
tap within reach, so the tap step drops them. Taps stand 25 um apart, inside the kit's 30 um rule.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - West
     - M4
     - ``desc_`` at the north end, ``gate_req_``, ``fetch_req_``, ``fetch_rsp_`` at the south end
   * - East
     - M4
     - channel 0 in the lower half and channel 1 in the upper half, ``tx0_clk``/``tx0_rst_n`` and
       ``tx1_clk``/``tx1_rst_n`` in the middle of their channel's pins
   * - North
     - M5
     - ``axi_`` ports and ``axi_clk_out`` over the middle of the edge
   * - South
     - M5
     - ``core_clk`` at the middle, ``core_rst_n``, ``test_mode``, ``scan_en`` and ``scan_in`` west of it,
       ``ref_clk``, ``ref_rst_n`` and ``scan_out`` east of it

Ports are spread evenly along their stretch and snapped to tracks. ``core_clk`` enters at the middle of the south edge
for the trunk to the die centre. That point lies over link bank 3, so the first stretch of the trunk must cross the bank
on M5 and above.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails under the rows
   * - M5
     - 0.12
     - 5.4
     - straps, and the vias to the macros' M4 pins
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8, M9
     - 1.6
     - 21.6
     - mesh, the M9 straps being the block's supply pins

Signals route on M2 to M7. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um,
because the default arrays break the deck's cut spacing there. The kit gives M8 and M9 no resistance, so the grid
checks set 8.4e-3 and 8.9e-3 ohm per square from the extraction rules.

Scan swap
---------

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same drive and Vt, under the same name. ``SE`` is
tied to ``scan_en``, which gets its buffer tree in placement. Until the chains are stitched by location after global
placement, ``SI`` takes the ``D`` net, so the flop captures the same data in both modes. Synchronizer flops
(``stage1_q`` and ``stage2_q`` of every synchronizer, and the reset synchronizers in ``u_clock_reset``) are left
plain. Their patterns are in ``SCAN_EXCLUDE`` of ``flow/config.mk``, which the swap, the outline and the floorplan
check all read.

Constraints
-----------

``constraints/func.sdc`` holds the functional mode and ``constraints/shift.sdc`` scan shift. Both are in ps and fF
and are arranged by clock, then by interface. Every port has a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. Cells
and nets get 5% early and late derates, the SRAMs 10% because their views are typical only. Port budgets count from
the mean clock arrival at the registers (``at_mean_arrival``).

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period, func
     - Period, shift
   * - ``core_clk``
     - port
     - 1250 ps
     - 10000 ps
   * - ``axi_clk``
     - ``GCLK`` of ``u_clock_reset.u_gate_axi.u_icg``, edges 1, 2, 5 of core_clk
     - 2500 ps
     - none, the gate is open
   * - ``axi_clk_out``
     - port, forwarded copy of axi_clk
     - 2500 ps
     - none
   * - ``tx0_clk``, ``tx1_clk``
     - ports
     - 2560 ps
     - 10000 ps
   * - ``ref_clk``
     - port
     - 6400 ps
     - 10000 ps

Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

.. list-table:: Port budgets, func
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``desc_``, ``fetch_``, ``gate_``
     - core_clk
     - 550 ps
     - 500 ps
   * - ``ch0_``, ``ch1_``
     - tx0_clk, tx1_clk
     -
     - 1100 ps
   * - ``axi_``, ``axi_clk_out``
     - axi_clk
     - 1250 ps
     - 1250 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock
     - 550 ps
     - 500 ps
   * - resets
     - their domain
     - 0
     -

In shift, ``test_mode`` and ``scan_en`` are 1 by case analysis and every port has 3000 ps each way.

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Reason
   * - ``test_mode`` = 0 (func), ``test_mode`` = 1 and ``scan_en`` = 1 (shift)
     - the mode itself
   * - ``axi_clk`` on the gate output
     - the divider is a clock gate, and the tree builder fails on a clock generated at a flop
   * - each reset port: max delay of one period of its domain, no hold
     - asserted asynchronously, released through a synchronizer
   * - core_clk to and from tx0_clk, tx1_clk and ref_clk, ref_clk to the tx clocks: max delay of the faster period,
       no hold
     - two-flop synchronizers and held data behind a synchronized handshake
   * - FIFO pointers and MPCP time into their first synchronizer stage: max delay 600 ps
     - Gray buses, where 600 ps plus 80 ps of launch and 80 ps of capture skew keeps the bit-to-bit skew under 1.0 ns
   * - shift: the same clock pairs, bounded by 10000 ps
     - synchronizer flops are not in the chains and keep sampling while the chains shift

There are no clock groups and no false paths other than the hold ones above.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads both DEF files and ``flow/config.mk`` and fails unless:

- the utilization at the floorplan (cells and macros, taps left out) is 54% within 2 points,
- the core and the die are 3:2 within 1%,
- each of the 13 macros lies inside the core in its row or in the east third, R0 or MY, with the link banks as two
  back-to-back pairs,
- each channel between macros is at least 18 um, or at least 10 um under a placement blockage,
- each signal pin is on its planned edge and ``core_clk`` within 5% of the middle of the south edge,
- signals stay on M1 to M7, the grid has straps on M8 and M9 and the supply pins are on M9,
- every cell lies within 30 um of a tap along both of its wells,
- every flop is a scan flop, except those that ``SCAN_EXCLUDE`` names,
- at most 25% of the placed cells are SLVT.

A placed DEF with the rate table moved up by 29 um and turned to R90 fails four rules (orientation, south row, a
channel and an overlap), and one with every RVT cell turned into SLVT fails the Vt rule.

Results
-------

The first synthesis of the full RTL (``NUM_LLID`` = 256) and its placement gave these figures. Timing at placement
is with ideal clocks at the slow corner, and SRAM figures rest on typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 50,742, of which 10,059 registers
   * - Standard cell area after synthesis
     - 6,942 um2, with 712 um2 more after the scan swap
   * - Vt mix after synthesis
     - 45,041 RVT, 3,276 LVT, 2,412 SLVT (4.8%)
   * - Core and die
     - 191.59 x 127.71 um and 194.83 x 129.87 um
   * - Utilization at the floorplan
     - 54.2% (cells and macros)
   * - Scan flops, synchronizer flops left plain
     - 9,769 and 290
   * - Cells after placement, utilization with taps and buffers
     - 54,907, 56%
   * - Worst setup slack, total negative slack at placement
     - -343 ps, -1,004 ps
   * - Run time, synthesis and layout to placement
     - 32 s and 2 min

The worst paths run from the core reset synchronizer (``u_clock_reset.u_rst_core``, core_clk) through the AXI
ready gating to ``axi_arready``, ``axi_awready`` and ``axi_wready``. A core_clk register launched on the second
core_clk edge of an axi_clk period leaves 1,250 ps to the port, which its 1,250 ps output budget takes whole, so
these readies need an axi_clk register behind the gating. The next paths run from ``desc_valid`` into the free list
counter in ``u_decision``.

Open items
----------

- Scan chains are not stitched yet. The stitch by location belongs after global placement.
- Clock tree, routing and the trunk to the regional gates are not part of this flow yet.
