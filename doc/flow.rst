Implementation flow
===================

harwich_dss is implemented as one flat block in ASAP7. We synthesize the RTL at the slow corner, then run
OpenROAD-flow-scripts with our own hooks for the outline, pins, macros, taps, power grid, scan swap and stitch and
the core_clk trunk, through clock trees, routing, fill, a post-route ECO and GDS. The tools that run each step and
their versions are listed in ``tools/README.rst``.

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
     - ``rtl/*.sv``, ``constraints/func.sdc``, the synthesis script, ``NUM_LLID`` (240 unless given)
     - ``build/synth/harwich_dss.v``, reports in ``build/synth/reports/``
   * - ``make floorplan``
     - the netlist, both SDC files, ``flow/config.mk`` and the floorplan hooks
     - ``2_1_floorplan`` to ``2_4_floorplan_pdn``, ``2_floorplan.odb`` and ``2_floorplan.def``
   * - ``make place``
     - the floorplan DEF, ``flow/config.mk``, ``flow/check_place.tcl``, ``flow/layer_rc.tcl``, the clock gate and
       scan stitch hooks
     - ``3_1_place_gp_skip_io`` to ``3_5_place_dp``, ``3_place.odb`` and ``3_place.def``, the chain order in
       ``build/layout/scan_chains.tsv``, then the floorplan check
   * - ``make cts``
     - the placed DEF, ``flow/config.mk``, ``flow/layer_rc.tcl``, ``flow/clock_trunk.tcl``, ``flow/cts_post.tcl``,
       ``constraints/func.sdc``
     - ``4_1_cts``, ``4_cts.odb`` and ``4_cts.def``, then the trunk report
   * - ``make route``
     - the tree DEF, ``flow/config.mk``, ``flow/layer_rc.tcl``, ``flow/route_pre.tcl``
     - ``5_1_grt`` to ``5_3_fillcell``, ``5_route.odb`` and ``5_route.def``
   * - ``make eco``
     - the routed DEF, ``flow/config.mk``, ``flow/layer_rc.tcl``, ``flow/eco.tcl``, both SDC files
     - ``5_4_eco.odb`` and ``5_4_eco.def``, the report ``5_4_eco.rpt`` in ``build/layout/reports/``, and a failure
       when the router leaves violations or a check ends under its margin and worse than it began
   * - ``make gds``
     - the ECO's DEF, ``flow/config.mk``
     - ``6_1_fill`` (a copy of ``5_4_eco.odb``), ``6_report`` and ``6_final.*``, copied to
       ``build/layout/final.def`` and ``build/layout/final.gds``
   * - ``make views``
     - ``6_final.odb``, the final DEF and GDS, both SDC files, ``flow/views.tcl``, ``flow/handoff_sdc.tcl``
     - ``build/views/``: routed database (``.odb`` and DEF), GDS, LEF abstract, netlist, timing models at slow, typ
       and fast, SPEF and both modes' hand-off SDC, then the read-back (see Hand-off views)
   * - ``make views-renew``
     - the views
     - the committed abstract and timing models in ``views/``
   * - ``make picture``
     - ``build/layout/final.def``, ``flow/picture.tcl``
     - ``build/layout/harwich_dss.png``
   * - ``make trunk-report``
     - the tree database (``TRUNK_STAGE=4_cts``, or another saved stage such as ``6_final``)
     - ``build/layout/trunk_report_STAGE.txt``, and a failure on a miss
   * - ``make floorplan-check``
     - both DEF files, ``flow/config.mk``
     - a PASS or FAIL line for each rule
   * - ``make early``
     - the placed DEF, ``signoff/harwich_dss.toml``
     - sign-off's early verdict in ``build/signoff/harwich_dss.early``
   * - ``make grid-study``
     - release 1.1's final DEF, ``flow/pdn.tcl``, ``flow/check_grid.tcl``, the settings in ``GRID_SETTINGS``
     - ``build/grid/NAME/grid.def`` and ``grid.odb`` with the grid drawn again, pictures of the straps, and a failure
       when the M9 pins change (see Power grid of the 1 GHz grade)
   * - ``make grid-drop``
     - a sign-off drop check's output folder (``GRID_DROP_RUN``)
     - the drop of each rail split by layer, in ``GRID_DROP_RUN_drop/``
   * - ``make grid-tracks``
     - the DEF files in ``GRID_TRACK_DEFS``
     - the M5, M6 and M7 tracks that the straps take over the core and over the macros

Layout results lie in ``build/layout/results/asap7/harwich_dss/base/``, with logs and reports beside them in
``build/layout/logs`` and ``build/layout/reports``. Every stage is also written as DEF, because OpenROAD and sign-off
read the layout from DEF. Synthesis runs on 8 threads and the layout on 8 cores. We pin a layout run to eight cores
(``taskset -c 7-14 make gds``) because the machine is shared.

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
used, and the platform's smallest cells are left out as in the stock flow. The cell count of the synthesis is given
under Results.

Floorplan
---------

The outline was fixed at RTL freeze and is held as numbers in ``flow/config.mk`` (``DIE_AREA`` and ``CORE_AREA``),
because it is the block's contract with chip integration. Its derivation from the frozen netlist is in the
specification, section Floorplan. The floorplan check holds the starting utilization of each new netlist to 54% +- 2
on this outline, so a netlist that no longer fits fails there and does not move the block's size.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 193.59 x 129.06 um at (1.62, 1.08)
   * - Die
     - 196.83 x 131.22 um, 25,828 um2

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

Ports are spread evenly along their stretch and snapped to tracks. The west ports end 2 um below the head and tail
tables, whose pins face west at the north end of that edge and need the M4 tracks in front of them. ``core_clk``
enters at the middle of the south edge for the trunk to the die centre. That point lies over link bank 3, so the
first stretch of the trunk must cross the bank on M5 and above.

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

The straps from M5 to M8 take their options from ``PDN_M5_STRAPS`` to ``PDN_M8_STRAPS`` in ``flow/config.mk``, which
hold the values above, and ``PDN_EXTRA_TCL`` may name a script of further rules. A speed grade sets these in a make
include of its own and leaves ``flow/pdn.tcl`` and the M9 straps as they are.

Power grid of the 1 GHz grade
-----------------------------

The 1 GHz grade keeps the outline, the pins and the M9 straps, which the chip continues. Its limit on static drop is
2.7% of the 0.7 V at which sign-off computes power, 18.9 mV per rail (3% of the slow corner's 0.63 V). With the
released grid the grade's power drops 21.6 mV on VDD and 20.9 mV on VSS, so we changed the grid below M9 and aimed
at 16 mV, to leave room for the grade's LVT cells and hold buffers. The settings are in ``grade_1g/pdn.mk``, which
the grade's flow configuration includes, and the rules for the two-port macros in ``grade_1g/pdn_extra.tcl``.

.. list-table:: Grid of the 1 GHz grade against the released grid
   :header-rows: 1

   * - Layer
     - Released
     - 1 GHz grade
   * - M5
     - 0.12 um at 5.4 um
     - the same, and over each two-port macro three pairs at 2.7 um in place of the core straps, the middle pair on
       the macro's centre line
   * - M6
     - 0.288 um at 5.4 um
     - the same
   * - M7
     - 0.544 um at 10.8 um
     - the same, and over each two-port macro one pair on its centre line in place of the core straps
   * - M8
     - 1.6 um at 21.6 um, offset 5.4 um
     - 1.6 um at 10.8 um, offset 3.0 um
   * - M9
     - 1.6 um at 21.6 um, the supply pins
     - the same

Load
~~~~

The figures below come from sign-off's power and drop checks at 1 GHz on release 1.1's layout. The macros take 88 of
the 103 mW, because each draws its Liberty power on the workload plus the limits' figure (2.5 mW for a single-port,
3.75 mW for a two-port macro). A two-port macro (``fakeregfile``) is only 8.36 um wide.

.. list-table:: Load at 1 GHz
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current per rail (mA)
   * - Standard cells, about 19,400 um2
     - 14.5
     - 20.8
   * - Five single-port macros
     - 24.4
     - 34.9
   * - Eight two-port macros, 7.4 to 9.3 mW each (``u_gate_queue`` the most)
     - 63.6
     - 90.9
   * - Total
     - 102.6
     - 146.6

We use the kit's resistances, as the drop check does: 0.487, 0.463, 0.380 and 0.401 ohm per square on M4, M5, M6 and
M7 (M8 takes M7's), and 11.8, 8.2 and 6.3 ohm per cut on V4 and V5, V6 and V7, and V8. Per micron of length that is
5.07 ohm on a macro's M4 supply bar (0.096 um), 3.86 ohm on an M5 strap, 1.32 ohm on M6, 0.74 ohm on M7 and
0.25 ohm on M8. A 1x2 via from an M5 strap to a bar is 5.9 ohm.

Where the drop is
~~~~~~~~~~~~~~~~~

``make grid-drop`` splits the drop at a point into the share of each layer. From the point it follows, on each layer,
the wire to the nearest via up and then that via, up to M9. Node drops come from the drop check's own segment
currents and the grid's resistors, and the split at the worst point adds up to the check's figure. Note that the
check draws a macro's current at the midpoints of its supply bars, which it ties together.

.. list-table:: Drop at the worst VDD point, by layer (mV)
   :header-rows: 1

   * - Share
     - W0, released (``u_committed``)
     - W1, M8 (``u_gate_queue``)
     - W2, M5 (``u_gate_queue``)
     - W3, M7 (``u_groups``)
   * - M4 bar, V4
     - 2.50, 2.89
     - 4.85, 2.10
     - 0.00, 2.89
     - 0.00, 0.75
   * - M5, V5
     - 0.94, 1.41
     - 2.58, 0.97
     - 0.87, 0.85
     - 3.01, 1.02
   * - M6, V6
     - 4.04, 0.50
     - 3.92, 0.40
     - 6.89, 0.44
     - 1.09, 0.58
   * - M7, V7
     - 4.62, 0.87
     - 0.00, 0.26
     - 0.00, 0.30
     - 0.00, 0.36
   * - M8, V8
     - 3.62, 0.21
     - 1.68, 0.13
     - 1.92, 0.15
     - 2.01, 0.18
   * - Total
     - 21.60
     - 16.88
     - 14.31
     - 9.00

In the released grid the drop lies at the two-port macros, and the standard cells see at most 9.9 mV on VDD and
11.6 mV on VSS. Each change below follows from the split of the step before it.

- **M8 at 10.8 um.** With M8 every 21.6 um per net, a point on an M7 strap lies up to 10.8 um from M8, and up to
  12.4 um (VDD) and 15.6 um (VSS) in the top band, where the last M8 pair is at y = 114.5 and 117.7 um while the
  north macros reach the core edge at 130.1 um. Halving the pitch halves both the M7 run and the current that each
  M8 strap carries. A strap that gathers current along its length drops as the square of its run, so the M7 share
  falls to a quarter and the M8 and V7 shares to a half. At ``u_committed`` that is 1.2 + 0.4 + 1.8 mV in place
  of 4.6 + 0.9 + 3.6 mV, about 5.7 mV less. W1 measured 5.8 mV less there (15.8 mV). The offset of 3.0 um puts the
  top pair at 122.9 and 126.1 um. M8 holds no signal, so this costs no track.
- **Three M5 pairs over each two-port macro.** After W1 the worst point is ``u_gate_queue`` in the east column. Its
  VDD straps at x = 158.7 and 164.1 um lie 2.7 um either side of the centre line at 161.4 um, where the check draws
  the current. Each of the 19 bars carries 13.2 / 19 = 0.69 mA through 2.7 um of bar on each side (6.8 ohm in
  parallel, 4.7 mV) and two 5.9 ohm vias (2.0 mV). With the middle pair on the centre line the bar share goes to
  nothing and each bar has three vias. The share moved to M6 instead, because the current now enters at the centre
  and must reach the core M7 straps 4.8 and 6.0 um away (1.32 ohm per um, 3.5 ohm for both sides), so W2 gained only
  2.6 mV (14.3 mV).
- **One M7 pair over each two-port macro.** On the centre line it cuts the M6 run to the 0.5 um between the pair and
  the centre, and takes the current to M8 within 5.4 um. At ``u_gate_queue`` the M6 share of 6.9 mV should fall to
  under 1 mV. W3 measured 8.9 mV there, 5.4 mV less, and 9.0 mV at the worst point (``u_groups``).
- **Vias to the bars.** The pairs treble the vias from M5 to each bar of a two-port macro. The kit also has bar cuts
  for 0.216 um wide M5 straps (via rule ``M5_M4widePWR0p864``, two cuts of 0.216 x 0.024 um at each bar). With those
  straps over the two-port macros (W4) the drop fell a further 2 mV, but the straps take another 7% of the M5
  tracks over those macros, so we keep them in reserve.

The core straps on M5 and M7 stop at the edge of a two-port macro (halo 0), so the rows beside it keep theirs.
Where a core M7 strap used to cross such a macro, the cells beyond its end now reach M7 over a longer M6 run. That
is why the worst standard cell on VSS went from 6.6 mV in W2 to 8.3 mV in W3, still far from the limit.

Runs
~~~~

``make grid-study GRID_SETTINGS=grade_1g/pdn.mk`` removes the supply wiring and pins from release 1.1's final DEF,
draws the grid again with ``flow/pdn.tcl`` and the grade's settings, and writes ``build/grid/grade_1g_pdn/grid.def``.
It fails when the M9 pins come out different, and the grid check (``check_power_grid`` as after the floorplan, then
with every placed cell) found every shape of both nets connected. With the released settings the supply wiring comes
out byte for byte as in release 1.1. The DEF keeps release 1.1's signal wires, which the new straps overlap, so it
serves only the drop check.

The drop check ran as ``signoff run CONFIG --only ir -j 4`` with a configuration under ``build/`` that includes the
grade's limits and names release 1.1's files as ``eco/harwich_dss.toml`` does, with the study's DEF as
``files.def``. Power runs the clock with the most registers at the mode's SDC period and refuses a workload that
runs it at another, and the bench takes the design's 1.25 ns unless told otherwise. The mode therefore reads a copy
of release 1.1's ``func.sdc`` with ``core_clk`` at 1.0 ns (setup uncertainty 30 ps, and 60 ps on ``axi_clk``), and
``power.workload`` is ``test=workload +period_ns=1.0``. Each run takes 5 to 7 minutes.

.. list-table:: Static drop at 1 GHz (103 mW), sign-off's drop check
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Worst place
     - Worst single-port macro, standard cell (VDD / VSS)
   * - W0
     - released
     - 21.6 mV, 3.09%
     - 20.9 mV, 2.98%
     - ``u_committed`` (VDD), ``u_peak`` (VSS)
     - 6.6 / 5.9 mV, 9.9 / 11.6 mV
   * - W1
     - M8 at 10.8 um
     - 16.9 mV, 2.41%
     - 16.5 mV, 2.35%
     - ``u_gate_queue``
     - 4.5 / 4.6 mV, 5.1 / 6.7 mV
   * - W2
     - W1 and three M5 pairs over each two-port macro
     - 14.3 mV, 2.04%
     - 14.4 mV, 2.06%
     - ``u_gate_queue``
     - 4.5 / 4.6 mV, 5.2 / 6.6 mV
   * - W3
     - W2 and an M7 pair over each two-port macro (``grade_1g/pdn.mk``)
     - 9.0 mV, 1.29%
     - 10.6 mV, 1.51%
     - ``u_groups``
     - 4.5 / 4.6 mV, 5.0 / 8.3 mV
   * - W4
     - W3 with 0.216 um M5 over the two-port macros (kept in reserve)
     - 7.0 mV, 0.99%
     - 8.7 mV, 1.25%
     - ``u_peak``
     - 4.5 / 4.6 mV, 4.9 / 8.0 mV

Cost to routing
~~~~~~~~~~~~~~~

``make grid-tracks`` counts a preferred-direction track as taken where a minimum-width wire on it would come within
0.072 um of a strap, and gives the share of the track length so taken. The core has 4,033 M5 tracks, 2,017 M6 tracks
and 3,024 M7 tracks. A two-port macro is crossed by 174 M5 and 130 M7 tracks.

.. list-table:: Tracks taken by the grid, release 1.1 against the 1 GHz grade (W3)
   :header-rows: 1

   * - Layer
     - Over the core
     - Over all macros
     - Over the two-port macros
   * - M5
     - 8.9% to 9.4% (359 to 380 full tracks)
     - 9.1% to 11.7%
     - 9.8% to 16.8% (about 17 to 29 tracks across each)
   * - M6
     - 15.4%, unchanged
     - 15.9%, unchanged
     - 15.5%, unchanged
   * - M7
     - 12.9% to 13.6% (391 to 410 full tracks)
     - 11.2% to 14.0%
     - 6.8% to 14.4% (about 9 to 19 tracks across each)

The cost falls on the two-port macros. The ``axi_`` ports on the north edge, at x = 59.4 to 137.4 um, lie over
``u_committed``, ``u_peak`` and ``u_groups``, so their routes cross those macros on M5 and M7, where about 145 of 174
M5 tracks and 111 of 130 M7 tracks remain free over each.

What is estimated or left open:

- The study keeps release 1.1's placement, cells and activity. The grade's layout has LVT cells, hold buffers and a
  placement of its own, so its own drop check decides.
- The estimates above take point or uniform loads and no sharing between straps, and are first order.
- The check draws each macro's current at the midpoints of its bars. The kit's macros have no layout, so how a real
  macro spreads its current over the bars, and so the M4 and V4 shares, are not known.
- The new straps were placed by pdngen and checked for connection only. Their spacing to other shapes is checked when
  the grade's layout is routed and its DRC runs.
- The grade's flow configuration must count ``grade_1g/pdn.mk`` and ``grade_1g/pdn_extra.tcl`` among the inputs of
  its floorplan stage, or a change to them will not redo the grid.

Scan
----

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same drive and Vt, under the same name. ``SE`` is
tied to ``scan_en``, and ``SI`` takes the ``D`` net until the chains are stitched, so the flop captures the same data
in both modes meanwhile. Synchronizer flops (``stage1_q`` and ``stage2_q`` of every synchronizer, and the reset
synchronizers in ``u_clock_reset``) are left plain, and so they are never in a chain. Their patterns are in
``SCAN_EXCLUDE`` of ``flow/config.mk``, which the swap, the outline and the floorplan check all read.

The chains are stitched by location right after global placement (``POST_GLOBAL_PLACE_TCL``, which sources
``flow/scan_stitch.tcl``), so that the repair and legalization that follow see the final scan nets.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 8
     - core_clk, with the axi_clk flops behind the divider gate
     - ``scan_in[0..8]``, ``scan_out[0..8]``
   * - 9
     - tx0_clk
     - ``scan_in[9]``, ``scan_out[9]``
   * - 10
     - tx1_clk
     - ``scan_in[10]``, ``scan_out[10]``
   * - 11
     - ref_clk
     - ``scan_in[11]``, ``scan_out[11]``

- The clock of a flop is found by walking back from its ``CLK`` pin through buffers, inverters and clock gates to a
  clock port. A flop that reaches no port stops the run.
- Within a domain the flops are read in horizontal bands, east in one band and west in the next, and the string is
  cut into chains of equal length (992 or 993 flops for core_clk). For N flops spread over an area A, a band of
  height h gives a string of about A/h + N h/3, which is shortest at h = sqrt(3 A / N). For the 8,934 core_clk
  flops over the 24,000 um2 core that is 2.8 um, or about 1.9 um of wire per flop.
- ``SDFH`` has only ``QN``, so each flop feeds the next one's ``SI`` inverted. The last ``QN`` drives the scan output
  through a non-inverting buffer.
- A chain that would end on a synchronizer's first stage stops the run. With the synchronizers out of the chains this
  cannot happen, but the check stays in case the exclusion list changes.
- ``scan_en`` is buffered by the repair after placement, into a tree of about 550 buffers over 12 levels (see
  Results).

The chain order is written to ``build/layout/scan_chains.tsv`` for the scan shift simulation. It has one line for each
flop, in shift order from the scan input.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``chain``
     - chain number, as in ``scan_in[chain]`` and ``scan_out[chain]``
   * - ``position``
     - 0 for the flop whose ``SI`` is the scan input, counting up towards the scan output
   * - ``instance``
     - flat instance name in the netlist, without escape characters
   * - ``clock``
     - the clock port of the chain

Clock trees
-----------

The core_clk pin sits in the middle of the south edge, over the pair of link banks 2 and 3. A planned trunk of two
``BUFx12f`` (SLVT) buffers runs straight north from it:

- the first buffer stands 2 um north of the macro under the pin, because the stretch across the macro can only be
  routed above M4,
- the second stands beside the clock gates at the die centre, and its net (``core_clk_trunk``) feeds the four
  regional gates, the axi_clk divider gate and the ungated branch.

The five gates are placed before global placement (``PRE_GLOBAL_PLACE_TCL``, ``flow/clock_gates.tcl``), queues and
scheduler 6 um west of the centre, shaper and fetch 4 um east of it and the divider between them. They are held FIRM
while the placer runs, so that their enable logic is drawn to the centre, and released for legalization. The tree
builder adds a root buffer at the pin.

The trees are built from the clock ports through the trunk (``PRE_CTS_TCL``, ``flow/clock_trunk.tcl``). The branches
behind the gates are then balanced against the ungated branch, and the trunk buffers are kept as placed. Trees use
SLVT buffers from ``BUFx4`` to ``BUFx16f``. The tree builder is held to 60 ps of skew, which leaves 20 ps of the
80 ps limit for routing. Clock nets are estimated on M5 (``set_wire_rc -clock -layer M5`` in ``flow/layer_rc.tcl``)
and routed on M4 and above.

The tree builder clocked the SRAMs on a branch of their own, about 140 ps ahead of the registers. Their clock pins are
therefore taken off before the tree is built. Afterwards (``POST_CTS_TCL``, ``flow/cts_post.tcl``) each macro gets a
leaf buffer of its own (``MACRO_CLOCK_BUFFER``, a ``BUFx12f``), fed from the net of the nearest register leaf driver
and placed beside that driver. A copy of the nearest driver was used at first, and where that was a ``BUFx4`` it
clocked the GATE queue 55 ps after the registers of its branch (specification, section Clock tree). Hanging the macros straight on the nearest leaf nets put them up to 80 ps late, because of the long wire to the
macro pin. The SLVT buffers and the separate macro leaves together took the core_clk insertion delay from 353 ps to
281 ps on the same netlist.

``POST_CTS_TCL`` then sets ``::clock_tree_built``, reads ``constraints/func.sdc`` again so that the port budgets count
from the mean clock arrival, propagates the clocks and repairs setup and hold (20 ps hold margin) before
legalization.

``scripts/trunk_report.tcl`` checks the trees on a saved stage, once at the slow and once at the fast corner, each
in a session of its own. For each sink (a register or macro clock pin) it takes the late arrival of the rising clock
edge, and groups the sinks by the regional gate that they lie behind, also where a unit's own clock gate follows it.
It reports the arrival at each gate's clock pin and output, the earliest, mean and latest sink of each branch with
their names, the skew within and across branches, and for each domain the insertion delay (latest sink) and the skew
(latest minus earliest sink). It exits with 1 when a domain misses a limit at the slow corner or a figure cannot be
read. The specification (section Clock tree) sets the report's figures against the budget, and
``runs/trunk_report.txt`` holds the report of the release run.

.. list-table::
   :header-rows: 1

   * - Limit, slow corner
     - Value
   * - Insertion delay, core_clk, tx0_clk, tx1_clk, ref_clk
     - 350 ps
   * - Insertion delay, axi_clk
     - 420 ps
   * - Skew in each domain
     - 80 ps

``TRUNK_MAX_LATENCY``, ``TRUNK_MAX_LATENCY_AXI`` and ``TRUNK_MAX_SKEW`` override the limits. With
``TRUNK_MAX_SKEW=40`` the report fails on core_clk (53 ps) and exits with 1, and a tree built with LVT buffers and
the macros on the nearest leaves failed on its own (353 ps of insertion delay).

Routing and GDS
---------------

Signals route on M2 to M7 (M1 carries the cell pins), clock nets on M4 to M7, and M8 and M9 hold only the grid. We
judge a run at global route and start detailed routing only with no overflow on the real tracks and timing nearly
met. Antennas are checked and repaired after global and detailed routing, though the ASAP7 technology LEF has no
antenna rules. Filler and decap cells close the rows after routing. The platform has no density fill rules, so
``6_1_fill`` is only a copy of the database before the final report, and ``make gds`` takes it from the ECO.

The fakeregfile pins are 24 nm squares on M4 at the macro edge, and a quarter of them lie in line with a supply bar
that begins 24 nm inside the macro. The router first reached them with a via from the M5 track at the pin edge,
whose M4 patch reached the bar, and left 52 to 112 shorts and spacing markers along the head table. Before global
routing ``flow/route_pre.tcl`` therefore closes M5 over each fakeregfile pin edge, from 24 nm outside the macro to
60 nm inside, and the router reaches the pins on their own M4 tracks. The final report drops these obstructions from
the final DEF.

The final report writes ``6_final.def``, ``6_final.v`` and ``6_final.spef`` (from the extraction rules), and KLayout
merges the cell layouts into ``6_final.gds``. The kit's fakeram and fakeregfile macros have no layout, so they stay
empty cells in the GDS (``GDS_ALLOW_EMPTY = fake.*``). ``make picture`` draws the final DEF without the supply nets
into ``build/layout/harwich_dss.png``.

Post-route ECO
--------------

The routed layout met timing but left hold slack under the 20 ps margin that the repairs before routing aim for.
``flow/eco.tcl`` repairs the routed database and reroutes only what it changed. It runs through the stock flow's
``run`` target, reads ``5_route.odb`` and writes ``5_4_eco.odb``, its DEF and the report ``5_4_eco.rpt``, which
lists every cell added, resized, removed or moved, every net rerouted and the worst setup and hold slack of each mode
and corner before and after.

The session times both modes at both corners, four scenes in all. The routed nets are extracted with the platform's
rules, and every scene reads the SPEF for itself. The platform has one set of rules, so the corners differ in their
libraries alone. Both SDC files are read with the tree marked as built, so that port budgets count from a register
near the mean clock arrival. The constraints choose that register over every scene in the session, so they are read
while only the fast scenes exist and the slow scenes are added after. Port setup at the slow corner thus counts from
the register chosen at the fast corner.

The steps are:

- remove the fillers and open an incremental global route,
- repair slew and capacitance, then setup to ``SETUP_SLACK_MARGIN``, then hold on the endpoints under
  ``HOLD_SLACK_MARGIN`` alone, aiming 2 ps past it because the routed wires came out a little slower than the
  repair's estimate,
- legalize the new and resized cells with every other cell locked,
- destroy the wires of each net whose pins changed net, moved or changed master, close the incremental global route
  and route in detail,
- place the fillers again, connect the supplies and extract again for the slack after.

The stage fails when the router's violation report lists a violation, a net stays unrouted, an antenna violation is
found, a setup or hold check ends under its margin and worse than it began, or there are more slew, capacitance or
fanout misses than before. A check that keeps its margin may lose a little to the new wires around it.
``DETAILED_ROUTE_ARGS`` of the stock flow replaces the router's default arguments. With arguments that stop the
router after one second, the stage failed on 201 violations.

.. list-table:: ECO settings in ``flow/config.mk``
   :header-rows: 1

   * - Variable
     - Value
     - Use
   * - ``SHIFT_SDC``
     - ``constraints/shift.sdc``
     - constraints of the shift mode
   * - ``ECO_HOLD_ARGS``
     - set in ``tools/tools.mk``
     - further options of the hold repair, which keep it to the endpoints under the margin and aim 2 ps past it
   * - ``ECO_FORWARDED_CLOCKS``
     - ``axi_clk_out``
     - output ports of forwarded clocks, which the ECO neither pads nor judges, and which sign-off times

The final stage reads the ECO's database. The stock final stage copies ``5_route.odb`` to ``6_1_fill.odb`` and
reports from that, so ``make gds`` copies ``5_4_eco.odb`` there instead and runs the rest of the stock final stage and
the GDS merge. ``5_route.odb`` thus stays the router's own result, and the ECO can be redone from it.

The session reads hold at the outputs more pessimistically than sign-off. On the same routed layout it put the output
hold of ``axi_clk_out`` in shift at -7.9 ps, where sign-off had +10.6 ps, and that of ``desc_ready`` at 14.1 ps
against 37.5 ps. The register that the port budgets count from differs between the two, and the session's required
time at an output takes the late arrival at that register. The ECO therefore pads the outputs more than sign-off
would ask.

``axi_clk_out`` is not padded. The chip's AXI master runs on it, and the AXI budgets count from the mean axi_clk
arrival at the AXI registers, so its pin must stay within 30 ps of that mean (section Constraints). The first ECO run
(E1) put three buffers in front of it for its output hold in shift, which moved the pin to 89 ps after the mean at SS
and 48 ps at FF (run E2, ``scripts/forwarded_clock.tcl``). Its output hold in shift therefore keeps what routing left,
+10.6 ps in sign-off, which meets the limit but not the flow's own 20 ps margin. ``desc_ready`` stays at 14.1 ps in the session, under the margin, because its setup at the slow corner
reads only 20.6 ps there and a hold buffer would take more than that. At some inputs and macro pins the session reads
hold about 2 ps better than sign-off, so sign-off's worst hold after the ECO was 18.1 ps (``axi_wdata[7]`` in shift),
where the session read 20.1 ps.

Functional ECO of release 1.1
-----------------------------

Release 1.1 adds the underrun counters (specification, section Underrun counters) as a functional ECO on the routed
database of release 1.0, so that the chip keeps the block's pins, outline and nearly all of its layout. ``eco/eco.mk``
holds the stages, each redone when the content of its inputs changes. The counts below are those of runs S8 and S9,
which built the same final DEF (sha256 1942e96a...):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - base
     - ``make gds`` rebuilds release 1.0 from the released ``rtl/``, ``constraints/`` and ``flow/``; the stage fails
       unless the final DEF has release 1.0's SHA-256 (b0b9cef7...206a0b). The 1.1 changes never touch these folders,
       so the rebuilt start is release 1.0's layout and ``[frozen]`` compares against it.
   * - copy
     - ``eco/patches/*.patch`` apply in name order to a copy of ``rtl/``, ``tb/``, ``constraints/`` and ``tests/`` in
       ``build/eco/src``: the RTL (10), the shift constraints (20) and the bench (25, 30). No patch may change
       ``func.sdc``, which synthesis reads as released.
   * - synthesis
     - The base rules synthesize the copy into ``build/eco/synth`` (``files.synth`` of the 1.1 configuration).
   * - plan
     - ``eco/patch_plan.py`` compares the 1.0 and 1.1 netlists endpoint by endpoint (register data and reset pins,
       clock gate enables, macro inputs, outputs, and the clock of each register), on 32,768 random values of the
       cut points that both share; an endpoint whose cone reaches a register that 1.0 lacks differs whatever the
       values. 114 endpoints differ: the 80 new registers, the 32 read data bits and the error bit of the register
       response, and the enable of the counters' clock gate. The plan copies each one's whole cone, down to registers,
       ports and cells that both netlists instantiate by name (the reset test muxes).
   * - patch
     - ``eco/eco_patch.tcl`` puts the cones and flops into the routed database, moves the changed endpoints to them and
       removes the logic left without loads (333 cells). New flops hang on new leaf buffers, each a copy of the nearest
       leaf buffer of their clock or clock gate and fed from the same net, at most 16 flops each; a flop alone takes
       the nearest leaf net. Scan flops join the shortest chains of their clock after the nearest member, taking the
       net that fed the next member's SI (behind its hold buffers); synchronizer stages stay out. Fill is taken out,
       every start cell is locked, and the legalizer places only the new cells near the mean place of their
       neighbours. The stage fails if a start cell moved.
   * - equivalence
     - The placed netlist is proved equal to the 1.1 netlist before any routing (``tools/eco.mk``).
   * - route
     - ``eco/eco_route.tcl`` routes the touched nets again in the global router's incremental mode and the detailed
       router, and fails on router violations, unrouted nets or antenna violations. The nets with M5 within 0.4 um of
       the east edge (``eco/edge_clearance.py`` on the 1.0 DEF; tx0_clk, tx1_clk and 16 channel outputs) are routed
       again with M5 blocked there; the blockage is removed after routing.
   * - timing
     - ``eco/eco_measure.tcl`` times each mode at SS and FF in a session of its own, with the kit's views of that
       corner, OpenROAD's extraction and the mode's constraints, so that every port budget counts from the register
       that sign-off's session picks at that corner. It writes those constraints with the registers named, and every
       endpoint's slack.
   * - repair
     - ``eco/eco_repair.tcl`` repairs design rules, setup (20 ps past zero) and hold (20 ps margin) in both modes at
       both corners with those constraints. Every start cell is locked and marked not to be touched, so the repair
       sizes, buffers and rebuilds only new cells and buffers the nets between start cells; the stage fails if a start
       cell moved, changed size or went. The nets it changed are routed again incrementally, and fill closes the rows.
   * - final
     - The stock flow's final report and GDS merge, as for the base, into ``build/eco/layout``.

``make eco-frozen-config`` writes ``eco/frozen.toml`` from the reports: the ``[frozen]`` table with release 1.0's final
DEF as start, keeping ports, pins, pin order, outline and placement, an ``except`` list of exactly the 333 cells that the
patch removes, and goals on the ECO's figures (no cell moved, at most the cells removed, and ceilings on cells added and
nets routed again a tenth above this ECO's counts). The sign-off command fails a rebuilt ECO that adds more or moves a
start cell.

The repair runs on the router's timer, which reads a port path whose both ends count from the same reference register
without the credit for their common clock path. On ``desc_ready`` (a feedthrough from ``desc_valid``) that costs about
24 ps at FF: the repair reads 13.8 ps of hold where ``eco/eco_measure.tcl`` and sign-off read 37.6 ps (run S9).
It is the cause of the 15 ps that the post-route ECO of release 1.0 reported for ``desc_ready``; the port reference
registers agree with sign-off's (``make eco-port-compare``).

East edge. The chip places four of these blocks, so the east edge may abut another block's west edge. In the 1.0
layout 18 nets ran on M5 within 0.4 um of that edge, ``tx0_clk`` for 30 um along it, and the router warned that
``tx1_clk`` had M4 within spacing of the edge (at the via to its M5 run). The 1.1 ECO routes those 18 nets again clear
of the edge on M5. M3 and M4 still come within 0.05 um of the edge at many channel outputs, where they reach their M4
pins from M2 through an M3 jog. For the next full layout: before global routing, block M3 and M5 in a 0.4 um strip
along every edge that may abut, leaving each pin's own M4 track open, and route the pins in from the west on M4.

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

``scripts/forwarded_clock.tcl`` reads the routed DEF with its SPEF and the func constraints at one corner, and gives
the rising edge of ``axi_clk_out`` at its pin against the mean arrival of axi_clk at its registers (FORWARD_DEF,
FORWARD_SPEF, FORWARD_SDC, FORWARD_CORNER and FORWARD_REPORT), and fails when they lie more than ``FORWARD_LIMIT``
(30 ps) apart. ``make forwarded-clock`` runs it at SS and FF on the final stage. On the layout before the post-route
ECO the pin lagged the mean by 26.3 ps at SS and 18.5 ps at FF, and on the release layout (run S7) by 25.1 ps and
17.6 ps, within the 30 ps that we allow before the AXI budgets would be taken from the forwarded clock instead. With
``FORWARD_LIMIT=10`` on the release layout it failed at both corners, as it should. The rule
for the chip's AXI master is in the interface note, section AXI4-Lite port.

In shift, ``test_mode`` is 1 by case analysis and ``scan_en`` is free, so the capture cycle is timed together with
the shift (specification, section Modes). Every port has 3000 ps each way.

``scripts/exception_table.py`` counts what each exception covers on the routed layout:

::

    python3 scripts/exception_table.py --def build/layout/final.def --out build/exceptions

It runs ``scripts/exception_count.tcl`` in one OpenROAD session per mode at SS, through ``scripts/read_layout.tcl``.
The kit's clock gate arcs carry a condition that the timer evaluates as false once ``SE`` is held at 1, which stops
every gated clock in test mode, so the sequential cells are read from a copy without it. The path exceptions are held back
while the SDC is read, and each is then asked for the endpoints of the paths that its own filter selects, at setup
and hold. A case analysis value counts the endpoints in its port's fan-out, timed from core_clk with the value lifted.
The run fails when a session ends with an error, when a report or count is missing or unreadable, when a path exception
covers no endpoint, and when a path exception covers a register-to-register endpoint launched and captured by the same
clock, unless that line is named with ``--proved``. With ``--figures`` it also fails unless its totals equal those of
a sign-off report. A figure from ``report.json`` must be equal, and one from a verdict listing's ``figures:`` line,
which holds five significant digits, must round to the digits printed there. It failed as expected on a copy of the
func constraints with a multicycle path inside core_clk (49 endpoints), on a mode whose SDC file is missing, and on
sign-off figures of 110,420 and ``1.1043e+05`` excepted endpoints for release 1.1 (``runs/r12_exception_count.rst``).

.. list-table:: Exceptions, with the endpoints each command covers
   :header-rows: 1

   * - Exception
     - Lines, func and shift
     - func
     - shift
     - Reason
   * - ``test_mode`` by case analysis, 0 in func and 1 in shift
     - 24, 14
     - 8,427
     - 8,427
     - the mode itself
   * - ``axi_clk`` generated on the divider gate output
     - 9
     -
     -
     - the divider is a clock gate, and the tree builder fails on a clock generated at a flop
   * - each reset port, max delay of one period of its domain (one shift period in shift), and no hold
     - 108 to 126, 79 and 80
     - 8, 6, 4, 4, 4
     - 8,418
     - asserted asynchronously and released through a synchronizer. In test mode the resets come from the ports and
       are changed only with the clocks stopped
   * - core_clk into tx0_clk, tx1_clk and ref_clk, max delay of 1250 ps (10000 ps in shift), and no hold
     - 131 and 132, 64 and 65
     - 1,456
     - 1,990
     - two-flop synchronizers and held data behind a synchronized handshake
   * - tx0_clk and tx1_clk into core_clk (with ref_clk in shift), max delay of 1250 ps (10000 ps), and no hold
     - 135 and 136, 68 and 69
     - 18
     - 3,554
     - as above. In test mode the channel reset ports drive the core's copies directly, which gives about 3,450 of
       the shift endpoints
   * - ref_clk into core_clk, max delay of 1250 ps, and no hold
     - 139 and 140
     - 66
     -
     - as above
   * - ref_clk into tx0_clk and tx1_clk, max delay of 2560 ps (10000 ps), and no hold
     - 143 and 144, 72 and 73
     - 130
     - 130
     - as above
   * - FIFO write pointers, read pointers and MPCP time into their first synchronizer stage, max delay of 600 ps
     - 149, 150, 151
     - 14, 14, 96
     -
     - Gray buses, where 600 ps plus 80 ps of launch and 80 ps of capture skew keeps the bit-to-bit skew under 1.0 ns

Each count in a row with two commands holds for each of them. Line numbers are those of ``constraints/func.sdc``
and ``constraints/shift.sdc``. The generated clock removes no path and is not counted. The SDC files have no
multicycle path, no clock groups, no disabled arc and no other case analysis.

With ``scan_en`` still held at 1 in shift, the script gave 32 exceptions, 29,450 excepted endpoints and 53,890 timed
endpoints, exactly the totals of sign-off run S4. With ``scan_en`` free the totals are 31, 31,700 and 63,950, the
same as the sign-off timing checks give on these constraints. The
case analysis on ``scan_en`` is gone, the capture paths add 10,060 timed endpoints in shift, and the core_clk
crossings in shift grow from 865 to 1,990 endpoints with the ``SE`` pins of the tx0_clk, tx1_clk and ref_clk flops,
which ``scan_en`` reaches with its delay on core_clk. These 1,125 pins therefore have no hold check, until release
1.1 (Shift constraints for release 1.1, below). In a trial with
``scan_en`` timed against each chain's own clock as well, they met hold at FF by +60 ps at the least, but the added
delays put 19,842 more endpoints under the crossing exceptions, so they were not kept.

No path exception in func covers a register-to-register path inside one clock. The reset exceptions start at ports,
the crossings and the Gray buses join asynchronous clocks, and the case analysis on ``test_mode`` cuts only the paths
from ``test_mode`` itself and from the reset ports through the test inputs of the reset bypass cells. No exception
therefore needs a proof or a bench assertion.

Shift constraints for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 changes to the constraints are kept as patches in ``eco/patches/``, and ``constraints/`` stays as
released. ``make eco-src`` applies them in name order to a copy in ``build/eco/src/constraints/`` (section Functional
ECO of release 1.1).

``eco/patches/20-shift-scan-en.patch`` gives ``scan_en`` the shift budget of the other scan ports (3000 ps max, 0
min, at the clock's mean arrival) against tx0_clk, tx1_clk and ref_clk, added to its core_clk budget. The SE pins of
each domain are then timed for setup and hold against their own clock. Each added budget applies only at the flops of
its own clock, because the tester times ``scan_en`` against each clock at that clock's flops. Its paths into the other
three domains are bounded by one shift period with no hold check, as every crossing of the test mode is: one
``set_max_delay -ignore_clock_latency`` and one ``set_false_path -hold`` for each added budget. The core_clk budget
still reaches the other domains through the core_clk crossing, as before.

A first version cut those paths with plain false paths. The table and the counts below come from it. Sign-off's
``constrained`` check failed it in run S8, because a false path leaves a crossing without a bound (tx0_clk, tx1_clk
and ref_clk into the other domains, at 9,009, 494, 139 and 494 SE pins). The bounded form replaced it before run S9;
it covers the same endpoints.

.. list-table:: Exceptions added by the patch
   :header-rows: 1

   * - Exception
     - Lines, shift
     - Endpoints
     - Reason
   * - tx0_clk, tx1_clk and ref_clk budgets of ``scan_en`` into the other domains, false path (first version)
     - 74, 75, 76
     - 9,567, 9,567, 9,921
     - each budget is the tester's timing at the flops of its own clock only
   * - the same, bounded by one shift period and without hold check (``set_max_delay -ignore_clock_latency 10000``
       and ``set_false_path -hold``, version of run S9)
     - 74 to 79
     - the same endpoints
     - as above; bounded like every crossing of the test mode

We ran ``scripts/exception_table.py`` in shift on the release layout, on the base file and on the patched copy:

::

    python3 scripts/exception_table.py --def build/scan_en/layout/final.def --mode shift=constraints/shift.sdc \
        --out build/scan_en/exceptions_base --threads 2
    python3 scripts/exception_table.py --def build/scan_en/layout/final.def --root build/next \
        --mode shift=constraints/shift.sdc --out build/scan_en/exceptions_next --threads 2

(``build/next`` held the patched copy in that run; ``make eco-src`` now makes it in ``build/eco/src``.)

.. list-table:: Shift exceptions before and after the patch
   :header-rows: 1

   * - Exception
     - Base
     - Patched
   * - exceptions in shift
     - 9
     - 12
   * - ``test_mode`` by case analysis
     - 8,427
     - 8,427
   * - core_clk into tx0_clk, tx1_clk and ref_clk
     - 1,990
     - 1,990
   * - tx0_clk, tx1_clk and ref_clk into core_clk
     - 3,554
     - 12,489
   * - ref_clk into tx0_clk and tx1_clk
     - 130
     - 1,116
   * - reset ports
     - 8,418
     - 8,418
   * - timed endpoints
     - 31,958
     - 31,958

The count of exceptions grows by the three false paths only. The script counts what the filter of each exception
selects before the false paths are applied, so the two crossings into core_clk and into the channels grow by exactly
the SE pins that the new false paths take out again (8,935 core_clk pins, and 493 tx0_clk plus 493 tx1_clk pins).
Without them the crossings cover 3,554 and 130 endpoints, as before, and no other row changes. A budget of
``scan_en`` against a second clock always reaches the flops of the other domains, so the filter counts of the
crossings can't stay as they were without changing the crossings themselves. The same 19,842 endpoints are the ones
that the earlier trial without the false paths left under the crossings.

On the release 1.1 layout the table gives 37 exceptions and 110,424 excepted endpoints (3,524 in func and 106,900
in shift, with the bounded form of the patch), and 64,414 timed endpoints. Sign-off's exceptions check counts the
same, exception by exception and mode by mode. Its verdict line prints the count as ``1.1042e+05``, which was first
read as 110,420 endpoints. The two counts never differed (``runs/r12_exception_count.rst``).

The SE pins are checked by ``scripts/scan_en_check.tcl`` (Own sign-off scripts, section Scan enable timing). On the
release layout with the patched copy every SE pin has both checks against its own clock, and the worst hold slack is
55.1 ps (tx0_clk, FF). On the base file the 1,125 SE pins of tx0_clk (493), tx1_clk (493) and ref_clk (139) have
neither.

Hand-off views
--------------

``make views`` writes the block's views for chip integration to ``build/views/`` from the final layout. The
abstract, the netlist and the timing models come from the router's database, each timing model in a session of its
own at one corner. The constraints and the parasitics come from an OpenROAD session on the final DEF, as sign-off
reads the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``harwich_dss.odb``, ``harwich_dss.def``
     - routed database, copies of ``6_final.odb`` and the final DEF (the ``.odb`` opens only in the router)
     - the final report
   * - ``harwich_dss.gds``
     - layout
     - the GDS merge
   * - ``harwich_dss.lef``
     - abstract
     - ``flow/views.tcl``
   * - ``harwich_dss.v``
     - netlist
     - ``flow/views.tcl``
   * - ``harwich_dss_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
     - ``flow/views.tcl``, from the hand-off func constraints without ``set_driving_cell``
   * - ``harwich_dss.spef``
     - parasitics for every corner
     - ``flow/handoff_sdc.tcl``
   * - ``harwich_dss_func.sdc``, ``harwich_dss_shift.sdc``
     - hand-off constraints of both modes
     - ``flow/handoff_sdc.tcl``

Constraints
~~~~~~~~~~~

The committed SDC files take their port budgets from sign-off's ``at_mean_arrival``, which is sourced from the
build machine, so they can't be read anywhere else. ``flow/handoff_sdc.tcl`` reads each mode's SDC in the routed
layout after the tree, with the slow, typical and fast libraries loaded, and writes a copy that sources nothing.
Every ``{*}$..._outside`` budget is replaced by its clock and the reference pin that ``at_mean_arrival`` chose, so
the port delays are kept as a reference pin and not as numbers, and count from that register's clock pin at every
corner. Clocks, generated clocks, uncertainty, case analysis, drive, load, derates and every exception are copied
as written, with their comments, and ``set_propagated_clock [all_clocks]`` is added after the clocks. The first
lines name the script, the committed SDC and the DEF with its SHA-256. The script stops on a ``source`` of any
other file and on any budget call left in its output.

Sign-off reads one corner in each session, so its reference pin differs from corner to corner. On this layout every
clock counted from another register at SS than at FF, for example core_clk from ``u_shaper.hint_yellow[179]`` at SS
and from ``u_fetch.g_channel[1].queue_address_q[7][14]`` at FF. The hand-off pin is the one nearest the mean at all
three corners together, so that the block has one set of budgets. All of these registers lie near the mean, and
the read-back below differs from sign-off by at most 1.2 ps.

Parasitics
~~~~~~~~~~

Sign-off extracts its own parasitics with the kit's rules and via resistances. ``flow/handoff_sdc.tcl`` extracts the
same way, and its SPEF equals sign-off's but for the date line. The hand-off carries that SPEF, because it is the
one that the sign-off figures rest on. The router's extraction in the final report (``6_final.spef``) stays with the
layout results. Read back with it, the slack moved by up to 3.9 ps:

.. list-table:: Read-back minus sign-off, ps
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off SPEF
     - Hold, hand-off SPEF
     - Setup, ``6_final.spef``
     - Hold, ``6_final.spef``
   * - func, SS
     - +1.03
     - +0.43
     - -2.39
     - -3.95
   * - func, FF
     - 0.00
     - -1.07
     - -0.09
     - -3.84
   * - shift, SS
     - -1.09
     - -1.16
     - +0.81
     - -2.64
   * - shift, FF
     - -0.15
     - -0.12
     - +1.46
     - -1.29

Read-back
~~~~~~~~~

``make views`` ends with ``make views-readback``. ``scripts/views_readback.py`` starts one OpenSTA session for each
mode at SS, TT and FF, which reads the libraries, the hand-off netlist, SPEF and SDC alone. At SS and FF it compares
the worst setup and hold slack with the figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of
a sign-off report. At TT it compares them with a fresh session on ``READBACK_DEF`` under the committed constraints,
and with the report's TT figure where there is one (note Own sign-off scripts, section Read-back at TT). The worst slack is OpenSTA's over every late check (setup, recovery, outputs, path delays) and every early
check, which is what these figures hold. The check fails when a figure differs by more than 3 ps, when a figure or a
session is missing, or when the report was made on another final DEF (its SHA-256 against the one in the hand-off
SDC). It also loads each timing model and fails unless the model has clock-to-output, setup and hold arcs.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``READBACK_REPORT``
     - ``build/signoff/harwich_dss/report.json``, the report of a whole sign-off run
   * - ``READBACK_TOLERANCE``
     - 3 ps
   * - ``READBACK_SPEF``
     - the views' SPEF
   * - ``READBACK_DEF``
     - the final DEF, read by the fresh sessions at TT

The tolerance is about twice the largest difference that one reference pin for each clock gives. The hand-off
constraints take, for each clock's port budgets, the register clock pin nearest the mean arrival over all three
corners, and sign-off the one nearest the mean at each corner. On layout N9 (release 1.4) they differ in shift mode
at SS: the hand-off's ``u_decision.u_llid_state.channels_q[142]`` is clocked at 251.09 ps late and 212.47 ps early,
sign-off's ``u_shaper.u_llid_pipe.compute_config_q[92]`` at 252.54 and 211.29 ps. The read-back of shift at SS
differs from sign-off by exactly these 1.45 ps (setup, on ``axi_awready``) and 1.17 ps (hold, on ``axi_clk_out``),
whose budgets count from that pin (run S31); every other mode and corner is within 0.30 ps. The tolerance is
therefore 3 ps (4 ps for the grade, whose layout gave 3.2 ps; layout N8 gave 2.11 ps).

The kit's clock gates pass the clock only under a ``when`` condition on ``ENA`` and ``SE``, and the timer passes no
clock through a gate whose ``ENA`` or ``SE`` is held at 1. In shift mode, where ``test_mode`` holds ``SE`` at 1,
every gated register would then be untimed. The sessions therefore read run-time copies of the sequential libraries
(``build/kit_liberty/``) in which the ``GCLK`` arcs have no condition, as sign-off does. ``flow/kit_views.tcl``
gives these libraries and the kit's abstracts to every timing session outside the flow: the hand-off constraints, the
read-back, the forwarded clock check and the exception count. Chip integration needs the same change to time shift
mode with the kit's libraries.

On the final layout of this netlist the read-back passed against a whole sign-off run (``SIGNOFF PASS``) with the
differences of the hand-off SPEF in the table above, and each timing model loaded with 610 ports and 1,147 arc
sets (476 clock-to-output, 328 setup and 323 hold).

With ``READBACK_SPEF`` set to ``6_final.spef`` the read-back fails as it should:

.. code-block:: text

   FAIL func SS setup: 0.036496 ns read back, 0.038887 ns at sign-off
   FAIL func SS hold: 0.036874 ns read back, 0.040823 ns at sign-off
   FAIL func FF hold: 0.011197 ns read back, 0.015035 ns at sign-off
   FAIL shift SS hold: 0.019081 ns read back, 0.021720 ns at sign-off
   views_readback: FAIL

A typical timing model without its setup and hold arcs failed to load (``no 'setup' arcs``), and a report with a
removed figure and another DEF digest failed on both (``sign-off figure hold_slack_shift_FF_ns not
found`` and ``func constraints were written from layout c30a5585..., sign-off read 0000...``).

``make signoff`` builds the views before the sign-off command, so that its rebuilt check compares them, and runs the
read-back after it. The result is written to ``own_checks.txt`` as ``views-readback``, and a failure fails
``make signoff`` and is named there.

Committed views
~~~~~~~~~~~~~~~

``views/`` holds the abstract and the three timing models, and sign-off's rebuilt check holds them equal to the ones
just built (Liberty figures within 1%). Each file's first line names ``make views`` and ``flow/views.tcl``. The
layout will still change, so after every change of the final layout we run ``make views-renew``, which builds the
views and copies them into ``views/``, and commit them with the layout change.

The timing models leave out the path exceptions with ``-through`` or ``-to`` and the path delay bounds.
``make views-compare`` holds each model to the block's own timing, port by port, and the note Integration of
harwich_dss (section Timing models against the block) gives the result and which lost exceptions reach a port.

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

Placed timing was read first on the RTL with ``NUM_LLID`` = 240, at the slow corner with ideal clocks, scan flops,
clock gates, OCV and uncertainty. core_clk missed by 210 ps against the 62 ps (5% of the period) that placement may
miss by, and every other clock met with over 230 ps to spare. All four failing groups had RTL causes and were
handed back with their start and end registers:

.. list-table::
   :header-rows: 1

   * - End registers
     - Worst slack
     - Cause
   * - ``u_shaper.u_channel0/1.level_q`` (``dss_shaper_channel``)
     - -210 ps
     - refill add, compare with the burst and charge subtract in series, two 26-bit carry chains
   * - ``u_time_rx_core.time_q`` (``dss_time_rx``)
     - -168 ps
     - 32-bit Gray decode and base add in one cycle
   * - ``axi_arready``, ``axi_awready``, ``axi_wready`` from ``core_rst_n``
     - -329 ps
     - test-mode reset mux merged into an ``OA222``, so case analysis no longer cut the port leg, and a path bound
       of 1,250 ps with a 1,250 ps output delay
   * - ``u_gate_queue.ready_q`` from ``gate_req_valid``
     - -24 ps
     - count update adder between the late valid and the ready register

With those paths shortened the placed design meets timing, and the only core_clk miss at placement was
``desc_ready`` from ``desc_valid`` (-39 ps), which the repair after the tree closed.

The figures below come from one run of ``taskset -c 7-14 make gds``, then ``make picture`` and ``make trunk-report``
for ``4_cts`` and ``6_final``, with ``NUM_LLID`` = 240 and the RTL that has the reset bypass as a library cell and the
shaper's own bulk clock gate. SRAM figures rest on typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Value
   * - Synthesis
     - cells, registers
     - 51,265 and 10,351
   * - Placement
     - cells with taps and port buffers, utilization
     - 59,608, 55.6%
   * - Placement
     - worst setup slack, ideal clocks
     - +36.6 ps
   * - Scan
     - flops in chains, synchronizer flops left plain
     - 10,059 in 12 chains, 292
   * - Scan
     - ``scan_en`` tree
     - 559 buffers over 12 levels, at most 38 pins on one buffer
   * - Clock trees, after repair
     - worst setup and hold slack, placement parasitics
     - +25.8 ps and +7.6 ps, with 2,544 hold buffers
   * - Global route
     - overflow
     - none on the real tracks (2 gcell edges over the adjusted capacity, both with free tracks)
   * - Global route
     - worst setup and hold slack, total negative slack
     - +3.1 ps, +4.0 ps, 0
   * - Detailed route
     - DRC markers, antenna violations, signal wire
     - 0, 0, 413,468 um
   * - Final
     - cells without filler, decap and taps
     - 58,751, of which 380 clock and 3,089 hold buffers
   * - Final
     - cell area, utilization
     - 8,497 um2, 57.3%
   * - Final
     - SLVT share
     - 1,875 cells, 3.2% (at most 25%)

Timing on the final layout is read with the parasitics that the final report extracted, setup at the slow corner and
hold at the fast corner. One endpoint fails, by 0.02 ps: ``u_decision.u_queue_mgr.u_free_list.unclaimed_q[9]`` from
the port ``desc_valid``, through a 10-bit ripple count. The same path carries 73 ps of hold buffers for the fast
corner, so it is handed back as an RTL path.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Hold WNS
     - Setup TNS
   * - core_clk
     - -0.02 ps
     - +7.5 ps
     - -0.02 ps
   * - axi_clk
     - +98.3 ps
     - +4.8 ps (the forwarded ``axi_clk_out``)
     - 0
   * - tx0_clk
     - +87.5 ps
     - +19.5 ps
     - 0
   * - tx1_clk
     - +85.2 ps
     - +19.3 ps
     - 0
   * - ref_clk
     - +4,136.5 ps
     - +20.5 ps
     - 0

The trunk report on the tree stage (placement parasitics) and on the final layout (extracted) gives, at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Domain or gate
     - Gate clock pin, tree stage
     - Insertion, tree stage
     - Skew, tree stage
     - Gate clock pin, final
     - Insertion, final
     - Skew, final
   * - core_clk
     -
     - 303.4 ps
     - 53.0 ps
     -
     - 290.6 ps
     - 54.4 ps
   * - gate queues
     - 132.5 ps
     - 302.5 ps
     - 49.6 ps
     - 126.0 ps
     - 273.4 ps
     - 26.7 ps
   * - gate shaper
     - 75.5 ps
     - 303.4 ps
     - 51.0 ps
     - 71.9 ps
     - 290.6 ps
     - 44.7 ps
   * - gate sched
     - 136.9 ps
     - 257.5 ps
     - 6.7 ps
     - 130.5 ps
     - 249.7 ps
     - 7.7 ps
   * - gate fetch
     - 107.0 ps
     - 277.1 ps
     - 25.9 ps
     - 101.5 ps
     - 261.3 ps
     - 22.0 ps
   * - ungated branch
     -
     - 280.5 ps
     - 30.1 ps
     -
     - 267.9 ps
     - 31.7 ps
   * - axi_clk (divider gate)
     - 109.6 ps
     - 261.9 ps
     - 9.8 ps
     - 104.0 ps
     - 252.5 ps
     - 8.0 ps
   * - tx0_clk
     -
     - 163.5 ps
     - 19.8 ps
     -
     - 149.5 ps
     - 14.3 ps
   * - tx1_clk
     -
     - 176.8 ps
     - 33.8 ps
     -
     - 157.9 ps
     - 21.0 ps
   * - ref_clk
     -
     - 108.6 ps
     - 1.4 ps
     -
     - 100.7 ps
     - 1.7 ps

The first routes left shorts and spacing markers on M4 along the head table's pins, all within 0.1 um of its west
edge, for example ``Short net:_010492_ net:VSS (19.668, 97.536) - (19.704, 97.560) on M4``. The routed net showed a
``VIA45`` at the pin edge and an M4 patch out to 19.704 um, over the start of a supply bar. Each attempt below is a
full run, and the netlist changed between some of them with the RTL:

.. list-table::
   :header-rows: 1

   * - Attempt
     - DRC markers
   * - stock routing
     - 112
   * - cells kept 6 um from macro pin edges that face the core edge
     - 134
   * - M4 closed over the 0.1 um strips at the fakeregfile edges
     - 4,938, with unrouted nets
   * - vias kept inside M4 pins
     - 112
   * - west ports moved below the head and tail tables
     - 90
   * - placement density 0.58 in place of 0.65
     - 64
   * - M5 closed over the fakeregfile pin edges
     - 0

The M5 closure and the moved west ports are kept, and the density went back to 0.65.

The 1 GHz grade
---------------

Release 1.2 is a second speed grade, ``harwich_dss_1g``, with core_clk at 1.0 ns and axi_clk at 2.0 ns. It has
release 1.1's function in a layout of its own on release 1.1's outline, pins and macro plan, and its own sign-off
configuration (``signoff/harwich_dss_1g.toml``). Releases 1.0 and 1.1 keep their rules and digests.

Sources and rules
~~~~~~~~~~~~~~~~~

``grade_1g/grade.mk`` copies release 1.1's patched sources (``rtl``, ``constraints``, ``tests`` under
``build/eco/src``) to ``build/grade_1g/src`` and applies ``grade_1g/patches`` in name order. Each patch names the run
that showed its reason. The grade then runs the base rules of the Makefile with ``G1G_VARS``, which point them at its
build folder, RTL, constraints, flow settings (``grade_1g/config.mk``, which includes ``flow/config.mk`` and overrides
it) and sign-off configuration. For that the Makefile and ``tools/`` read the flow settings, the layout's and
synthesis's constraints and the sign-off configuration from variables (``FLOW_CONFIG``, ``FLOW_CONFIG_FILES``,
``LAYOUT_CONSTRAINTS``, ``SYNTH_CONSTRAINTS``, ``SIGNOFF_CONFIG``) whose defaults are the released files. Both
released layouts were rebuilt with their digests after that change. The grade copies no released script: its own
files are hooks that source the released ones where they add to them.

Constraints
~~~~~~~~~~~

Patch 50 is the grade's whole change to the functional constraints: the core_clk period, 3% setup uncertainty on
core_clk and axi_clk (30 and 60 ps), and the bounds of one core_clk or axi_clk period on the reset ports and the
crossings into and out of core_clk. The port budgets keep their absolute values, so a west input keeps about 400 ps
and a west output about 410 ps counted from the mean clock at the registers. The patch also holds ``scan_en`` at 0 by
case analysis, as the chip ties it in operation: timed as a 550 ps input, its tree to 10,136 SE pins missed by up to
114 ps after the clock tree (run P7's record), through crossing bounds that count its budget from a register 275 ps
into the tree. The shift constraints are release 1.1's and time every SE pin against its own chain's clock.

Vt plan
~~~~~~~

Release 1.0 closed at 1,227 ps with 91% RVT (run S7), and at SS LVT is about 19% faster than RVT on a NAND2 and
25% on a flop's clock-to-output. The grade therefore takes an LVT base and SLVT where the paths need it. Synthesis gets no RVT
cell (``G1G_SYNTH_DONT_USE``) and neither does the layout (``DONT_USE_CELLS`` in ``grade_1g/config.mk``). RVT stays
readable for the clock gates and test muxes that the RTL instantiates. The stock floorplan stage repairs timing with
Vt swaps before it sets the cells that may not be used, and it had turned 6,155 scan flops to RVT (run P2), so
``grade_1g/floorplan_pre.tcl`` sets that list first. The repair after placement picks SLVT where it pays: 14.7% of the
cells in run P6 and 8.1% in run P8, once the ``scan_en`` tree no longer had to be fast, against the limit of 25%.

Placement
~~~~~~~~~

``make g1g-placed-timing`` places the grade and reads setup at SS and hold at FF in both modes with
``scripts/placed_timing.tcl`` (ideal clocks, wires from placement, scan flops, clock gates, OCV derates and the
grade's uncertainty). It fails when setup at SS is worse than -50 ps, 5% of the core period, in either mode. The
paths from west inputs have about 400 ps, so logic after a late handshake must be short. Three needed the RTL, and
their patches hold the late signal to a final select (runs P2 to P6, ``runs/r12_grade_placement.rst``). Synthesis
merges two sums that a late signal selects into one adder carrying that signal, so such sums are marked ``keep``.

Placement and routing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the released stages with its own settings (``grade_1g/config.mk``). The tree and the hold repair add
about 16% to the placed cells, mostly hold buffers on the scan hops between LVT and SLVT flops, and with the placer's
routability target at the default of 1.0 global routing ended with 15 gcell edges one track over capacity, on M4 in
the LLID state region beside two core M5 straps. The placer therefore aims at 80% of the routing capacity
(``-routability_target_rc_metric 0.8``), and global routing ends with none (runs L2 and XC to XJ,
``runs/r12_grade_layout.rst``). ``make g1g-route-classes`` then reads setup at SS in func on the global routes, with
propagated clocks, for the path classes that set the placed timing, and fails on a class under 0 ps.

East edge strip
~~~~~~~~~~~~~~~

The chip runs wires along the block's east edge 0.1 um away. ``grade_1g/route_pre.tcl`` sources the released hook and
closes M2, M3, M5, M6, M7 and every cut layer over a 0.12 um strip, so that no via enclosure reaches the 0.1 um
either. M4 stays open. Its tracks there end at the edge, so only a pin's own wire can use them, and the router reaches
every channel pin by that wire in the pin's track. An M4 obstruction between the pins left 308 spacing markers
against those wires (run L1), and with it the router had found no access point once M3 and M5 were closed too (part
1). ``make g1g-east-edge`` (``scripts/east_edge.tcl``) reads the final DEF in OpenROAD with the kit's LEFs, as the
other layout checks do, and measures it layer by layer: signal and special wires and vias, every cell with its pin
and obstruction shapes, and fill. It fails on anything but the pins, vias inside a pin, and a pin's own M4 wire in its
track that reaches at most ``EAST_EDGE_STUB_REACH`` (0.016 um) beyond the pin. The verdict gives the count, reach and
area of those wires. No via of the kit fits inside these pins, which are release 1.1's and 0.084 um long, so that
wire cannot be avoided. Release 1.1 fails the check (``make release-1.1-east-edge``). A warning while the DEF is read
stops the check like an error, and ``make east-edge-test`` runs it on small DEFs with one fault each.

axi_clk_out in shift
~~~~~~~~~~~~~~~~~~~~

In shift, ``axi_clk_out`` is an output of core_clk with no hold budget, and its hold slack is its pin's arrival less
the mean core_clk arrival at the registers and 8 ps of uncertainty. The forwarded clock check in func holds the same
pin within 30 ps of the mean axi_clk arrival, and in release 1.1 the pin lies about 19 ps after it at FF, which gives
the +10.8 ps of shift hold (run S9). Delaying the pin alone to the 20 ps margin would take the forwarded clock past
30 ps at SS. The grade therefore delays the whole axi_clk branch. ``grade_1g/cts_post.tcl`` puts the buffers of
``AXI_CLOCK_DELAY_CELLS`` behind the divider gate once the tree is built, before the released repair. One LVT
``BUFx2`` moved the axi_clk mean from 1.5 ps before the core_clk mean to 9.0 ps after it at FF by the trunk report
(run L4), the plan's figure, but sign-off still read 15.9 ps of shift hold on the pin (run S17), because its
reference register for the shift budgets arrives 4.6 ps before the axi_clk mean at FF. A second, SLVT ``BUFx2``
puts the axi_clk mean 14.6 ps after the core_clk mean at FF and 35.2 ps at SS by the trunk report, and sign-off
reads 24.2 ps of hold on the pin at FF (runs XK, L6). The AXI budgets count from the axi_clk registers and do not
move, and the pin stays 19.4 ps (FF) to 28.8 ps (SS) after their mean, within the forwarded clock check's 30 ps. The
paths between core_clk and axi_clk registers take the skew in both modes, and the post-route ECO leaves no hold
endpoint under its margin.

CI
~~

``make ci`` runs the grade's lock, design, bench, coverage and mutants at 1.0 ns, the check of its case sets, the
bench at the wrong period and from random start states at 1.0 ns, the input-to-output check, the placement with its
floorplan check and the placed timing limit, the equivalence of the placed netlist, the early sign-off, the
committed abstract against release 1.1's with the comparison's bad copies, and the east edge check's own cases
(``g1g-ci``), and the same flow checks for release 1.3 (``r13-ci``). Release 1.0's flow left CI with it, since
``make signoff`` rebuilds release 1.0 and checks its digest. The steps of the four parts run four at a time after the
source copies and both syntheses are built, the two sign-off runs with mutants first, since they take 10 to 11
minutes each at four jobs and set the total. The floorplan check runs once, after placement, and the grade's second
bench build takes its objects from a compiler cache. ``make signoff`` signs off release 1.3 after rebuilding the
three released layouts with their digests; ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` sign
off the released layouts.

Release 1.3: the grade recovered
--------------------------------

Release 1.3 is the grade's next full layout: release 1.2's RTL, bench, constraints and synthesized netlist, with
less area and power and spare cells in its base layers for a later metal-only change. ``r13/r13.mk`` runs the base
rules with ``R13_VARS``, which are the grade's ``G1G_VARS`` with this release's build folder, flow settings
(``r13/config.mk``, which includes ``grade_1g/config.mk``) and sign-off configuration
(``signoff/harwich_dss_1g-1.3.toml``). Synthesis is shared with release 1.2, whose netlist has the same inputs.
``make release-1.2-check`` holds the rebuilt grade to layout L6's final DEF digest, and the release's own files are
hooks that source the grade's and the released ones.

Hold margin of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout L6 carries 11,327 hold buffers (888.0 um2), three quarters of them on scan hops, because the flow's repairs
aimed at a 20 ps hold margin that was never derived. The repairs of release 1.3 aim at 12 ps
(``HOLD_SLACK_MARGIN``), derived on L6 against its sign-off (``make hold-study``, run H1 against run S22,
``runs/r13_hold_study.rst``). The post-route session, built as ``flow/eco.tcl`` builds it, is compared with sign-off
at FF endpoint by endpoint, over the endpoints whose sign-off slack lies within 20 ps of the candidate margin, for each
pair of launch and capture clock in both modes. The candidate started at 20 ps and settled at 11.76 ps in two rounds.

.. list-table:: Optimism of the post-route session against sign-off at FF, window -8.2 to 31.8 ps (run H1 on L6)
   :header-rows: 1

   * - Mode
     - Launch > capture
     - Endpoints
     - Worst (ps)
     - Mean (ps)
     - axi_clk multi-corner, excluded (worst / mean, ps)
   * - func, shift
     - core_clk > core_clk
     - 8,941
     - +3.35
     - +0.43
     -
   * - func, shift
     - tx0_clk > tx0_clk, tx1_clk > tx1_clk
     - 568, 607
     - +1.50, +1.23
     - +0.39, +0.34
     -
   * - func, shift
     - ref_clk > ref_clk
     - 136
     - +1.09
     - +0.29
     -
   * - func, shift
     - axi_clk > axi_clk, one corner
     - 115
     - +1.64
     - +0.39
     - +1.64 / +0.39
   * - func, shift
     - axi_clk > core_clk, one corner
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
     - tx0_clk, tx1_clk > core_clk
     - 6, 2
     - +1.67, +1.54
     - +1.23, +1.39
     -
   * - func
     - input port > tx1_clk, input port > ref_clk
     - 1, 1
     - +3.71, +0.58
     - +3.71, +0.58
     -

Paths launched on axi_clk are read in a session with the fast corner alone, as sign-off reads them. A divided clock
can take the slow corner's latency up to its divider in a session with several corners, but on L6 the 343
axi_clk-launched endpoints read the same in both sessions to 0.001 ps, so the excluded column equals the one used.

.. list-table:: Hold margin of release 1.3
   :header-rows: 1

   * - Term
     - ps
   * - worst optimism of the post-route session at FF (func, input port > tx1_clk)
     - 3.71
   * - parasitics that change after the repair (the worst loss when L6's ECO rerouted its nets)
     - 2.05
   * - flat chip timing, where hold inside a block reads 4 to 6 ps worse than the block alone
     - 6.00
   * - margin
     - 11.76, set as 12

The same margin serves the repairs after the tree, after global routing and after detailed routing. The sign-off
goal on hold is +6 ps, the flat timing term, so an endpoint repaired to the margin keeps it after the other two terms.

Scan order by clock-tree leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan hop between flops under one leaf buffer sees almost no skew, while a hop between leaves sees the skew of both
branches. ``r13/scan_leaf_order.tcl`` runs after the tree is built and before the repair: it groups each clock's scan
flops by the cell that drives their clock pin, orders the leaves along a short path and the flops of a leaf likewise,
and cuts the string into that clock's chains of equal length, 9 on core_clk (the AXI domain included) and one each on
tx0_clk, tx1_clk and ref_clk. It rewires the SI pins and the scan outputs and writes the chain file again. The chains
then cross leaves 293 times against 2,809 as stitched by location, one fewer than the leaves of each clock, and at the
20 ps margin the repair after the tree inserted 9,180 hold buffers against L6's 10,456.

Hold cells
~~~~~~~~~~

The kit's hold buffers (HB1 to HB4) give more delay per area than ``BUFx2``, but the stock list of cells that may not
be used bars them with every weak cell (``*xp*``). Freed for the whole flow they took the place of 2,667 port and
repair buffers (trial XD). ``r13/hold_cells.tcl`` therefore splits the stock repair step, after the tree and after
global routing, into setup with them barred and hold with them free (``HOLD_CELLS``, the LVT cells). The hold repair
also resizes some input port buffers to them, which the hold buffer check counts. The post-route ECO keeps
``BUFx2``. The router reaches their pins with no violation, and DRC passes on the final layout.

Spare cells
~~~~~~~~~~~

``r13/spares.tcl`` runs after global placement, ahead of the released scan stitch. It places 38 groups of 15 LVT
cells (two ``INVx1``, an ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``, an
``OAI21x1``, an ``XOR2x1``, a tie-high, a tie-low and an ``SDFHx1``), 570 cells and 57.1 um2 in all, about 1% of the
standard cells. Each region of the clock sinks gets groups in proportion to its cells (queues 8, shaper 8, scheduler
6, fetch 8, ungated core logic 2, axi 1, tx0 2, tx1 2, ref 1), spread over its densest cells and put on free rows 2 um
clear of the east strip, the macro halos and the pin rows. Gate inputs and the flop's data input are tied to the
group's tie cells, and outputs are open. The gates, ties and tie nets are ``dont_touch``, so the repairs leave them,
while the flop is left free for the tree builder, which hangs it on its region's clock. The released stitch puts each
spare flop in a chain of its clock, so the chains keep their balance (1,004 or 1,005 flops on core_clk, 496, 496 and
140). ``make r13-spare-map`` writes the map of the groups from the final DEF and checks every spare's rows, keep-outs,
ties, open outputs, scan enable, chain and clock.

axi_clk branch
~~~~~~~~~~~~~~

The delay cells behind the axi_clk divider sit ahead of both ``axi_clk_out`` and the AXI registers, so they move the
pin's shift hold and leave its offset from the register mean unchanged (28.8 ps at SS on L6, limit 30 ps). At the
12 ps margin one LVT ``BUFx2`` is enough: it gives 15.8 ps of shift hold at FF by run H1's figures (run S17 read
15.9 ps on L5 with that branch), 3.8 ps above the margin. The offset does not depend on the branch, and on layout L7
it reached 29.8 ps at SS, 0.2 ps inside the limit, behind the port's ``BUFx3``. The pin takes its clock from an
axi_clk leaf through that buffer, so ``r13/cts_post.tcl`` upsizes it to ``BUFx6f`` after the tree and keeps it from
the repair (``FORWARD_CLOCK_BUFFER``). On layout L8 the pin lies 22.9 ps after the mean at SS (7.1 ps of room) and
17.1 ps at FF, and its shift hold at FF is +16.6 ps in sign-off, 4.6 ps above the margin.

Layout runs
~~~~~~~~~~~

Each idea was judged on a run to GDS from release 1.2's netlist, with the post-route ECO's report and, where it
decided something, sign-off's slack and power (``runs/r13_layout.rst``). The placer's routability target stays at
0.8: with the default target global routing ended its first pass with 19 tracks of overflow on 18 edges (run XR).

Release 1.4
-----------

Release 1.4 runs the released stages on the repaired RTL in ``rtl/`` with changes to the placement settings and to the
placement scripts (``runs/r14_repairs.rst``, layouts N1 to N9).

- The reset port copy, the flop that gates ``desc_ready``, ``gate_req_ready`` and ``fetch_rsp_ready``, is held FIRM
  at the west edge beside ``fetch_rsp_ready``'s pin through global placement (``flow/clock_gates.tcl``), so its clear
  path from ``core_rst_n`` does not cross the block behind the reset tree. ``make reset-paths`` times that path.
- Before the weak cells were freed (below), the netlist filled the locked outline to 56.9% at the floorplan, and with
  the stock placement density of 0.65 and the placer's default routability aim, global routing ended 566 tracks over
  its adjusted capacity on 540 gcell edges, around (46.7, 67.3) um in the LLID state region (layout N6). At a density
  of 0.60 and an aim of 80% of the routing capacity, as the 1 GHz grade already uses, 18 edges stay one track over,
  all beside the pin edges of the head and tail tables and the first link bank, and every one of them has free tracks.
  Detailed routing ends with no violation (layout N7).

- With that placement the tree put ``axi_clk_out`` 37.8 ps after the AXI registers' mean clock at SS behind its
  port buffer, a ``BUFx3`` (layout N7, limit 30 ps). ``flow/cts_post.tcl`` upsizes that buffer after the tree and
  keeps it from the repair (``FORWARD_CLOCK_BUFFER``): a ``BUFx6f`` gave 30.3 ps and a ``BUFx12f`` gives 27.9 ps at
  SS and 20.2 ps at FF (layout N8, routed setup +5.54 ps, 22 gcell edges one track over, all with free tracks).
- Synthesis may take the kit's weak cells (``*xp*``), which the platform's list bars for the whole flow; the flow's
  repairs keep that list (``tools/tools.mk``). The netlist then fills the outline to 52.5% at the floorplan
  (12,186.0 um2 with macros, 54,382 cells of which 39,421 weak), inside the planned 54% +- 2 (``runs/r14_area.rst``,
  run A5). With the same placement settings, layout N9 ends global routing with 15 gcell edges one track over the
  adjusted capacity, all beside the tail table's pin edge, and detailed routing with no violation; the flow reads
  setup +9.55 ps and hold +2.05 ps after the ECO, and 8,609.6 um2 of standard cells against N8's 9,461.2 um2.
  ``axi_clk_out`` lies 23.7 ps (SS) and 17.4 ps (FF) from the AXI registers' mean clock behind its ``BUFx12f``.

.. list-table:: Placement settings, each a run to GDS
   :header-rows: 1

   * - Run
     - Density, routability aim
     - Gcell edges over the adjusted capacity before detailed routing
     - Routed setup slack
   * - N6
     - 0.65, 1.0
     - 540 (566 tracks) after the first pass
     - +14.37 ps
   * - X1
     - 0.58, 1.0
     - 130
     - not read
   * - X2
     - 0.60, 1.0
     - 128
     - not read
   * - X3
     - 0.60, 0.9
     - 27
     - +18.89 ps
   * - X4
     - 0.65, 0.85
     - 17
     - +12.03 ps
   * - X5
     - 0.60, 0.85
     - 37
     - not read
   * - X6
     - 0.65, 0.8
     - 20
     - not read
   * - X7
     - 0.60, 0.8
     - 14
     - +18.88 ps
   * - X8
     - 0.65, 0.75
     - 12
     - +3.22 ps
   * - N7
     - 0.60, 0.8, with the reset copy behind stage 2
     - 18
     - +6.04 ps

Runs X1 to X8 were made on the netlist of commit 1e6bb71, before the reset copy moved behind the second stage. We
kept 0.60 and 0.8, the setting with the fewest edges over among those with more than 15 ps of slack. The edges that stay over lie
where wires cross the north-row tables on M6, and no placement setting removed them.

Open items
----------

- The ECO's scripts repeat code of the base: ``eco/eco_repair.tcl`` the snapshot and touched-net logic of
  ``flow/eco.tcl``, ``eco/eco_measure.tcl`` the reference-pin resolution of ``flow/handoff_sdc.tcl``, and
  ``eco/eco_patch.tcl`` and ``eco/eco_repair.tcl`` share a snapshot procedure. The base scripts stay as released, and
  the ECO's were left as release 1.1 ran them; a shared file belongs to the next full layout.
- In releases 1.0 and 1.1, ``axi_clk_out`` keeps the output hold that routing left in shift (+11 ps in sign-off),
  under the flow's own 20 ps margin, because padding it would move the forwarded clock away from the AXI data
  (section Post-route ECO). The grade delays its axi_clk branch instead (section The 1 GHz grade).
- In release 1.0's post-route ECO session ``desc_ready`` read 15 ps of hold at FF, under the 20 ps margin. The cause
  is the router's timer, which gives no credit for the common clock path of two port budgets on one reference
  register (section Functional ECO of release 1.1); sign-off and ``eco/eco_measure.tcl`` read 37.6 ps.
- The timing models leave out the path exceptions with ``-through`` or ``-to``, so they can be tighter than the block.
- The gate-level ``order`` failure on layout E2 was the bench's (testbench note): release 1.1's bench has the fix.
- Power and static drop rest on fixed macro powers and on activity from runs without cell delays, so they are
  estimates. Every slack through an SRAM rests on its typical-only view.
- Release 1.0 routes ``tx0_clk``, ``tx1_clk`` and 16 channel outputs on M5 within 0.4 um of the east edge; release 1.1
  routes them clear. M3 jogs to the M4 pins of the channel outputs remain within 0.05 um of the edge in both; the
  chip keeps the spacing given in the integration notes. The 1 GHz grade keeps a 0.1 um strip clear of all but the
  pins and each pin's own M4 wire (section The 1 GHz grade).
- Release 1.2's layout holds 11,327 hold buffers, most of them on scan hops, which the underived 20 ps hold margin of
  the repair after the tree asks for (run L6). Release 1.3 has 1,565 hold cells at the derived 12 ps (layout L8).
- Release 1.3's power at TT is 103.42 mW against its goal of 103.0 mW (layout L8). The hold cells drew too little
  power for their recovery to reach it, and the rest of the standard cells' power is at the flops' clock pins and in
  the clock tree (section Release 1.3: the grade recovered, and ``runs/r13_layout.rst``).
- The hold cells replace ``BUFx2`` only in the repairs after the tree and after global routing. The post-route ECO
  (``flow/eco.tcl``, released) keeps ``BUFx2``, 72 cells on L8.
- Only one spare group and two cell types were wired by the trial metal-only change, and the spare flop was not
  used (runs M1 and M2).
- Release 1.3 repeats code: ``make signoff-1.3`` has the recipe shape of ``make signoff-1.2``, ``r13/ci.mk`` the
  step shape of ``g1g-ci``, ``scripts/hold_study.tcl`` the scene set-up of ``flow/eco.tcl`` (it must time as that
  session does), ``r13/scan_leaf_order.tcl`` the rewiring of ``flow/scan_stitch.tcl``, and ``r13/metal_trial.tcl``
  the snapshot and wire removal of ``flow/eco.tcl`` and ``eco/eco_route.tcl``. The released scripts stay as they
  are, since the released digests rest on them.
- Release 1.2 repeats code: the one-line stage targets of ``grade_1g/grade.mk`` and its check loop, which has the
  shape of ``eco/eco.mk``'s, and the argument set of ``scripts/figure_change.py`` in ``scripts/model_arc_change.py``.
  They were left as signed off in run S22.
