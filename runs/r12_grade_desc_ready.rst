1 GHz grade: descriptor ready without an input path (D1, D2, D3)
=================================================================

Release 1.1 pulls ``desc_ready`` low in the same cycle as ``desc_valid`` rises while the queues clock gate is closed,
through the term ``awake || !desc_valid`` in the queue manager. Its slow timing model gives that arc 95.5 ps. In the
1 GHz grade (``harwich_dss_1g``, release 1.2) the west ports keep their budgets, so a path from a west input to a west
output has 1,000 - 550 - 500 - 30 = -80 ps before any logic and the arc fails by 175 ps. It is the path of -214.6 ps
at SS in placed run P5. ``grade_1g/patches/40-desc-ready.patch`` makes ``desc_ready`` wait for ``awake``, so it reads
no input.

The runs below used the files of commit 6d4d447. The grade's sources are those of ``make g1g-src``, release 1.1's copy
with patches 40, 45, 46 and 50.

Input-to-output paths (D1)
--------------------------

Three netlists were timed in OpenSTA without clocks at SS, with ``test_mode`` at 0:

- the grade's, from its own synthesis rule (1.0 ns constraints and its Vt plan),
- the grade's RTL by the base synthesis rule, with the 1.25 ns constraints,
- release 1.1's, from ``make eco-synth``, as the bad input.

::

    make g1g-synth SYNTH_THREADS=4
    make BUILD=build/g1g RTL_FILES="$(ls build/grade_1g/src/rtl/*.sv)" SYNTH_THREADS=4 synth
    make eco-synth SYNTH_THREADS=4
    make build/kit_liberty/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_SS_nldm_220123.lib
    PORT_PATHS_NETLIST=build/grade_1g/synth/harwich_dss.v KIT_LIBERTY_DIR=build/kit_liberty FLOW_HOME=/opt/orfs/flow \
        sta -no_init -exit grade_1g/port_paths.tcl

Release 1.1's netlist fails the check as it should::

    port_paths: func core_clk -> axi_clk_out 456.7 ps (forwarded clock, through ICGx2_ASAP7_75t_R)
    port_paths: func desc_valid -> desc_ready 182.2 ps, no register (through AO221x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R)
    port_paths: FAIL (1 input-to-output paths without a register besides the forwarded clock)

Both netlists of the grade pass, with the forwarded clock alone (463.6 ps from the grade's rule, 456.7 ps from the
base rule)::

    port_paths: func core_clk -> axi_clk_out 463.6 ps (forwarded clock, through ICGx2_ASAP7_75t_R)
    port_paths: PASS (no input-to-output path without a register besides core_clk -> axi_clk_out)

``make g1g-port-paths``, added after these runs, does the same on the grade's netlist. It passes, and it fails on a
copy made without patch 40 (``desc_valid -> desc_ready 129.3 ps, no register``).

All three netlists also show the same 15 pairs that only an asynchronous clear opens, and the same 15 with
``test_mode`` at 1, which the check lists without failing. ``core_rst_n`` reaches ``desc_ready``, ``gate_req_ready``,
``fetch_rsp_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready``, and ``axi_rst_n`` reaches the three AXI
readies, ``axi_bvalid``, ``axi_bresp``, ``axi_rvalid`` and ``axi_rresp``, through the clear of their reset
synchronizers (162 to 247 ps in the grade's netlist) or through the reset bypass muxes in test mode. Delays here have
no wires, and the forwarded clock is one ICG driving 10 fF without a buffer, which is why it reads about 460 ps
against 274.4 ps in release 1.1's slow model.

Descriptor edges and the bench (D2)
-----------------------------------

The twelve cases of release 1.1's bench ran on both RTL copies at each period, with ``grade_1g/ready_probe.sv``
bound in::

    FLOW_HOME=/opt/orfs/flow tools/bench_probe.sh build/grade_1g/src/rtl build/eco/src/tb 1.25 \
        build/g1g/runs/g1g_1p25 grade_1g/ready_probe.sv

.. list-table:: Bench cases passed
   :header-rows: 1

   * - RTL
     - 1.25 ns
     - 1.0 ns
   * - release 1.1
     - 12 of 12
     - 11 of 12 (``shaping``)
   * - 1 GHz grade
     - 11 of 12 (``latency``)
     - 10 of 12 (``shaping``, ``latency``)

Apart from ``latency``, the bench's output of every case is the same for both copies at each period, so every
descriptor is taken at the same edge. The probe counts each offer from the first edge that samples ``desc_valid``
high (edge 1) to the edge that takes it.

.. list-table:: Edge at which a descriptor is taken, both copies alike
   :header-rows: 1

   * - Case
     - 1.25 ns
     - 1.0 ns
   * - after a core reset, ``desc_valid`` held across the release
     - 259th edge after ``core_rst_n`` rises (4 of 4)
     - 259th (4 of 4)
   * - offered with the queues clock gate closed
     - edge 3 (153 of 153)
     - edge 3 (289 of 289)
   * - offered with the gate open, not right after a transfer
     - edge 1 to 3 (4,440, 43 and 6)
     - edge 1 to 3 (3,981, 60 and 29)
   * - offered at the edge after a transfer (back to back)
     - edge 1 to 4 (85, 56, 79 and 2,016), and one at 2,147 with the store full
     - edge 1 to 4 (76, 58, 57 and 2,021), and one at 2,155 with the store full

Only the ready level while ``desc_valid`` is low differs:

.. list-table:: ``desc_ready`` with ``desc_valid`` low
   :header-rows: 1

   * - Case
     - Release 1.1
     - 1 GHz grade
   * - after a core reset
     - high from the 259th edge until a descriptor is offered
     - high at the 259th to 263rd edge, then low until a descriptor is offered
   * - edges with ready high, all cases at 1.25 ns
     - 338,288 of 346,075
     - 208,906 of 350,071

In the ``idle`` case with ``test_mode`` at 1 the resets come straight from the ports, and ready rises at the 257th edge
in both copies.

The grade fails one check of release 1.1's bench, which holds release 1.1's ready with ``desc_valid`` low:
``harwich_dss_tb.sv`` line 593 (of the copy in ``build/eco/src/tb``), ``desc_ready never rose after the core reset``,
in ``wait_initialised`` (lines 584 to 599). ``run_latency`` calls it at line 1462 about 1.1 us after the release, once
the reset values have been read, when the grade's ready has already fallen. The other checks on the first ready edge
pass on the grade because its ready also rises at the 259th edge: the scoreboard's ready within 261 cycles
(``tb_scoreboard.sv`` lines 103 to 106) and the first transfer at the 259th edge (``tb_reset_timing.sv`` lines 348 and
478).

``shaping`` fails at 1.0 ns on both copies with the same two checks (``scenario 4 check 0 of 60: measured 15744,
expected 18048 +/- 942`` and ``scenario 7 check 0 of 90: measured 63040, expected 78784 +/- 1834``). Its expected
counts come from the reference model's cases, which the model makes with a 1.25 ns core period (``CORE_NS``), so this
failure does not bear on the change.

Random start states (D3)
------------------------

``scripts/seed_sweep.sh -j 4 -s 1:5 -d grade_1g/design.json -f build/eco/src/tb/bench_copy.f`` ran 60 cases on the
grade: 54 passed. The five ``latency`` runs fail on the check above. ``reset_core`` seed 4 fails on a GATE (``channel 1
GATE for LLID 7 bytes 0 to 7: txd d4f5010000c28001 txc 00, expected txd 0000010000c28001 txc 00``), and it fails in the
same way on release 1.1's RTL (``reset_core`` and ``latency``, seeds 1 to 5, where only that run failed), so it does not
come from the change. The sweep in ``make ci`` runs seeds 1 to 3.

Not checked
-----------

- No layout, gate-level simulation, equivalence or four-state reset run of the grade with the patch.
- The structural check times netlists from synthesis. The grade's layout must still time ``desc_ready`` as a
  clock-to-output path against the west output budget.
