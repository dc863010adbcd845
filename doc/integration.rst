Integration of harwich_dss
==========================

harwich_dss is the downstream LLID scheduler and MPCP GATE inserter of one 50G EPON OLT port. The OLT chip places
four of them, one per PON port. Each is a hardened ASAP7 block with one flat level, 13 SRAM macros inside, its own
power grid up to M9 and its own clock trees. These notes give what the chip needs to place, connect, time and verify
it. Port behaviour is in the interface note (Interface of harwich_dss), and the design in the specification
(Specification of harwich_dss).

Figures marked with a run come from that run's records under ``runs/``. Figures that rest on the SRAMs'
typical-only timing views, the fixed macro powers or activity without cell delays are estimates.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 196.83 x 131.22 um (25,828 um2), origin at its lower left corner
   * - Core
     - 193.59 x 129.06 um at (1.62, 1.08)
   * - Rows
     - 478 rows of 0.27 um, sites of 0.054 um
   * - Top routing layer
     - M7 for signals and clocks, M8 and M9 for the grid

The outline is fixed and does not follow later netlists. The block was laid out and signed off at R0 only. MY
(mirrored about the vertical axis) swaps the west and east edges and keeps every layer's direction, so it suits a
chip that has the packet buffer on the east. MX and R180 move the AXI port to the south edge. Turns by 90 degrees
are not allowed, because they would put every layer across its preferred direction. Any orientation other than R0
must be checked at the chip level with the block's abstract. The origin must lie on the M4 and M5 track grids so
that the pins stay on the chip's tracks.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West
     - M4
     - ``desc_`` at the north end, then ``gate_req_``, ``fetch_req_`` and ``fetch_rsp_`` at the south end
   * - East
     - M4
     - channel 0 (``ch0_``, ``tx0_clk``, ``tx0_rst_n``) in the lower half, channel 1 in the upper half
   * - North
     - M5
     - ``axi_`` ports and ``axi_clk_out`` over the middle of the edge
   * - South
     - M5
     - ``core_clk`` at the middle, ``core_rst_n``, ``test_mode``, ``scan_en`` and ``scan_in`` west of it,
       ``ref_clk``, ``ref_rst_n`` and ``scan_out`` east of it

Every pin is on a track of its layer at the die edge. The exact positions are in the LEF abstract.

Power
-----

The block has one supply, VDD and VSS at 0.7 V nominal (0.63 V at the slow corner). Its supply pins are the M9 straps, nine
for each net, 1.6 um wide and running north to south over the core (y = 1.07 to 130.15 um). They stand in pairs, a
VSS strap and a VDD strap 3.2 um apart from centre to centre, one pair every 21.6 um, with the first VSS strap at
x = 6.22 um (positions in the LEF abstract). The kit has no layer above M9, so the chip joins every strap on M9
itself, by continuing it across the north or south edge of the die to the chip's grid.
Below M9 the block has its own mesh on M8 and M7,
straps on M6 and M5, and rails on M1 and M2 under the rows.

The static drop was measured at the block with every M9 strap held at the supply (runs S6 and S7). It was 2.62%
(18.3 mV) on VDD and 2.53% (17.7 mV) on VSS, against the limit of 3% per rail, both worst at the shaper's bucket
macros near the north edge. The macros were taken at fixed powers (2 mW for each single-port and
3 mW for each two-port macro) and the cells at the activity of the sustained workload from a run without cell
delays, so the figure is an estimate. The chip's own drop down to the M9 straps adds to it, and the sum must stay
within the chip's budget.

Routing over the block
----------------------

The block routes signals on M2 to M7 and clocks on M4 to M7 over its whole area, and M8 and M9 carry its grid. The
LEF abstract therefore obstructs every layer from M1 to M9 over the whole die, and the chip routes no wire across
the block. Signal pins are reached at the die edge on their own layer, and the supply straps on M9 as given above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Period
     - Insertion at SS (ps)
     - Insertion at FF (ps)
   * - ``core_clk``
     - chip PLL
     - 1.25 ns (800 MHz)
     - 248 (238 to 279)
     - 157 (151 to 186)
   * - ``axi_clk`` (internal)
     - core_clk divided by two on the block
     - 2.5 ns
     - 250 (241 to 253)
     - 157 (154 to 159)
   * - ``tx0_clk``, ``tx1_clk``
     - each channel's SerDes
     - 2.56 ns (390.625 MHz)
     - 142 (140 to 143), 138 (135 to 148)
     - 86 (83 to 91), 84 (82 to 95)
   * - ``ref_clk``
     - OLT reference
     - 6.4 ns (156.25 MHz)
     - 106 (103 to 107)
     - 71 (70 to 72)

Insertion is the mean arrival of the rising edge at the clock pins of the block's registers and macros, with the
earliest and latest in brackets, from the clock port and with the block's extracted parasitics. The figures are the
trunk report's on the final layout of runs S6 and S7 (``runs/trunk_report.txt``), where the tx row gives tx0_clk, then
tx1_clk. The chip balances its own tree to these figures. Skew inside the block is at most 80 ps per domain at SS
(40.8 ps on core_clk). tx0_clk, tx1_clk and ref_clk are asynchronous to core_clk and to each other, and every crossing
inside the block is synchronized.

The AXI port runs on ``axi_clk_out``, a copy of the block's internal axi_clk forwarded to the north edge. The AXI
budgets count from the mean arrival of axi_clk at the block's AXI registers, and ``axi_clk_out`` reaches its pin 25 ps
after that mean at SS and 18 ps after it at FF (``make forwarded-clock`` in run S7, limit 30 ps). The chip's AXI master must
launch and capture on the rising edge of ``axi_clk_out`` as received from the block, and meet the rule of the
interface note, section AXI4-Lite port: inputs settled within 1.22 ns of that edge at the block's pins, and the
master's own hold time plus the 25 ps covered by the board delay of the data less that of the clock.

Resets
------

Each domain has its own active-low reset port. Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and a pulse must last at least two cycles of that domain's clock (5.12 ns on the
channels, 12.8 ns on ref_clk). The interface note, section Resets of one domain, gives what each reset does alone and
the first access after its release. In short:

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Alone
   * - ``core_rst_n``
     - core_clk
     - Queues, tables, counters and registers return to reset values, and the tables are cleared in the first 260
       core cycles after release. Both channels end a frame in progress and send idle. ``desc_ready`` rises when
       the tables are cleared.
   * - ``axi_rst_n``
     - axi_clk
     - The AXI slave drops its accesses. Registers and tables keep their values.
   * - ``tx0_rst_n``, ``tx1_rst_n``
     - tx0_clk, tx1_clk
     - One channel sends idle and drops the frames decided for it. The other channel is unaffected.
   * - ``ref_rst_n``
     - ref_clk
     - MPCP time restarts at 0, and no GATE starts until the new time has reached each domain.

Each reset may be asserted alone, in mid-traffic, and no port accepts a transfer while the logic behind it is in
reset. The chip needs no order between the resets. After power-up every reset must be asserted while its clock runs
for at least the pulse width above.

The assertion of ``core_rst_n`` reaches ``desc_ready``, ``gate_req_ready``, ``fetch_rsp_ready`` and the three AXI
readies, and that of ``axi_rst_n`` the AXI readies and responses, through the asynchronous clear of their
synchronizers and an AND before each pin. The other three resets reach no output this way. The timing models have no
arc for these paths. ``make reset-paths`` times them in functional mode at SS and FF on the final layout against the
output budgets of section Port budgets. Each reset is launched from a chip register on the output's clock, at the
mean clock arrival and with the 0 ps input delay that the constraints give the reset ports, so the slack is what the
chip has for that register's clock-to-output and its wiring. On layout N9 (run S31) every path
meets its budget. The three west readies are gated by a flop behind the core synchronizer's second stage,
held at the west edge beside ``fetch_rsp_ready``'s pin. It is cleared with the synchronizer and releases one core
edge after it.

.. list-table:: Reset assertion to the outputs, worst path of each row (ps)
   :header-rows: 1

   * - Reset port
     - Outputs
     - Delay at SS
     - Slack at SS
     - Delay at FF
     - Slack at FF
   * - ``core_rst_n``
     - ``desc_ready``
     - 424.3
     - 288.2
     - 210.1
     - 502.4
   * - ``core_rst_n``
     - ``gate_req_ready``
     - 441.1
     - 271.4
     - 212.8
     - 499.7
   * - ``core_rst_n``
     - ``fetch_rsp_ready``
     - 434.0
     - 278.5
     - 206.8
     - 505.7
   * - ``core_rst_n``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - 672.0
     - 478.5
     - 325.7
     - 835.4
   * - ``axi_rst_n``
     - the AXI readies, ``axi_bvalid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rresp``
     - 471.7
     - 678.8
     - 236.5
     - 924.5

The delay counts from the launch at the port, its driving cell included. On the west outputs the delay and the slack
add up to the period less the 500 ps budget and the 37.5 ps setup uncertainty. On the AXI rows they add up to the
1,175 ps that the 2.5 ns period leaves after the 1.25 ns budget and 75 ps of uncertainty, less 24.5 ps at SS and
13.9 ps at FF, the spread between the late launch and the early capture of axi_clk at the reference register.

The AXI rows count from an ``axi_clk_out`` edge. A ``core_rst_n`` launched at a core_clk edge between two
``axi_clk_out`` edges has 1.25 ns less, which no row meets, so the AXI readies are then low in time only for the
second ``axi_clk_out`` edge after it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``desc_``, ``fetch_``, ``gate_`` (west)
     - core_clk
     - 550 ps
     - 500 ps
   * - ``ch0_``, ``ch1_`` (east)
     - tx0_clk, tx1_clk
     -
     - 1.1 ns
   * - ``axi_`` (north)
     - axi_clk_out
     - 1.25 ns
     - 1.25 ns
   * - every port in scan shift
     - its chain's clock at 100 MHz
     - 3.0 ns
     - 3.0 ns

The input delay is the time that the chip's logic outside the block takes after the clock edge, and the output
delay is the time that the chip allows after the block's port. Both count from the mean arrival of the port's clock
at the block's registers. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 10 fF
on every output. A stronger load or a weaker driver must be timed at the chip with the block's timing models.

Test mode and scan
------------------

``test_mode`` is 0 in operation. At 1 it opens every clock gate, puts the AXI domain on core_clk and takes each
reset straight from its port. ``scan_en`` at 1 shifts the chains. Both are static during a pattern's shift and
capture, and both must be tied to 0 in the chip's functional mode. Scan runs at 100 MHz on every clock port.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 8
     - core_clk (the AXI domain included)
     - 992 or 993 flops
   * - 9
     - tx0_clk
     - 493
   * - 10
     - tx1_clk
     - 493
   * - 11
     - ref_clk
     - 139

The chain lengths are those of the scan shift simulation in run S7. Synchronizer flops are not in any chain. The chains are made of ``SDFH`` flops, which have only an inverted output,
so a chain shifts inverted or true depending on its number of inversions. The chain order and polarity are written
to ``build/layout/scan_chains.tsv`` by the layout flow.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into ``build/views/``. The LEF abstract and the three
timing models are also committed under ``views/``, and the sign-off command proves them equal to the layout that was
just built.

.. list-table::
   :header-rows: 1

   * - File in ``build/views/``
     - Content
   * - ``harwich_dss.gds``
     - layout, with the SRAM macros as empty cells of the kit's abstracts
   * - ``harwich_dss.lef``
     - abstract: outline, pins, obstructions and the M9 supply pins (also in ``views/``)
   * - ``harwich_dss_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, with the port arcs (also in ``views/``)
   * - ``harwich_dss.v``
     - routed netlist
   * - ``harwich_dss.spef``
     - parasitics of the routed nets, extracted as sign-off extracts them
   * - ``harwich_dss_func.sdc``, ``harwich_dss_shift.sdc``
     - constraints of each mode, standing alone, with the port budgets on reference pins
   * - ``harwich_dss.odb``, ``harwich_dss.def``
     - routed database

``make views`` rebuilds them from a clean checkout through the whole flow, and reads them back: the netlist, SPEF
and constraints of each mode must give sign-off's worst setup and hold slack at SS and FF within 2 ps, and at TT the
slack of a fresh session on the routed DEF under the committed constraints within the same 2 ps. Each timing model
must load with its port arcs. The kit's clock gate cells pass no clock in shift mode unless the ``when`` condition
of their clock arcs is removed from a run-time copy of the sequential libraries, as the Implementation flow note
(section Hand-off views) describes.

Timing models against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` holds each timing model to the block's own timing at its corner. The block is the hand-off
netlist with the hand-off SPEF, timed by OpenSTA under ``views.sdc``, the constraints that the models were written
from. The model is instantiated alone in a wrapper and timed by the same timer with the same clocks, load and
derates, as a chip that derates the block like its own cells would time it. For each input we take the setup and
hold requirement at the pin against its clock (data delay from the pin, less the capture clock latency, plus the
register's check), and for each output the delay from the clock edge at the clock pin, late and early. The note
Own sign-off scripts (section Timing models against the block) gives the method, and the tolerance is derived
below (section Pessimism of the timing models).

The table gives, for each group of ports, the worst figure of the model and of the block and the largest
difference (model minus block) with the port where it occurs. A positive difference on setup, hold or a late
clock-to-output delay means that the model asks more than the block. The figures come from ``make views-compare``
on the views of layout N9 (release 1.4, run VC3), with the comparison that takes every output path.

.. list-table:: Timing models against the block, ps
   :header-rows: 1

   * - Ports
     - Figure
     - SS model / block
     - SS diff
     - TT model / block
     - TT diff
     - FF model / block
     - FF diff
   * - west inputs (246)
     - setup
     - 324.38 / 316.58
     - +7.80 (``desc_valid``)
     - 221.54 / 216.13
     - +5.41 (``desc_valid``)
     - 167.73 / 163.18
     - +4.55 (``desc_valid``)
   * - west inputs
     - hold
     - 154.13 / 143.37
     - +10.76 (``fetch_req_ready``)
     - 121.84 / 115.47
     - +7.29 (``fetch_req_ready``)
     - 114.36 / 114.40
     - +6.08 (``fetch_req_ready``)
   * - west outputs (41)
     - late
     - 705.26 / 704.57
     - +0.99 (``gate_req_ready``)
     - 500.75 / 500.29
     - +0.46 (``desc_ready``)
     - 385.81 / 385.43
     - +0.46 (``fetch_rsp_ready``)
   * - west outputs
     - early
     - 353.82 / 354.11
     - -0.67 (``fetch_req_channel``)
     - 257.86 / 258.00
     - -0.35 (``fetch_req_length[4]``)
     - 204.95 / 205.10
     - -0.26 (``fetch_req_length[0]``)
   * - ``desc_valid`` to ``desc_ready``
     - late
     - 105.52 / 105.47
     - +0.05
     - 77.28 / 77.19
     - +0.08
     - 61.61 / 61.51
     - +0.10
   * - ``desc_valid`` to ``desc_ready``
     - early
     - 89.98 / 89.99
     - -0.02
     - 63.83 / 63.83
     - +0.00
     - 49.62 / 49.62
     - -0.00
   * - channel outputs (144)
     - late
     - 336.18 / 335.85
     - +0.34 (``ch0_txd[62]``)
     - 230.55 / 230.35
     - +0.20 (``ch0_txd[63]``)
     - 171.86 / 171.76
     - +0.19 (``ch0_txd[47]``)
   * - channel outputs
     - early
     - 232.13 / 232.13
     - -0.11 (``ch0_txd[44]``)
     - 163.54 / 163.55
     - +0.05 (``ch0_txd[62]``)
     - 124.98 / 124.97
     - +0.06 (``ch0_txd[47]``)
   * - AXI inputs (61)
     - setup
     - 186.03 / 185.94
     - -0.09 (``axi_rready``)
     - 106.21 / 106.19
     - -0.03 (``axi_awvalid``)
     - 65.67 / 65.50
     - +0.17 (``axi_wvalid``)
   * - AXI inputs
     - hold
     - 130.66 / 130.67
     - +14.51 (``axi_bready``)
     - 110.40 / 110.36
     - +8.31 (``axi_bready``)
     - 99.48 / 99.55
     - +6.77 (``axi_bready``)
   * - AXI outputs (41)
     - late
     - 667.86 / 667.58
     - +0.42 (``axi_rdata[7]``)
     - 460.14 / 460.07
     - +0.40 (``axi_rdata[21]``)
     - 344.82 / 344.80
     - +0.41 (``axi_rdata[9]``)
   * - AXI outputs
     - early
     - 345.66 / 345.97
     - -0.31 (``axi_rdata[31]``)
     - 247.62 / 247.77
     - -0.23 (``axi_rresp[1]``)
     - 192.68 / 192.89
     - -0.23 (``axi_bresp[0]``)
   * - ``axi_clk_out``
     - late
     - 266.98 / 266.66
     - +0.32
     - 201.92 / 201.84
     - +0.08
     - 165.97 / 165.78
     - +0.19
   * - ``axi_clk_out``
     - early
     - 221.71 / 221.73
     - -0.02
     - 169.31 / 169.32
     - -0.01
     - 140.11 / 140.18
     - -0.07
   * - resets (5)
     - setup
     - 93.33 / 93.38
     - -0.07 (``core_rst_n``)
     - 56.25 / 56.25
     - -0.07 (``core_rst_n``)
     - 34.26 / 34.29
     - +0.05 (``axi_rst_n``)
   * - ``scan_in``, ``scan_en`` (13)
     - setup
     - 286.89 / 288.23
     - -1.34 (``scan_en``)
     - 201.19 / 201.56
     - -0.37 (``scan_en``)
     - 156.59 / 156.90
     - -0.31 (``scan_en``)
   * - ``scan_in``, ``scan_en``
     - hold
     - 169.80 / 169.91
     - -0.17 (``scan_en``)
     - 132.42 / 132.39
     - +0.08 (``scan_in[6]``)
     - 114.09 / 114.03
     - +0.06 (``scan_in[1]``)
   * - ``scan_out`` (12)
     - late
     - 595.95 / 595.91
     - -0.45 (``scan_out[7]``)
     - 422.55 / 422.40
     - +0.31 (``scan_out[0]``)
     - 328.18 / 328.07
     - +0.28 (``scan_out[0]``)
   * - ``scan_out``
     - early
     - 264.34 / 264.54
     - -0.56 (``scan_out[4]``)
     - 196.25 / 196.25
     - -0.22 (``scan_out[4]``)
     - 159.84 / 159.89
     - -0.25 (``scan_out[2]``)

Every clock-to-output delay, the feedthrough and ``axi_clk_out`` agree within 1.0 ps. The models ask more than the
block on the input setup and hold of the west and AXI ports, by up to 14.5 ps at SS (``axi_bready``). No model figure
asks less than the block by more than 1.34 ps (``scan_en`` setup at SS). The differences on the inputs all lie on the
safe side. They come from the model writer's timer, which takes a gate's inputs that carry one signal as switching
together (section Pessimism of the timing models).

24 signal pins have no arc: 23 inputs that nothing inside loads (``desc_data[0..3]``, for example) or outputs tied
to a constant (``fetch_req_address[0..3]``), and ``test_mode``, which the functional constraints hold at 0. The
block has no timed path through any of them.

The chip must take these points into account when it times the block with the models:

- The clock-to-output arcs carry no derate, while the setup and hold arcs hold the block's derates. Timed without
  derates, the late AXI output delays of the slow model read 668.42 ps against the block's 701.76 ps (5% less),
  while its setup and hold figures matched the derated block. The chip must derate the block's cell delays as the
  block does (``-early 0.95 -late 1.05 -cell_delay``) and must not derate its checks. The table was made that way.
- The clocks must be propagated at the block's clock pins. With ideal clocks OpenSTA takes the model's clock tree
  latency (its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs) out of every clock-to-output delay, which
  then reads about 254 ps short at SS.
- The models are written in the functional mode only. Shift mode has no model.

Pessimism of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` lets a model ask ``COMPARE_PESSIMISM`` more than the block before it fails. We derive that
value from what the model writer does, term by term, at the point where the comparison reads a model. That point is
no slew at the data and clock pins (``views.sdc`` has no driving cell, and nothing drives the clock ports), 10 fF on
every output, and the block's own derates on both sides. A term that the comparison sets up alike on both sides
adds nothing there, even where it matters to a chip that times the block at another slew or load.

.. list-table:: What the model writer adds, in ps at SS / TT / FF
   :header-rows: 1
   :widths: 16 38 30 16

   * - Term
     - What the writer does
     - At the comparison's point
     - Bound
   * - Rise and fall
     - Every arc has its own rise and fall table, the clock-to-output arcs an early and a late group.
     - Each transition is read from its own table.
     - 0
   * - Data and clock slew of the checks
     - Setup and hold arcs are 8 by 8 tables over the clock pin's and the data pin's slew, each index starting at 0.
     - The first entry of each table, with no interpolation.
     - 0
   * - Load of the clock-to-output arcs
     - Tables over the clock pin's slew (from 0) and the load, with points such as 5.76 and 11.52 fF or 2.88 and
       23.04 fF around 10 fF.
     - A straight line between the two points, where the block follows the output driver's own table.
     - 1.96 / 0.64 / 0.45
   * - Driving cell and load
     - The models are written from ``views.sdc``, without the hand-off's ``BUFx4`` on the inputs.
     - No driver and 10 fF on both sides.
     - 0
   * - Clock latency in the arcs
     - The capture latency of the block's tree is folded into each setup and hold arc.
     - The block's latency at a clock port without slew (229.35 ps in the writer's timer against 229.38 ps in
       OpenSTA at ``u_fetch.g_channel[0].skid_data_q[0][55]``).
     - 0
   * - Derates
     - The checks carry the block's derates on data and latency. The clock-to-output arcs carry none.
     - The wrapper derates the arcs by 1.05 and 0.95 as the block derates its cells. No output path starts at a macro,
       whose derate is 1.10.
     - 0
   * - Ideal clock edge
     - Setup and hold are taken against the edge at the model's clock pin, without uncertainty.
     - The block's figure is taken the same way. A path from a port shares no clock path with its capture.
     - 0
   * - Worst of several paths
     - One arc for each port, clock pin and transition, the worst over the registers, paths and clocks on that pin
       (axi_clk hangs on core_clk).
     - The comparison takes the same worst for each port.
     - 0
   * - Joint input switching
     - The writer's timer takes the inputs of a gate that carry one signal as switching together, which shortens
       early delays and lengthens late ones. OpenSTA and sign-off take each input alone.
     - Measured on the block by the writer's timer, with the setting and without it (``make model-joint-inputs``).
     - 14.47 / 8.26 / 6.84
   * - Delay calculation of the two timers
     - The writer's timer without joint inputs against OpenSTA, on the same netlist, parasitics and constraints.
     - Measured by the same target.
     - 0.30 / 0.23 / 0.22
   * - Written values
     - Two decimals.
     - 
     - 0.005
   * - Sum
     - 
     - 
     - 16.74 / 9.14 / 7.52

The load term comes from the kit. We took the tables of every cell that drives an output port (``BUFx2``,
``BUFx3``, ``BUFx6f`` and ``INVx1`` in their Vt flavours), the model's two load points around 10 fF for each port,
0 to 5 fF of wire before the port, and input slews up to the block's largest at these drivers (121 ps at SS, at
the buffer before ``fetch_rsp_ready``; 81 ps at TT and 62 ps at FF). A straight line between the model's points
lies at most 2.07 ps below the kit's own table at 10 fF (``INVx1``, 5.76 and 23.04 fF), which makes an early arc ask
2.07 x 0.95 = 1.96 ps more, and at most 0.49 ps above it on a late arc. On layout N9 the output ports are driven by
``BUFx2``, ``BUFx3``, ``BUFx6f`` and, at ``axi_clk_out``, a ``BUFx12f``, which this derivation did not take; the
models' ``axi_clk_out`` figures agree with the block within 0.32 ps at every corner (run VC3).

The joint input term is the largest, and it follows the layout. On layout N9 (release 1.4) it is largest on
``axi_bready``. Behind the port's buffer, a ``NAND2xp33`` drives input A2 of the ``AOI321xp33`` ``_083924_``
directly and input B2 through an ``INVxp33``, so that the gate's output feeds ``u_axi.bvalid_q``. The writer's
timer takes the two inputs as switching together, and the early path then runs through A2 to a rising output
(arrival 103.96 ps at the register) where OpenSTA's runs through B2 (136.57 ps). The hold arc of ``axi_bready`` asks
14.47 ps more at SS for that reason, ``fetch_req_ready``'s hold 10.86 ps and ``axi_rready``'s 9.56 ps. The timer
without joint inputs agrees with OpenSTA within 0.30 ps more at every port (run J2).

Each term adds at most once to a port figure, so their sum bounds what a correct model can ask more than the
block. On N9 it comes to 16.74 ps at SS, which we round up to 17 ps. The slow corner sets the value, and the same
value holds at TT and FF, where the sum is smaller. ``COMPARE_PESSIMISM`` is 17 in the Makefile, and the 1 GHz grade
sets its own from its layout (below).

With 17 ps the models of layout N9 pass at all three corners (``views_compare: PASS``, run VC3). No model figure is
more than 2 ps optimistic (at most 1.34 ps, ``scan_en`` setup at SS), and the largest pessimistic figures are:

.. list-table:: Largest pessimistic differences of the models from the block, ps (run VC3)
   :header-rows: 1

   * - Corner
     - Port and figure
     - Difference
   * - SS
     - ``axi_bready`` hold
     - 14.51
   * - TT
     - ``axi_bready`` hold
     - 8.31
   * - FF
     - ``axi_bready`` hold
     - 6.77

The largest figure lies 2.5 ps inside the tolerance. ``make views-compare-bad-model`` copies the slow model with the
hold arc of ``gate_req_valid`` raised by the tolerance plus 5 ps, and the comparison must fail on it. On N9's views
it gave ``FAIL SS: gate_req_valid hold: model 90.27 ps, block 68.22 ps`` and exit 2 (run VC4).

Two things are not covered by a term. The first is a second kind of joint input switching. The model writer also
joins the inputs of a gate that carry one input port on different nets, where the port's fan-out forks and meets
again, and the writer's own timing of the block does not always join them (on N9 it does at ``_083924_`` above,
where model and that timing agree within 0.01 ps). On release 1.1 the hold arc of
``axi_bready`` asks 6.05 ps (SS), 3.79 ps (TT) and 2.88 ps (FF) more than that timing, at the ``OA332x1`` that takes
the port at B3 and, through an inverter and an ``AND2x2``, at A1, B1 and C1. On the grade's views it asks 4.05, 2.90
and 2.44 ps more, at an ``OAI21x1`` that takes the port at B and, through an ``AND3x1``, at A2. A model written with
joint inputs off matches the block at these arcs, and taking the second input off its net removes the excess (run
M1). Not every such gate adds to an arc, and we do not know which ones the writer joins. ``make model-writer-joint``
shows the excess arc by arc. It passes because these figures stay far inside the tolerance. The second is that the
joint input term is measured on a given layout. A new layout must run ``make model-joint-inputs`` after ``make
views-compare``, and the tolerance must follow.

The grade's layout gives a joint input term of 14.76 ps at SS (``fetch_rsp_data[102]`` hold), so its tolerance is
17 ps (14.76 + 1.96 + 0.26, rounded up), set as ``G1G_COMPARE_PESSIMISM`` in ``grade_1g/grade.mk``. Its largest
figure is 14.56 ps, on the same port at SS (run L6), and a model 22 ps too strict fails. The grade's first layout,
L5, gave 15.42 ps and 18 ps, so the tolerance was derived again for L6.

Exceptions that the models lose
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router writes the models from ``views.sdc`` and warns that it leaves out path exceptions with ``-through`` or
``-to``. The models have no way to hold a path delay bound either, because a port arc counts from a clock edge at
the block's pin. The comparison therefore also times the block with ``views.sdc`` less the 16 exceptions that the
models cannot hold, with each input launched by every port clock and no crossing between clock trees, and the
models must match that timing within the tolerance. Against ``views.sdc`` itself the result is as follows.

.. list-table::
   :header-rows: 1

   * - Exception in ``views.sdc``
     - Reaches a port path
     - In the models
   * - three Gray bus bounds (``set_max_delay 600 -to`` the first synchronizer stages)
     - no: the bounds end at synchronizer flops, which are in no scan chain and take no port
     - nothing lost
   * - bounds of the crossings (``set_max_delay -from`` a clock ``-to`` another) and their ``set_false_path
       -hold``
     - yes: ``scan_en`` (input delay on core_clk) drives the scan enable of the tx0_clk, tx1_clk and ref_clk
       registers
     - setup and hold arcs of ``scan_en`` against ``tx0_clk``, ``tx1_clk`` and ``ref_clk``, where the hand-off
       timing has a 1.25 ns bound that ignores clock latency and no hold check
   * - ``set_max_delay -ignore_clock_latency`` from each reset port
     - yes: the recovery paths into the reset synchronizers, and the paths into the test input of the reset bypass
       muxes (``u_clock_reset.u_bypass_*.u_mux/A2``), which ``test_mode`` at 0 cuts
     - one setup arc per reset port, the recovery check at its synchronizers against its clock pin, without the
       bound
   * - ``set_false_path -hold -from`` each reset port
     - yes
     - kept: the reset ports have no hold arc, as in the block

The lost exceptions make the ``scan_en`` arcs stricter than the hand-off timing, and ``scan_en`` is static in
operation. The reset arcs time the release of each reset at its synchronizers, while the hand-off bound of one clock
period from the pin is not in the models. The chip must apply that bound to the reset ports itself if it wants it.
``make views-compare`` lists the 18 port figures where the hand-off constraints differ from the models in this way, at
every corner. The models also lack the assertion of a reset through the clear to the readies (section Resets).

Release 1.1
-----------

Release 1.1 adds ``CNT_UNDERRUN0`` (0x06C) and ``CNT_UNDERRUN1`` (0x070) as a functional ECO on the routed layout of
release 1.0 (interface note, Packet buffer read port and register table; Implementation flow note, section Functional
ECO of release 1.1). For the chip:

- Outline, pins, pin order and the abstract are release 1.0's. The 1.1 LEF equals ``views/harwich_dss.lef`` but for
  its generator line (``make eco-lef-unchanged``), and sign-off's ``frozen`` check keeps ports, pins, pin order,
  outline and placement of every start cell.
- New views, all under ``build/eco/views/`` from ``make eco-views`` (the LEF and timing models also in ``eco/views/``):
  the timing models at SS, TT and FF, the GDS, the routed netlist, the SPEF, the routed database and both modes'
  hand-off constraints. The shift constraints budget ``scan_en`` against every chain's clock.
- Scan: the 80 new registers include 76 scan flops, so the chains change length and order (table below), and release
  1.0's test patterns fail on release 1.1. Patterns must be generated again from ``build/eco/layout/scan_chains.tsv``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.0
     - Release 1.1
   * - 0 to 8
     - core_clk (the AXI domain included)
     - 992 or 993 flops
     - 1,001 flops each
   * - 9
     - tx0_clk
     - 493
     - 494
   * - 10
     - tx1_clk
     - 493
     - 494
   * - 11
     - ref_clk
     - 139
     - 139

- Port timing: the port budgets and clocks are release 1.0's. ``make eco-port-diff`` reads every port's worst setup
  and hold slack of both layouts as sign-off reads them (release 1.0 under its own constraints, 1.1 under its patched
  ones). The worst slack of each port group moves by under 3 ps in every mode and corner, for example the west ports'
  setup at SS from +42.1 to +41.7 ps and their hold at FF from +20.5 to +21.3 ps, and ``axi_clk_out``'s shift output
  hold at FF from +11.0 to +10.8 ps. Single ports move more where the ECO rerouted them or their logic: the largest
  are ``axi_awaddr[10]`` hold at SS (+26.7 ps, func), ``scan_out[6]`` (up to -24.7 ps of a 6.2 ns setup slack in shift)
  and ``axi_rvalid`` setup at SS (-20.4 ps of 710 ps). The list is ``build/eco/work/port_slack_diff.txt``; run S8.
- East edge: release 1.0 ran ``tx0_clk``, ``tx1_clk`` and 16 channel outputs on M5 within 0.4 um of the east edge.
  Release 1.1 routes them clear, so that no M5 of the block lies within 0.4 um of that edge (``tx1_clk`` now leaves
  its pin on M4 and rises to M5 0.5 um inside). The M3 jogs of 119 channel output nets and the M4 of three of them
  still reach within 0.045 um of the edge (wire centre; their shapes within 0.033 um), as in release 1.0 (run S8,
  ``make eco-edge-report``). Until a full layout keeps a strip clear, the chip keeps every shape of its own and of an
  abutting block on M2 to M5 at least 0.1 um outside the block's east edge, which covers the technology LEF's spacing
  on those layers (0.018 um on M2 and M3, 0.024 um on M4 and M5, 0.031 um end to end).

1 GHz grade
-----------

The 1 GHz grade (``harwich_dss_1g``, release 1.2) runs release 1.1's function with core_clk at 1.0 ns and the same
port budgets. A path from a west input to a west output then has 1,000 - 550 - 500 - 30 = -80 ps before any logic, so
no port-to-port path may remain on the west edge. Each of release 1.1's timing models (run S9) holds two
combinational arcs:

.. list-table:: Combinational arcs of release 1.1's timing models, late and early (ps)
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
     - At 1 GHz
   * - ``desc_valid`` to ``desc_ready``, negative unate
     - 95.48, 72.38
     - 68.48, 54.05
     - 54.18, 43.74
     - fails by 175 ps at SS. The grade removes it (specification, section Descriptor ready of the 1 GHz grade)
   * - ``core_clk`` to ``axi_clk_out``, positive unate
     - 274.37, 227.92
     - 208.57, 176.01
     - 174.47, 148.28
     - stays. It is the forwarded clock, not a data path, so no port budget applies to it. The chip times it as the
       generated clock of section Clocks, now 2.0 ns, and the 30 ps limit on its arrival against the AXI registers
       does not depend on the period

We also checked the grade's RTL for any path from an input port to an output port that passes no register. Its
netlist from synthesis, timed in OpenSTA without clocks at SS with ``test_mode`` at 0, has none besides ``core_clk``
to ``axi_clk_out`` (``make g1g-port-paths``, run D1). Release 1.1's netlist fails the same check on ``desc_valid``
to ``desc_ready``. Two kinds of path are outside the models and unchanged in the grade:

- The asynchronous clear of the reset synchronizers takes ``core_rst_n`` to ``desc_ready``, ``gate_req_ready``,
  ``fetch_rsp_ready`` and the three AXI readies, and ``axi_rst_n`` to the AXI readies and responses. This is the
  assertion of a reset. Section Resets gives its timing against the output budgets at 800 MHz, and the grade's
  sign-off does not time it.
- With ``test_mode`` at 1, the same reset ports reach the same outputs through the reset bypass muxes. Shift is timed
  at 100 MHz with 3.0 ns budgets, which the period of the grade does not change.

In the grade ``desc_ready`` is therefore a clock-to-output arc only. It is low while the block is idle, so the chip's
descriptor source must raise ``desc_valid`` without waiting for it (interface note, section Descriptor port).

The grade's functional constraints hold ``scan_en`` at 0, as ``test_mode`` is held, so its timing models carry no
functional arc of ``scan_en``. The chip must tie both to 0 in operation, as section Test mode and scan already asks.
Drop-in for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.1's outline, pins, pin order and M9 supply straps, and its power grid differs only below M9
(Implementation flow note, section Power grid of the 1 GHz grade). ``make g1g-lef-compare`` holds the grade's
abstract to release 1.1's. It reads the macro's class, size, origin, symmetry and site and every pin's direction, use
and port shapes, and compares the shapes exactly, the VDD and VSS straps on M9 included. A header difference, a
missing or extra pin, or an added, removed, moved or relayered pin shape fails it. Obstructions are listed by layer
and do not fail it. ``make g1g-lef-compare-bad`` shows it failing on four bad copies of release 1.1's abstract (a pin
one track east, a pin on another layer, a narrower VDD strap, a missing pin). The grade's abstract passes with no
difference at all: 594 pins, 610 shapes, and the same full-area obstruction on each of the 15 layers (runs L5, L6 and S22). The
committed copy is ``grade_1g/views/harwich_dss.lef``.

Clocks and budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs at any core_clk period from 1.0 ns to 1.25 ns.
The port budgets are release 1.1's, counted from the mean clock arrival at the registers. The clock trees follow
release 1.1's plan, with one change: two buffers behind the axi_clk divider put the whole axi_clk branch 14.6 ps after
the core_clk mean at FF and 35.2 ps after it at SS (run L6). ``axi_clk_out`` keeps its place against the axi_clk
registers, from which the AXI budgets count, and lies 28.8 ps (SS) and 19.4 ps (FF) after their mean, within the
30 ps of section Clocks. In shift, where ``axi_clk_out`` is an output of core_clk, its hold is then 24.2 ps at FF.

.. list-table:: Clock trees of the grade at SS (trunk report, run L6)
   :header-rows: 1

   * - Clock
     - Mean insertion
     - Latest sink
     - Skew
   * - core_clk
     - 250.6 ps
     - 279.0 ps
     - 38.4 ps
   * - axi_clk
     - 285.8 ps
     - 290.2 ps
     - 10.7 ps
   * - tx0_clk, tx1_clk
     - 132.7 ps, 132.3 ps
     - 136.4 ps, 139.3 ps
     - 7.5 ps, 8.3 ps
   * - ref_clk
     - 112.2 ps
     - 113.4 ps
     - 3.5 ps

Scan chains of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade is a new layout, so its chains are stitched anew and release 1.1's test patterns do not apply. Patterns
must be generated from ``build/grade_1g/layout/scan_chains.tsv``, which gives each chain's order and polarity.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Shifts
   * - 0 to 8
     - core_clk (the AXI domain included)
     - 1,001 flops each
     - inverted
   * - 9
     - tx0_clk
     - 494
     - true
   * - 10
     - tx1_clk
     - 494
     - true
   * - 11
     - ref_clk
     - 139
     - inverted

The scan shift simulation on the routed netlist passes every chain (``make scan-sim`` in ``make signoff``, run S22).

Power and drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At TT and 1 GHz, on the sustained workload of the routed netlist, the standard cells draw 16.8 mW and 2.2 mW when
idle (13.1%, limit 15%, run L6), and the block 103.5 mW with the macros' fixed powers of the limits (88.0 mW).
The static drop is 10.6 mV (1.51% of 0.7 V) against the specification's 18.9 mV (run S22). Both rest on fixed
macro powers and are estimates.

East edge of the grade
~~~~~~~~~~~~~~~~~~~~~~

The chip's wires run 0.1 um outside the east edge. The grade keeps that strip clear of everything but the 148 channel
pins and the M4 wire that meets each pin in the pin's own track: no other layer, no via and no cell reaches it
(``make g1g-east-edge``, which counts every drawn shape, supply grid and cells included). The pin wires add 0.057 um2
in the strip outside the pins, reaching 0.016 um west of a pin's west end. This is less than the requirement of
nothing but the pins and vias inside them, which these pins cannot meet: a pin is 0.084 x 0.024 um and no via of the
kit fits inside it (runs L1 to L6, S22). Release 1.1 fails the same check with M2 and M3 jogs within 0.031 um of the edge.

Release 1.3 of the 1 GHz grade
------------------------------

Release 1.3 is the grade's next layout, with release 1.2's RTL, constraints and timing arcs, fewer hold cells and
spare cells in its base layers. It is drop-in for releases 1.1 and 1.2: ``make g1g-lef-compare`` passes on its
abstract with no difference (594 pins, 610 shapes, the same obstruction on each of the 15 layers), and sign-off's
``frozen`` check holds its ports, pins, pin order and outline to release 1.1's final DEF. The committed views are in
``r13/views``.

Clocks of release 1.3
~~~~~~~~~~~~~~~~~~~~~

One LVT buffer behind the axi_clk divider, in place of release 1.2's two, runs the axi_clk branch later than the
core_clk mean by that buffer's delay. The pin's port buffer is a ``BUFx6f``, which puts ``axi_clk_out`` 22.9 ps (SS) and 17.1 ps
(FF) after the mean clock of the AXI registers, from which the AXI budgets count, within the 30 ps of section Clocks.
Its output hold in shift, where it is an output of core_clk, is +16.6 ps at FF (layout L8).

Scan chains of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are ordered leaf by leaf once the clock tree is built, and each spare flop sits in a chain of its clock,
so release 1.2's patterns do not apply. Patterns must be generated from ``build/r13/layout/scan_chains.tsv``, which
gives each chain's order and polarity.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 8
     - core_clk (the AXI domain included)
     - 1,004 or 1,005 flops
   * - 9
     - tx0_clk
     - 496
   * - 10
     - tx1_clk
     - 496
   * - 11
     - ref_clk
     - 140

Spare cells
~~~~~~~~~~~

The base layers carry 38 groups of 15 LVT spare cells, 570 cells in all, for a later metal-only change. Each group
lies in one region and clock domain and holds two ``INVx1``, an ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, a tie-high, a tie-low and an ``SDFHx1``, named
``spare_<group>_<cell>``. The inputs of the NAND2 and OAI21 cells are tied to the group's tie-high, every other
input to its tie-low, and the outputs are open. The flop is clocked by a leaf of its region's clock and sits in a scan
chain, with its data input tied low.

A metal-only change may use:

- any spare gate of a group, by moving its inputs from the tie cell to the signals it needs and joining its output
  to the loads, in the region whose logic it changes, since a group's place was chosen among that region's cells,
- the group's flop as a new register of the region's clock, by moving its data input from the tie cell to the new
  logic. Its clock, scan input, scan enable and output into the chain stay as they are, so scan keeps working and the
  chain file keeps its order,
- the tie-high and tie-low of the group, for the constant inputs of the spares it uses.

It must keep every cell in place and leave the fill as it is, since ``[frozen]`` with ``base_layers`` and
``placement`` is the check of a metal-only change, and it must keep the east strip clear as the routed layout does.
The spares and the group's two tie nets are kept from the repairs by ``dont_touch`` in the routed database, which
the change must clear on the cells it uses and on the tie nets it moves inputs off (the router refuses the change
otherwise), and may set again on the tie nets afterwards. Each tie net serves the whole group, so every input moved off
it reroutes that net. The trial metal-only change (``make r13-metal-trial``, ``runs/r13_metal_trial.rst``) shows the
sequence on a copy of the routed layout. The map below gives each group's place.

.. include:: spare_map.rst

Release 1.4
-----------

Release 1.4 is a new layout of the 800 MHz block from the RTL in ``rtl/``, with release 1.1's outline, pins, pin
order, abstract and supply straps, so it is drop-in for release 1.1 (``make lef-compare``). Every cell is placed
anew. For the chip:

- Function: the start word's CRC-8 is IEEE 802.3's (clause 65), a beat may be taken at the edge that takes its
  request, and a GATE waiting behind another leaves at the next frame boundary. Class order and round robin over
  LLIDs follow the interface note, and a channel reset keeps the settings that the channel has taken.
- Packet buffer: ``fetch_rsp_ready`` falls only while the return pool shared by both channels is full, and
  ``fetch_req_ready`` may hold each request back for at most 4 core cycles (5 ns) with the latency bound still
  holding (interface note, Packet buffer read port).
- Resets: the clear paths from each reset port to the readies and responses are timed at SS and FF against the
  output budgets (section Resets).
- Views: new timing models at SS, TT and FF in ``views/``. The LEF is release 1.1's.
- Scan: the chains are stitched again, so release 1.1's patterns fail. Chains 0 to 8 (core_clk with the AXI domain)
  hold 1,048 or 1,049 flops, 9 and 10 (tx0_clk, tx1_clk) 493 each and 11 (ref_clk) 139. Patterns must be generated
  again from ``build/layout/scan_chains.tsv``.
- Synthesis takes the kit's weak cells, and the core is filled to 52.5% at the floorplan (planned 54% +- 2). Global
  routing ends with 15 gcell edges one track over its adjusted capacity, beside the tail table's pin edge, and
  detailed routing with no violation (layout N9).

Releases 1.2 and 1.3 of the 1 GHz grade are built from release 1.1's sources and do not have these repairs.

What rests on estimates
-----------------------

- The SRAM macros have typical timing views only. The block's timing derates them by 10% at every corner, and every
  slack through them is an estimate.
- The macros' powers are fixed figures, so power and static drop are estimates.
- Power comes from activity of a testbench run on the routed netlist without cell delays.
- The timing models are written from the routed block with its extracted parasitics and hold only the port arcs.
  Their input setup and hold arcs ask up to 14.5 ps more than the block (``axi_bready`` hold at SS, layout N9), from
  the model writer's joint input switching (section Pessimism of the timing models).
