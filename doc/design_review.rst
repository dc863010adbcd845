Design review
=============

The plan was reviewed against the requirements before design work began, and a second set of failing cases was worked
through the revised plan. Every finding below was shown with a concrete case, and the plan was changed as stated. The
last column names the testbench run (``+test=...``) or the flow target that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An LLID with one frame is picked again one or two slots later, because its non-empty bit clears only at
       COMMIT, and the second decision dequeues an unwritten slot.
     - serious
     - Pickable count per LLID in flops (queued minus in flight, saturating at 3), decremented at PICK and restored
       on deny.
     - ``+test=order``
   * - 2
     - With picks 5, 9, 5 the second decision of LLID 5 reads the head in HEAD while the first is in COMMIT, so the same
       frame leaves twice.
     - serious
     - HEAD compares with every older decision in flight and forwards from the youngest match.
     - ``+test=order``
   * - 3
     - With 128 LLIDs in exhausted groups, every sweep re-arms their hints and each costs a denied decision, so an
       uncapped LLID gets about 0.8 Gb/s.
     - serious
     - The sweep sets hints only while the group bucket is zero or more (64 sign bits in flops). Channel bucket signs
       mask requests directly.
     - ``+test=shaping``, scenario 2
   * - 4
     - The synchronizer lag and five tx cycles to the port span up to 20.5 ns, in which time can advance two ticks, so
       the stamp is two ticks off.
     - serious
     - One tick is added to the sampled time, which keeps the stamp within one tick for any span under 32 ns.
     - ``+test=gate``
   * - 5
     - A reset on one side of a two-clock crossing moves a Gray pointer by several bits, keeps stale FIFO words or old
       returns, and loses or repeats a grant.
     - serious
     - Both sides of every crossing reset when either does. Picks and fetches stop for a channel in reset, old returns
       are dropped, and a cut frame ends with an error character.
     - ``+test=reset_core``, ``+test=reset_tx``
   * - 6
     - Loading 0x1234_0000 over 0x0000_0FFF changes many Gray bits at once, and a tx sample can decode a value 983 us
       away.
     - serious
     - A load or ref reset crosses as held data behind a handshake. Receivers hold their last value and no GATE starts
       until the new value arrives.
     - ``+test=reset_ref_axi``, ``+test=gate``
   * - 7
     - A divider on the core reset stops ``axi_clk_out`` on a core-only reset, and gated regions get no edge for their
       synchronous reset.
     - serious
     - The divider is reset only when core and axi are both in reset, the AXI readies stay low during a core reset,
       and each region's reset is ORed into its gate enable.
     - ``+test=reset_core``, the four-state simulation in ``make signoff``
   * - 8
     - An LLID at 10 Mb/s committed and 1 Gb/s peak, offered 1 Gb/s, drives its committed bucket down until the
       32-bit field wraps and it outranks every yellow frame.
     - serious
     - Yellow frames do not charge the committed bucket, and every bucket saturates at -2048 bytes and at its burst.
     - ``+test=shaping``, scenario 1
   * - 9
     - With 256-byte requests only 32 words are queued when a request leaves, so a 1518-byte frame underruns beyond
       17 core cycles of packet buffer latency.
     - serious
     - 128-byte requests, a skid buffer per channel, requests alternated between channels, and a stated latency bound
       of 64 core cycles.
     - ``+test=workload``
   * - 10
     - An enable flop clocked at its gate near the root runs about 150 ps ahead of the gated flops that feed it,
       against an 80 ps skew limit.
     - serious
     - The enable flop is a balanced sink placed beside its gate, which leaves about 870 ps on the enable path.
     - ``make clock-report``, ``make signoff``
   * - 11
     - A sweep visit reads group G before a charge to G is written and then overwrites it, so a group capped at
       10 Gb/s with 64-byte frames runs about 3% over.
     - serious
     - Sweep visits and charges share one in-order read-modify-write pipeline per bucket macro, with forwarding of
       every older write, so neither write can lose the other.
     - ``+test=shaping``, scenarios 3 and 6
   * - 12
     - Decisions read the rate macro for the group and the sweep takes the other three cycles, so table writes hang or
       stretch the sweep period.
     - minor
     - The group number sits beside the head, decisions never read the rate macro, and one cycle in four is reserved
       for table access.
     - ``+test=shaping``, scenario 5
   * - 13
     - The start word carries the LLID, so a header word read while the preamble is sent comes a cycle late.
     - minor
     - The header word is read during the last idle word before the start word.
     - ``+test=latency``
   * - 14
     - An enqueue that writes only the tail macro needs a spare slot per LLID, which the plan did not count.
     - minor
     - The spare-slot scheme is specified, with a capacity of ``1024 - NUM_LLID`` descriptors.
     - ``+test=capacity``
   * - 15
     - A ready with a synchronous reset still completes a transfer at the first edge after the reset is asserted.
     - minor
     - Every ready is ANDed with the asynchronously asserted synchronized reset.
     - ``+test=ready_reset``
   * - 16
     - Rows in a 10 um channel between macros are about 6 um long and get no tap cells.
     - minor
     - Channels under 14 um of rows are blocked for placement, and channels with cells are 18 um wide.
     - ``make floorplan-check``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a core reset, or a tx0 reset shorter than the read latency, 24 beats requested before the reset arrive
       first and are written behind the next frame's header, shifting every later frame on that channel.
     - serious
     - After a core or channel reset the block issues no reads for the affected channels and drops their returns for
       128 core cycles after release. The interface note states this.
     - ``+test=ready_reset``
   * - R2
     - A frame starts after its first read returns in 16 cycles while the second takes the allowed 64, and the channel
       runs dry 18 ns before the data arrive.
     - serious
     - A frame's header is released to its channel no earlier than 64 core cycles after its first request was taken.
     - ``+test=latency`` (latency varying per request from 1 to 64 cycles)
   * - R3
     - LLID 5 queues a class 0 and then a class 3 frame, and the class 3 frame is picked as class 0 ahead of LLID 9's
       class 1 frame, because the new head's class is never read.
     - serious
     - After a pick the next slot's link word is read as well and its class loaded. The read is counted in the link
       bank budget.
     - ``+test=order``
   * - R4
     - The sweep skips an LLID or group held in CHARGE and its refill is lost, so a 15 Gb/s LLID with 64-byte frames
       settles near 13 Gb/s.
     - serious
     - No visit is skipped. Sweep visits and charges go through one in-order pipeline per bucket macro with full
       forwarding, so a refill that meets a charge is added with it, on a deny too.
     - ``+test=shaping``, scenarios 4 and 7
   * - R5
     - A tx0 reset while the fetch gate is closed resets only the read pointer, so the channel later sends 20 stale
       words as a frame.
     - serious
     - Each channel reset is synchronized on the ungated core branch and kept in the fetch gate enable until the core
       half of the crossing is flushed.
     - ``+test=ready_reset`` (channel reset with the block idle)
   * - R6
     - A core-only reset flushes an accepted AXI read or write, and the master waits for RVALID or BVALID forever.
     - serious
     - The AXI slave keeps the accepted access in its own state and answers it with SLVERR. A cut write may or may not
       have taken effect.
     - ``+test=ready_reset``, ``+test=reset_core``

Review of sign-off run S4
-------------------------

The records of sign-off run S4 were reviewed against the requirements after the block first passed. Each finding
below names its cause, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - No.
     - Finding
     - Fix
     - Covered by
   * - C1
     - The flow recomputed the outline from every synthesis, so a new netlist moved the block's size.
     - The core and die are fixed numbers in ``flow/config.mk`` (196.83 x 131.22 um), derived once in the
       specification (section Floorplan). The floorplan check holds the starting utilization to 54% +- 2.
     - ``make floorplan-check``, the ``die_area_um2`` goal in sign-off (runs S5 to S7)
   * - C2
     - ``make signoff`` ignored the exit status of its own scripts.
     - Every own script runs and writes PASS or FAIL to ``own_checks.txt``, and ``make signoff`` fails naming each
       failed script or the sign-off command.
     - run S5, where a missing chain file failed ``scan-sim`` and ``make signoff`` exited with an error naming it
   * - C3
     - The shift constraints held ``scan_en`` at 1, so the capture paths of test mode were never timed for hold.
     - ``scan_en`` is free in ``constraints/shift.sdc``, so shift and capture are timed together at 100 MHz.
     - sign-off slack in shift mode at FF (runs S6 and S7)
   * - C4
     - The AXI budgets count from the mean arrival of axi_clk at the AXI registers, but the chip's master runs on
       ``axi_clk_out``.
     - The forwarded clock's pin is held within 30 ps of that mean, and the rule for the AXI master is given in the
       interface note (section AXI4-Lite port).
     - ``make forwarded-clock`` (25.1 ps at SS, run S7)
   * - C5
     - The exceptions were not counted, and same-clock paths under an exception were not shown to be proved.
     - A table of every exception with its endpoints per mode and its reason (Implementation flow, section
       Constraints). No path exception in func covers a same-clock register path.
     - ``make exceptions`` (31 exceptions, 31,700 of 63,950 endpoints, run S7)
   * - C6
     - Eight mutants survived.
     - New bench checks: a late read return (9), a channel reset swept across a pick (95), the clock gates in a
       bench of their own (23, 104), exact first accesses after resets and time loads (3, 105, 108).
     - sign-off mutants (run ``tbmerge``, run S7), testbench note (section Mutants)
   * - C7
     - Hold was under the flow's 20 ps margin after routing, and the flow had no stage after detailed routing.
     - A post-route ECO stage (``make eco``) repairs the routed database in both modes from extracted parasitics
       and reroutes only what it changed.
     - runs E1 and E2 (``runs/r08_route_eco.rst``)
   * - C8
     - The four-state reset simulation ran on the synthesized netlist only.
     - ``make xprop-layout`` runs it on the final routed netlist inside ``make signoff``.
     - ``make signoff`` (runs S6 and S7)
   * - C9
     - The ungated core_clk branch used 61 ps of the 80 ps skew budget.
     - The trunk report showed one macro on a weak leaf buffer. Every macro clock leaf is now a ``BUFx12f``, which
       took core_clk skew to 40.8 ps.
     - ``make trunk-report``, runs E2 and S7
   * - C10
     - The layout picture showed mostly routing.
     - ``make picture`` draws the cells by clock branch, the tree and the trunk, without signal routing.
     - ``runs/layout.png``
   * - C11
     - The hand-off constraints sourced a script of this machine, the routed database was not among the views, and no
       tool read the views back.
     - ``make views`` writes standalone constraints for each mode, puts the routed database beside the other views
       and reads them back against the sign-off run; the abstract and timing models are committed and listed as
       rebuilt.
     - ``views-readback`` and rebuilt in runs S6 and S7
   * - C12
     - There were no integration notes.
     - ``doc/integration.rst``, with figures from runs S6 and S7
     - the trunk report, ``make forwarded-clock`` and ``make views`` in run S7

Release 1.1
-----------

Release 1.1 adds the underrun counters as a functional ECO on the routed release 1.0 (specification, section Underrun
counters; Implementation flow note, section Functional ECO of release 1.1). The cases below were raised in the review
of that change, and the findings R1 to R6 in the review of release 1.0. Each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - No.
     - Case or finding
     - How it is handled
     - Covered by
   * - E1
     - A change to a base input (RTL, constraints, ECO script, route settings) would make the rebuilt start a new
       layout, and ``[frozen]`` would then prove nothing.
     - ``rtl/``, ``constraints/``, ``tb/`` and ``flow/`` stay as released; every 1.1 change is a patch in
       ``eco/patches`` applied to a copy, and the ECO's scripts live in ``eco/``. make fails unless the rebuilt final
       DEF has release 1.0's SHA-256.
     - ``release-1.0-check`` in ``make signoff`` (runs F1, S8, S9)
   * - E2
     - A tx reset with the toggle at 1 adds a count; a core reset leaves the tx toggle at 1 and the counter reads 1 a
       few cycles later; a core reset inside a frame sends the error word and would be counted.
     - The toggle is cleared only by the channel's copy of the core reset; the core side takes the synchronized toggle
       without a count in reset and 15 cycles after; the error word of a reset is not an underrun.
     - the latency run of the bench (each reset alone after odd counts, a core reset inside frames, reads at the first
       allowed edge and 1 us later), ``make underrun-crossing``
   * - E3
     - Copying only the changed registers' cones keeps 1.0's enable of the counters' clock gate, so the new counters
       step only when another counter event falls in the same cycle.
     - The plan compares every endpoint, clock gate enables included; the gate's enable is one of the 114 that differ.
       The placed patch is proved equal to the 1.1 netlist before routing.
     - ``eco/patch_plan.py`` report, the equivalence check of the placed patch, the bench (a copy without the new
       enable terms fails 200 checks)
   * - E4
     - The post-route repair released resized cells to the detailed placer, which moved three start cells in run E1,
       so ``[frozen]`` placement would fail.
     - Every start cell is locked through placement and marked not to be touched through repair; the patch and repair
       stages fail on a moved, resized or removed start cell.
     - ``eco/eco_patch.tcl``, ``eco/eco_repair.tcl``, and ``frozen`` with the goal ``cells_moved`` at 0 in sign-off
   * - E5
     - The new scan flops change chain lengths and order, so release 1.0's test patterns fail on the chip.
     - The integration notes (section Release 1.1) give the new chains; the chain file of the ECO is the input for
       new patterns.
     - ``make scan-sim`` on the 1.1 chains (12 chains, 1,001 flops on each core chain)
   * - R1
     - The gate-level run on layout E2 failed ``order`` from random start 2, with no known cause.
     - The exact run was repeated from its command file and failed again. The cause is in the bench: it counted a
       channel with a full FIFO as having work, while the interface note lets requests alternate only between channels
       that can issue one; the same check failed 15 of 200 RTL seeds from a zero start. The random start only changed
       which lengths the bench drew, through a junk read taken at power-up. Fixed in the 1.1 bench (patch 25), with a
       request-level check worded like the note; the note's sentence is made precise.
     - ``make seed-sweep`` (bench cases from random start states; the old bench failed 17 of 200 order seeds, the
       new none), the bench and gatesim of runs S8 and S9
   * - R2
     - The timing models were loaded and their arcs counted, never compared with the block.
     - ``make views-compare`` times each model alone and the views' netlist and SPEF under the same constraints at SS,
       TT and FF, port group by port group, and lists the exceptions a model loses and whether any reaches a port path
       (integration notes, section Hand-off views). The read-back gains TT against a fresh session on the routed DEF.
     - ``make views-compare`` and ``views-readback`` in ``make signoff`` (release 1.0 views: 0.80 ps optimistic at
       most; runs S8 and S9 on the 1.1 views)
   * - R3
     - The four-state reset bench passed with the tx0 or ref reset skipped.
     - The bench now fails when any register that the RTL resets is unknown at the end; each of the five resets left
       out alone fails.
     - ``make xprop-skips`` in ``make signoff`` and CI
   * - R4
     - The post-route ECO's session and sign-off picked different port reference registers (``desc_ready``: 15 ps of
       hold at FF in one, more in the other).
     - The ECO times each mode and corner in a session of its own, as sign-off does, and repairs with the constraints
       that name those registers. The remaining difference on ``desc_ready`` is the router's timer, which gives no
       credit for the common clock path of two budgets on one register (13.8 ps against 37.6 ps in run S9).
     - ``make eco-port-compare``: every port path of sign-off within 2 ps in the ECO's timing (103,555 paths within
       0.01 ps in run S9)
   * - R5
     - In shift, ``scan_en`` reached 1,125 SE pins of tx0_clk, tx1_clk and ref_clk flops through the core_clk crossing
       exceptions, with no hold check.
     - The 1.1 shift constraints budget ``scan_en`` against every chain's clock and cut each budget from the other
       domains.
     - ``make scan-en-check`` (fails on the 1.0 constraints with 1,125 pins, passes on 1.1's: 10,136 SE pins at SS
       and FF in run S9)
   * - R6
     - The router warned that ``tx1_clk`` has M4 within spacing of the east die edge, and the chip places four blocks.
     - The ECO routes the 18 nets with M5 within 0.4 um of the east edge again with M5 blocked there. The keep-out for
       the next full layout is in the Implementation flow note, and the spacing the chip must keep in the integration
       notes.
     - ``make eco-edge-report`` (run S9: no net with M5 within 0.4 um of the east edge, 18 in release 1.0)

Release 1.1 review, second round
--------------------------------

Two points of the release 1.1 review were taken up again, the tolerance of the model comparison and the exception
count, and the work on the first found a fault in the comparison itself.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - The model comparison let a model ask 25 ps more than the block, a value chosen after release 1.0's views
       showed 18.67 ps, with the cause of those 18.67 ps unknown. A model 20 to 25 ps too strict at any input passed.
     - minor
     - The tolerance is the sum of what the model writer adds where the comparison reads a model (integration notes,
       section Pessimism of the timing models), measured on the layout in hand: on layout N9 14.47 ps of joint input
       switching in the writer's timer, 1.96 ps of load interpolation on the output arcs and 0.30 ps between the two
       timers, rounded up to 17 ps (``COMPARE_PESSIMISM``).
     - ``make views-compare`` on N9 (run VC3: pass, 14.51 ps the largest), ``make views-compare-bad-model`` (run VC4:
       fails at 22 ps), ``make model-joint-inputs`` (run J2)
   * - R8
     - At FF the comparison read the late clock-to-output delay of ``desc_ready`` from its falling edge (435.29 ps)
       and lost the rising one (449.10 ps), so the model looked 14.05 ps too strict. A model as much too fast on such
       an output would have passed.
     - serious
     - Every path to an output is listed and the latest or earliest taken, and the outputs of the block side are
       captured at the port by every port clock, as in the wrapper.
     - ``make views-compare`` on both releases (``desc_ready`` at FF within 0.24 ps, every clock-to-output figure
       within 0.6 ps)
   * - R9
     - The exception table gave 110,424 excepted endpoints on release 1.1 against the 110,420 quoted for sign-off,
       and ``--figures`` with run S9's verdict listing failed.
     - minor
     - No endpoint differs. Sign-off's ``report.json`` holds 110,424 and equals the table exception by exception;
       110,420 was the verdict line's ``1.1042e+05``. A figure from such a line is now compared to the digits printed.
     - ``runs/r12_exception_count.rst``; ``--figures`` passes on S9's listing and fails on 110,420 and on
       ``1.1043e+05``

Release 1.2, part 1
-------------------

Release 1.2 is a 1 GHz grade of the block, ``harwich_dss_1g``: release 1.1's function in a layout of its own on the
same outline and pins (specification, section 1 GHz grade; Implementation flow note, section The 1 GHz grade). The
cases below were raised in the review of its plan. Part 1 takes the grade through placement; the rows say where a
cover waits for the layout of part 2.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - No.
     - Case
     - How it is handled
     - Covered by
   * - G1
     - ``desc_valid`` to ``desc_ready`` (95.5 ps in release 1.1's timing model) meets the west budgets by -175 ps at
       1 GHz, and a west input to a west output has -80 ps before any logic.
     - ``desc_ready`` reads only registers in the grade (patch 40). The queues region wakes from the gate enable flop,
       which registers ``desc_valid``; every descriptor is taken at the same edge as in release 1.1. Release 1.1's
       timing models have one other port-to-port arc, the forwarded clock ``core_clk`` to ``axi_clk_out``, which
       keeps its own check.
     - ``make g1g-port-paths`` (release 1.1's netlist and a copy without patch 40 fail; run D1), the early sign-off
       and placed timing of runs P6 and P8, the grade's bench at 1.0 ns (run B12)
   * - G2
     - The bench's shaping expectations hold only at 1.25 ns, so a line-bound scenario fails at 1.0 ns on a correct
       design.
     - The model takes the core period, the cases are generated for each grade's period, and the grade's bench reads
       the set for its ``+period_ns`` and fails on a period without one. The release 1.1 bench's failures at 1.0 ns
       are recorded.
     - release 1.1's bench failing at 1.0 ns (run B1); the grade's bench at 1.25 ns on release 1.1 and at 1.0 ns on
       the grade (runs B11, B12), and ``make grade-bench-wrong-period`` (run B5), in CI
   * - G3
     - A grid changed up to M9 changes the supply pins and breaks the drop-in abstract.
     - The M9 straps stay exactly as in release 1.1, and the drop is cut below M9.
     - the grade's grid settings (flow note, section Power grid of the 1 GHz grade); the LEF comparison with release
       1.1 and the ir check wait for the grade's layout (part 2)
   * - G4
     - Release 1.1's drop scaled to 1 GHz is 22.9 mV, and a 15% cut leaves 19.4 mV against the specification's
       18.9 mV.
     - The grade's locked limit is 2.7% of the power corner's 0.7 V (18.9 mV). The grid is derived from release 1.1's
       drop map for at least 18% less drop.
     - the grid evaluation runs in the flow note; the ir check of the grade's configuration waits for part 2
   * - G5
     - Nothing proved that release 1.1 still rebuilds once scripts are shared.
     - make checks release 1.1's final DEF digest as it checks release 1.0's, landed before any released file was
       generalized; released files are generalized only by variables whose default is the released value.
     - ``release-1.1-check`` in ``make signoff`` and ``release-1.0-check`` in ``make signoff-1.0``, from a clean clone

Release 1.2, part 2
-------------------

Part 2 lays the grade out on release 1.1's outline and pins and signs it off. The review of part 1 raised the cases
below, and G6 was found while answering the second. Each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - No.
     - Case
     - How it is handled
     - Covered by
   * - G6
     - The timing margin of part 1 was thin and moved between runs: -42.2 ps placed (P8), +8.3 ps after the tree as a
       look ahead, and the placed repair moved from +3.6 ps (P6) to -42.8 ps (P7) with one constraint change.
     - Setup after global routing with propagated clocks is read by path class before detailed routing: west inputs,
       the LLID state count to the pick, ``fetch_rsp_valid`` to channel 1's skid buffer, the GATE queue's write index
       and all of core_clk. Every class met timing with room at global routing, so no class needed a fix at its
       cause beyond the repair.
     - ``make g1g-route-classes`` (fails with a 20 ps bar on L5): +18.2 to +24.5 ps on L6
       (``runs/r12_grade_layout.rst``); sign-off setup of the routed layout, +30.5 ps at SS (runs XK and S22)
   * - G7
     - The bench record gave 21.8 s for the grade's twelve runs (run B12) without saying what it counts, while a bench
       check on a clean clone printed 59 s, and gate-level simulation of the grade had never run.
     - The figure is sign-off's sum of the twelve simulations' own times, without the build, which is what it holds to
       40 s. The bench check's time in the verdict listing also holds the build, and both grow with the machine's
       load. The record names each figure and its run. Gate-level simulation ran early on the synthesized and placed
       netlists, and on the routed netlist in sign-off.
     - ``runs/r12_bench_two_periods.rst`` (runs B15 to B17), ``runs/r12_grade_gatesim.rst`` (run G1: 24 of 24 in
       424.5 s at ``-j 4``), gatesim on the routed netlist in runs S16, S17 and S22
   * - G8
     - The grade's timing model's hold arc of ``axi_bready`` asked 6.05 ps more than the router's own timing of the
       block, with no cause found.
     - Traced: the model writer joins two inputs of one gate that carry the port on different nets, where the port's
       fan-out forks and meets again, while its timing of the block joins only inputs on one net. A model written
       with joint inputs off, or the gate's second input cut, matches the block. The excess is 4.05 ps at SS on the
       grade's views, inside the tolerance, and no term of the tolerance covers it.
     - run M1 (``runs/r12_axi_bready_arc.rst``), ``make model-writer-joint``, ``make views-compare``
   * - G9
     - Part 1 closed M2, M4, M6 and M7 over the east strip and left M3 and M5 open for the pin vias, so the strip was
       not measured and the router's access to the pins was unknown.
     - Every layer but M4 and every cut layer is closed over 0.12 um. M4 stays open, and the router reaches each pin
       by its own wire in the pin's track. No via of the kit fits inside a pin, so that wire is the one thing in the
       strip besides the pins, and the check allows it and reports its area.
     - ``make g1g-east-edge`` (release 1.1 fails it, ``make release-1.1-east-edge``): 148 pin wires, 0.057 um2
       outside the pins, nothing else (runs L1 to L6)
   * - G10
     - The plan for ``axi_clk_out``'s shift hold was only read after the tree on P7 (+9.5 ps).
     - Buffers behind the axi_clk divider delay the whole axi_clk branch. One LVT ``BUFx2`` gave the plan's 9 ps at FF
       by the trunk report, but sign-off, which counts from a register 4.6 ps earlier, read 15.9 ps of shift hold on
       the pin. With a second, SLVT ``BUFx2`` the branch runs 14.6 ps after the core_clk mean at FF (35.2 ps at SS),
       and the pin has 24.2 ps. The forwarded clock keeps its place against the axi_clk registers (28.8 ps at SS,
       limit 30 ps), and the core_clk to axi_clk paths take the skew in both modes.
     - trunk report and sign-off slack (runs L4, S17, XK, L6 and S22), ``make forwarded-clock``

Release 1.3
-----------

Release 1.3 is the grade's next full layout with a derived hold margin, chains ordered by clock-tree leaf, the kit's
hold cells and spare cells (Implementation flow note, section Release 1.3: the grade recovered). H1 to H4 were raised
in the review of its plan, and R1 to R4 in the review of release 1.2 as it landed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - No.
     - Case
     - How it is handled
     - Covered by
   * - H1
     - A margin taken as the worst optimism over every endpoint is set by axi_clk-launched paths, which read about
       49 ps optimistic at FF in a session with several corners, and then asks three buffers on every SLVT scan hop.
     - The optimism is taken by pair of launch and capture clock, only over the endpoints whose sign-off hold slack
       lies within 20 ps of the candidate margin, and axi_clk-launched paths are read in a session with the fast
       corner alone. On layout L6 those paths read the same in both sessions, and the margin settles at 11.76 ps.
     - the derivation table in the flow note (section Hold margin of release 1.3), ``make hold-study`` (run H1)
   * - H2
     - A derived margin of about 8 ps leaves nothing for the chip's flat timing, where hold inside a block reads 4 to
       6 ps worse.
     - 6 ps for flat timing is part of the margin, and the configuration's goal on hold is +6 ps.
     - the derivation in the flow note; sign-off hold at FF on the release's layout (goal ``hold_slack_ns`` at least
       0.006)
   * - H3
     - Vt recovery spends the setup room that a metal-only fix through a spare gate needs, and base layers cannot be
       swapped back in a metal-only change, for about 0.1 mW of leakage.
     - No Vt recovery in this release. The repairs run as in release 1.2, with the hold cells freed for the hold repair
       alone.
     - none needed; the layout runs keep the repair's settings (``runs/r13_layout.rst``)
   * - H4
     - Halving L6's hold buffers leaves 8,856 um2, and 500 to 700 spares add 45 to 63 um2, over an area goal of
       8,900 um2, while a count goal could be met by HB cells alone with no cut in hold delay.
     - The hold goal is on hold-cell area (400 um2, count beside it), and the area goal is 8,950 um2 with the spares.
     - ``make hold-buffers`` (fails on L6: 11,327 cells, 888.0 um2; passes on L8: 1,565 cells, 119.8 um2) and the goals of
       ``signoff/harwich_dss_1g-1.3.toml``
   * - R1
     - L6 carries 11,327 hold buffers from an underived 20 ps margin (runs L6, S22).
     - The margin is derived (H1), chains are ordered by leaf, and the hold repair may use HB cells.
     - runs H1, XB to XE, A, L7 and L8 (``runs/r13_layout.rst``); ``make hold-buffers`` in ``make signoff`` (run S26)
   * - R2
     - The east edge check's verdict in run S22 says nothing but pin shapes and vias lie within 0.1 um, while its
       report allows 148 M4 stubs, and the check is 1,164 lines of DEF text parsing with two near-copies of the point
       code.
     - The check is now a short OpenROAD script that reads the DEF with the kit's LEFs as the other checks do, reports
       every layer, the grid and the cells, and names the stubs it allows in its verdict. Release 1.1's DEF still
       fails it.
     - ``make g1g-east-edge``, ``make release-1.1-east-edge`` (650 shapes on 87 nets) and ``make east-edge-test``
       (30 cases, in CI)
   * - R3
     - CI took 25.2 minutes (run CI3) against its aim of 20.
     - CI runs the releases' steps side by side within the machine's cores, the longest first.
     - the CI dry run on a clean clone of b2c42fd with an empty HOME, 10.2 minutes beside a sign-off run (run CI4,
       20 steps, the longest 7.8 minutes)
   * - R4
     - ``axi_clk_out`` lies 1.2 ps inside its 30 ps forwarded clock check at SS on L6.
     - The branch delay sits ahead of both the pin and the AXI registers, so it moves the pin's shift hold and not its
       offset from the register mean. At the 12 ps margin one LVT buffer is enough. The offset follows the pin's own
       port buffer, which is upsized after the tree.
     - run H1; ``make forwarded-clock`` on L7 (29.8 ps at SS behind a ``BUFx3``) and L8 (22.9 ps with the port
       buffer upsized to ``BUFx6f``), sign-off's shift hold of the pin on L8 (+16.6 ps at FF)

Coverage notes
--------------

* Findings 11 and R4 need a charge in the same slot as the sweep visit of the same entry, which scenarios 3 and 4 seldom
  produce. Scenario 6 places each group's sweep visit two to five slots after that of its one bonded LLID, so a charge
  is in flight at every group visit, and scenario 7 holds a bonded LLID at the line rate, so that a lost refill lowers
  its rate. Both fail on copies of the RTL with the shaper's forwarding removed, where scenarios 3 and 4 still pass.
* Scenarios 1 and 2 catch their faults in the model. With yellow frames charging the committed bucket, the committed
  bucket check of scenario 1 fails. With hints set regardless of the group, LLID 200 of scenario 2 gets about 1% of its
  rate.
