Own sign-off scripts
====================

The sign-off command measures timing, power, IR drop, the layout rules and the function of the netlists. Four targets
of the statement of work lie outside it, and we measure them with scripts of our own. Each one is a make target that
reads a saved stage of the layout, exits non-zero on a miss, and fails when an input, a section of a report or a tool
is missing.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 14 16

   * - Target
     - Measures
     - Limit
     - Scripts
     - Source of the limit
   * - ``make scan-sim``
     - a random pattern shifted through each of the 12 chains from ``scan_in[i]`` to ``scan_out[i]``
     - every bit leaves after exactly the chain length, with the chain's polarity
     - ``scripts/scan_chains.py``, ``tests/scan/scan_shift_tb.sv``
     - statement of work, section Verification and sign-off
   * - ``make gray-skew``
     - bit-to-bit skew of each Gray bus at the first synchronizer stage, slow and fast corners
     - under 1.0 ns
     - ``scripts/gray_skew.tcl``
     - statement of work, section Targets, and the specification, section MPCP time
   * - ``make vt-share``
     - share of SLVT cells among the standard cells
     - at most 25%
     - ``scripts/vt_share.py``
     - statement of work, section Targets
   * - ``make idle-power``
     - standard-cell power of the idle run against the sustained run, typical corner
     - at most 15%
     - ``tests/power/power_tb.sv``, ``scripts/idle_power.tcl``
     - statement of work, section Targets, and the specification, section Power

``make signoff`` also runs the floorplan check, the trunk report, the four-state reset simulation on the
synthesized and on the routed netlist (``make xprop-skips``, ``make xprop-layout``), the forwarded clock check
(``make forwarded-clock``), the exception count (``make exceptions``), the read-back of the hand-off views
(``views-readback``) and the comparison of the timing models with the block (``views-compare``, below). The others
are described in the Implementation flow note and the specification. Every one of them is
run, and each writes PASS or FAIL to ``build/checks/own_checks.txt``. ``make signoff`` fails when any of them or the
sign-off command fails, and names each failure (run S5, ``runs/r09_signoff_exit.rst``).

The scripts read the newest of ``3_place``, ``4_cts``, ``5_route`` and ``6_final`` in the layout's results, unless
``CHECK_STAGE`` names one. Their reports and logs go to ``build/checks/``. The tools that run each step are listed in
``tools/README.rst``.

Scan shift
----------

The netlist is written from the stage's database, and its LVT and SLVT cells take their RVT names because the kit
models only RVT cells. The chain order comes from ``scan_chains.tsv``, which the stitch step writes beside the layout.

``scripts/scan_chains.py`` follows the ``SI`` pin of each listed flop back through buffers and inverters and counts
the inverters. Every SDFH flop inverts, because it has only ``QN``, so a chain inverts when its length plus its
inverters is odd. A connection that differs from the chain file is listed, and the simulation then judges the chain.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and the resets released, and runs every clock port at 10 ns in
phase. Each chain gets its own random pattern. ``scan_in`` changes and ``scan_out`` is sampled at the falling edge.
After k rising edges the output of a chain of length L must equal bit k - L of its pattern, inverted where the chain
inverts. The run lasts the longest chain plus 256 shifts, so every chain compares at least 256 bits. A chain that is
one flop shorter or longer fails about half of them.

Gray bus skew
-------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Launch registers
     - First synchronizer stage
   * - FIFO 0 and 1 write pointers
     - ``u_fifo0.publish_gray_q``, ``u_fifo1.publish_gray_q``
     - ``u_sync_write_ptr.stage1_q`` of each FIFO
   * - FIFO 0 and 1 read pointers
     - ``u_fifo0.rd_gray_q``, ``u_fifo1.rd_gray_q``
     - ``u_sync_read_ptr.stage1_q`` of each FIFO
   * - MPCP time into tx0, tx1 and core
     - ``u_time.gray_q``
     - ``u_sync_gray.stage1_q`` of ``u_time_rx0``, ``u_time_rx1`` and ``u_time_rx_core``

For each bit we take the late launch clock latency, add the late data path from the launch register to the ``D`` pin
of the capture register, and subtract the late capture clock latency. The path's own arrival is needed because the
600 ps path delay bound on these buses ignores clock latency. The spread of a bus is its latest bit minus its earliest,
at each corner. The crossings have no hold check, so no early path is timed and early arrivals are not part of the
figure.

A routed stage is extracted. Extraction refuses a layout with shorts, and the figures then rest on the global routes,
which the report states. Stages before routing use the placement estimate.

SLVT share
----------

The script counts the components of the stage's DEF. Standard cells are those whose master ends in ``_R``, ``_L`` or
``_SL``. Taps, fill and decap have no logic Vt and are left out, as are the macros. It fails above 25% or when the
COMPONENTS section is incomplete.

Idle power
----------

The testbench runs on the layout's netlist (the same renamed copy as for scan) inside ``tests/power/power_tb.sv``. The
wrapper marks a window in each run and dumps the nets of the design's own level as VCD for that window only.

.. list-table::
   :header-rows: 1

   * - Run
     - Window opens
     - Length
   * - ``+test=workload``
     - 2 us after the first 1518-byte descriptor, with both channels streaming
     - 4 us, inside the 9 us sustained phase
   * - ``+test=idle``
     - 1 us after the write of ``CTRL`` that enables the scheduler
     - 4 us, with no descriptors or grants

A run ends when its window closes, and a failed bench check up to then fails the target. Power is computed on the
stage's database with the typical libraries of the three Vt and the functional SDC, with parasitics as for the Gray
buses. The dump must give activity to 95% of the pins. Standard-cell power is the sum of the sequential,
combinational and clock groups, without macros and pads. The simulation has no delays, so glitches are not counted.

Four-state reset
----------------

The netlist starts from an unknown state with every clock running. Each of the five resets (core, axi, tx0, tx1 and
ref) is held for 200 ns and released in turn, and the run goes on for 3 us after the last release and 20 ns of
settling. The inputs are idle, ``test_mode`` and ``scan_en`` are 0, and the netlist is the renamed RVT copy used for
scan. The bench judges two things:

- every control output, sampled on its own clock from 20 ns after the last release, must be known, and
  ``axi_clk_out`` must toggle
- every register that a reset forces in the RTL must be known at the end of the run

``scripts/reset_registers.py`` makes the list of reset registers. Yosys elaborates the RTL, and a register is listed
when its reset pin is active once every reset net of ``u_clock_reset`` is held asserted and all else is unknown. A
probe is bound into each flip-flop cell of the netlist and reports its register under the RTL name. The number of
probes must equal the number of flip-flops in the netlist. Registers are judged at the end of the run and not at
release, because the time synchronizers of tx0, tx1 and core load unknown stages until the ref domain has published
its first time (160 registers at release in the normal run). The clock of an unknown register is named from the
time of its last edge, which is exact because the cells carry no delays. Registers on ``axi_clk`` and on the gated
clocks are reported under ``core_clk``.

``make xprop-skips`` runs the normal case and then the bench once with each reset left high (``+skip_reset=NAME``).
The target fails unless the normal run passes and each skip run fails with unknown reset registers on the clock of
the reset that was left out (``core_clk`` for core and axi).

Before the register check, the bench judged the outputs alone, and the tx0, tx1 and ref skips passed. With tx0 left
high, 24 reset registers of channel 0 stay unknown (``u_chan0.deficit_q``, ``word_index_q`` and
``gate_index_q``), but ``ch0_txc`` comes from ``u_chan0.txc_q``, which the copy of the core reset also clears. It is
the core skip that leaves ``txc_q`` unknown. With ref left high, the MPCP time counter ``u_time`` is never reset, and
its unknown value reaches the time receivers in tx0, tx1 and core, which no control output shows while the block is
idle. tx1 behaves as tx0.

.. list-table:: Skip runs on the synthesized netlist (``make xprop-skips``)
   :header-rows: 1

   * - Reset left high
     - Output samples unknown
     - Reset registers unknown at the end
     - Outputs alone
     - With registers
   * - none
     - 0 of 31,144
     - 0 of 4,084
     - pass
     - pass
   * - core
     - 28,598
     - 3,176 on ``core_clk``, 215 on each tx clock, 3 on ``ref_clk``
     - fail
     - fail
   * - axi
     - 19,200
     - 1,857 on ``core_clk``, 118 on each tx clock, 3 on ``ref_clk``
     - fail
     - fail
   * - tx0
     - 0
     - 24 on ``tx0_clk``
     - pass
     - fail
   * - tx1
     - 0
     - 24 on ``tx1_clk``
     - pass
     - fail
   * - ref
     - 0
     - 133 on ``core_clk``, 100 on each tx clock, 4 on ``ref_clk``
     - pass
     - fail

The column "Outputs alone" is the bench before the register check, run as ``make xprop XPROP_ARGS=+skip_reset=NAME``.
The other figures are from ``make xprop-skips`` on the synthesized netlist of the release. The routed netlist gave
the same counts (``make xprop-layout CHECK_STAGE=6_final``, then ``make xprop-skips
XPROP_NETLIST=build/checks/xprop/layout.v XPROP_DIR=build/checks/xprop_skips``). Both netlists hold 10,352
flip-flops, 4,084 of them reset in the RTL. At the end of the normal run 4,734 registers without a listed reset are
still unknown, and these are counted but not judged. ``make xprop-skips`` took 2 minutes, most of it in the core and
axi skips, whose unknown clocks make the simulation slow.

Results
-------

All four ran on ``6_final`` of one layout run, with the chain file that its placement wrote. The layout holds 57,295
standard cells, 9,863 of them scan flops, and the routed stage extracted without faults.

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 10 12

   * - Target
     - Figure
     - Limit
     - Verdict
     - Run time
   * - ``scan-sim``
     - 12 chains of 971 (0 to 7), 972 (8), 492 (9, 10) and 139 (11) flops, every compared bit out after exactly the
       chain length, chains 8 to 10 true and the others inverted
     - exact
     - pass
     - 5 s
   * - ``gray-skew``
     - worst spread 43.0 ps at the slow corner (MPCP time into tx0) and 19.6 ps at the fast corner (MPCP time into
       core), extracted parasitics
     - under 1000 ps
     - pass
     - 8 s
   * - ``vt-share``
     - 2,796 SLVT of 57,295 standard cells, 4.88%
     - 25%
     - pass
     - 1 s
   * - ``idle-power``
     - idle 6.514 mW against sustained 15.123 mW, 43.1%
     - 15%
     - fail
     - 78 s

The power figures rest on the routed netlist of that stage, simulated without delays, with extracted parasitics at
the typical corner. The windows are those of the table above (workload from 6.74 to 10.74 us, idle from 1.93 to
5.93 us), and both runs passed every bench check up to the end of their window. Macros drew 44.6 mW and 23.1 mW in
the two windows and are not part of the ratio.

.. list-table:: Standard-cell power, mW
   :header-rows: 1

   * - Run
     - Sequential
     - Combinational
     - Clock
     - Total
   * - workload
     - 8.944
     - 1.796
     - 4.384
     - 15.123
   * - idle
     - 3.537
     - 1.102
     - 1.875
     - 6.514

Timing models against the block
-------------------------------

``make views-compare`` (``scripts/views_compare.py`` and ``scripts/views_compare.tcl``) holds each hand-off timing
model to the block it was written from. Three OpenSTA sessions run for each of SS, TT and FF, at most four at a
time.

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Role
   * - model
     - the model alone, in a wrapper whose ports carry the pins' names; clocks, load and global derates of
       ``views.sdc``; propagated clocks
     - the figures of the model
   * - model paths
     - the views' netlist and SPEF; ``views.sdc`` less the 16 exceptions that a model can't hold, with every data
       input launched by each port clock, every output captured at the port by each port clock, and every crossing
       between clock trees false
     - the block figures that the model must match
   * - hand-off
     - the views' netlist and SPEF under ``views.sdc`` as written
     - the hand-off column, and the list of port figures that the hand-off constraints hold otherwise

For an input, setup is the data delay from the pin to the register less the capture clock latency plus the
register's setup time, and hold is the latency less the delay plus the hold time. These are the figures of a
Liberty constraint arc, without uncertainty. The worst over the registers that the input reaches is taken for each
capture clock, and the model and the block must list the same clocks (a generated clock counts as its master). For
an output, the late and early delays are taken from the launching clock edge at the clock pin, as the latest and
earliest of the 32 worst paths to the output, so that both transitions count. ``desc_valid`` to
``desc_ready`` is compared as a feedthrough, and ``axi_clk_out`` as the arrival of its clock at the pin, because it
carries no data path in the block. Path arrivals count from the launch edge of the first period, so a path
launched one core_clk period before an axi_clk capture gives the same figure as the others.

Ports are grouped as west inputs and outputs, channel outputs, AXI inputs and outputs, ``axi_clk_out``, resets,
scan inputs and scan outputs. The script prints a table for each corner with the worst model and block figure of
each group and its largest difference with the port, and the same against the hand-off timing. It fails when:

- a model figure is optimistic against the model-paths block by more than ``COMPARE_TOLERANCE`` (2 ps), or
  pessimistic by more than ``COMPARE_PESSIMISM`` (17 ps), optimistic meaning a smaller setup, hold or late delay
  or a larger early delay;
- a signal pin of the LEF has no arc in the model, unless the block has no timed path through it either (an
  unloaded input, a tied output, or ``test_mode`` under case analysis, each listed with the cells on its net);
- a figure exists on one side only, or the two sides list different clocks;
- a session fails, a section (clocks, inputs, outputs) is missing, a line is not understood, or a port falls in
  no group.

The optimistic tolerance is 2 ps. Where both timers calculate the same delays (every clock-to-output
delay, the feedthrough and ``axi_clk_out``) the release models agree within 0.6 ps at every corner, so 2 ps leaves
room for table interpolation only. The pessimistic tolerance, 17 ps, is the sum of what the model writer adds at
SS, derived term by term in the note Integration of harwich_dss (section Pessimism of the timing models). Almost
all of it is the writer's timer taking the inputs of a gate that carry one signal as switching together, which
``make model-joint-inputs`` measures on the views (14.47 ps at SS on layout N9, ``axi_bready`` hold). A chip that
times the block with the models loses at most that much of its margin at an input, and no sign-off escape follows
from it.

The output figures were first taken from one path for each output, which ``-unique_paths_to_endpoint`` picks
without regard to its transition. At FF that kept the falling edge of ``desc_ready`` (435.29 ps) and lost the
rising one (449.10 ps), so the model read 14.05 ps pessimistic where it agrees within 0.24 ps. Of the figures in the
group table, only that one changed when every path was taken.

On layout N9 ``make views-compare`` passed at all three corners (``views_compare: PASS``, about 10 minutes on four
threads, run VC3). No figure was optimistic by more than 1.34 ps, and the model asked at most 14.51 ps more than the
block (``axi_bready`` hold at SS). The note Integration of harwich_dss (section Timing models against the
block) gives the table for each group and the exceptions that the models lose.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``VIEWS_DIR``
     - ``build/views``, the netlist, SPEF, ``views.sdc`` and LEF of the block
   * - ``COMPARE_MODELS``
     - ``VIEWS_DIR``, the folder of ``harwich_dss_slow.lib``, ``_typ.lib`` and ``_fast.lib``
   * - ``COMPARE_SPEF``
     - the views' SPEF
   * - ``COMPARE_CORNERS``
     - ``SS TT FF``
   * - ``COMPARE_TOLERANCE``, ``COMPARE_PESSIMISM``
     - 2 ps and 17 ps
   * - ``COMPARE_JOBS``
     - 4 timing runs at a time

Read-back at TT
~~~~~~~~~~~~~~~

``make views-readback`` now reads the views back at TT as well. At SS and FF the slack is held to the sign-off
report. At TT it is held to a fresh session: OpenROAD reads ``READBACK_DEF`` (the final DEF by default) with the
kit's abstracts and the slow, typical and fast libraries, extracts the parasitics anew, sources the committed
constraints of the mode (``scripts/views_fresh.tcl``) and writes the netlist, SPEF and constraints, which OpenSTA
then times at TT like the views. The fresh slack must agree within the same tolerance, and the DEF must be the one whose
digest the hand-off constraints carry. Where the sign-off report has a TT figure, the read-back is held to it too.

The fresh session is timed by OpenSTA and not by OpenROAD's own timer, because the two disagree on this layout. In
OpenROAD the capture latency of the generated axi_clk at ``u_axi.rdata[29]`` at TT was 226.05 ps with no
reconvergence credit, against 190.07 ps and 9.77 ps of credit in OpenSTA, so the worst hold of the func mode read
-8.81 ps in OpenROAD and 30.57 ps in OpenSTA. OpenSTA's figure is the sign-off one.

On the release layout the read-back passed (``views_readback: PASS``). At TT both modes' setup and hold agreed with
the fresh session and with the sign-off report to 0.00 ps. At SS and FF the differences from sign-off were at most
1.27 ps. On layout N9 it passed (run S31): shift at SS differs by 1.45 and 1.17 ps, the distance between the
hand-off's and sign-off's reference pins (Implementation flow note, section Read-back), and every other figure by at
most 0.30 ps; the tolerance is 3 ps.

Seen to fail
------------

Each script was run once on a bad input of its own kind. The input copies lie under ``build/``, not in the project.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``scan-sim``
     - the netlist with ``SI`` of the flop at position 500 of chain 3 wired to ``QN`` of position 498
       (``SCAN_NETLIST``)
     - one connection reported as differing from the chain file, 123 of 258 bits of chain 3 wrong, exit 2
   * - ``scan-sim``
     - a chain file that does not exist, and a simulator command that does not exist
     - exit 2 before and during the simulation
   * - ``gray-skew``
     - ``4_cts`` with 24 ``HB4xp67`` cells put in front of ``D`` of ``u_time_rx0.u_sync_gray.stage1_q[5]``
     - MPCP time into tx0 spreads 2683.5 ps (slow) and 1206.9 ps (fast), exit 2
   * - ``gray-skew``, ``vt-share``
     - a layout folder without a database
     - exit 2, naming the missing file
   * - ``vt-share``
     - the ``6_final`` DEF with every RVT cell renamed to SLVT, and one cut off inside COMPONENTS
     - 92.01% and exit 1, and an incomplete section and exit 1
   * - ``idle-power``
     - a folder without the idle dump
     - the power script stops at the unreadable dump, exit 2
   * - ``xprop``
     - each reset left high in turn (``make xprop-skips``)
     - five failures, each naming unknown reset registers on the clock of that reset
   * - ``xprop``
     - a reset register list that does not exist or is empty, a list with every name changed, and a flip-flop
       count that leaves out all but ``DFFHQNx1`` (``XPROP_FLOPS``)
     - the target stops before the simulation, fails on "no register of the reset list found in the netlist", and
       fails on "10352 registers probed against 10324 flip-flops in the netlist"
   * - ``views-compare``
     - a copy of the slow model (``COMPARE_MODELS``, ``COMPARE_CORNERS=SS``) with the setup tables of
       ``desc_valid`` scaled by 0.95 and the timing groups of ``scan_out[3]`` removed
     - ``desc_valid setup: model 362.77 ps, block 376.19 ps``, ``port scan_out[3] of the LEF has no arc in the
       model`` and no model figure for it, exit 2
   * - ``views-compare``
     - the sessions started without ``KIT_VIEWS_SCRIPT`` (before the make target set it)
     - each block session failed, ``no input section``, ``no output section``, and every port reported without a
       block figure
   * - ``views-compare-bad-model``
     - the slow model with the hold arc of ``gate_req_valid`` raised by the tolerance plus 5 ps (22 ps on layout N9,
       40 ps on N8, 26 ps on the release 1.0 and 1.1 layouts)
     - ``FAIL SS: gate_req_valid hold: model 90.27 ps, block 68.22 ps`` on N9 (run VC4), ``model 102.68 ps, block
       62.96 ps`` on N8 (run VC2), ``model 107.46 ps, block 81.35 ps`` on release 1.1 and ``model 100.41 ps, block
       74.26 ps`` on release 1.0; exit 2 each
   * - ``model-joint-inputs``
     - a ``COMPARE_DIR`` without the comparison's constraints, and a log of the block side without its closing line
     - ``model-joint-inputs: no build/nothing/harwich_dss_paths.sdc``, exit 2, and ``figure_change: ... is
       incomplete``, exit 1
   * - ``views-readback``
     - the views' SPEF with every capacitance scaled by 1.3 (``READBACK_SPEF``)
     - func SS setup 26.34 ps and shift FF setup 2.78 ps from sign-off, exit 2. At TT the slack moved by at most
       1.79 ps, within the tolerance, so this input does not show the TT check failing
   * - ``views-readback``
     - the views' SPEF with every capacitance and resistance scaled by 3
     - at TT, ``func TT setup: -0.178955 ns read back, 0.090469 ns in the fresh timing`` and the same against the
       report, every TT figure of both modes off by 64.7 to 269.4 ps, exit 2

Scan enable timing
------------------

``scripts/scan_en_check.tcl`` takes every flop's ``SE`` pin in shift and asks whether it has a setup check and a hold
check against the clock of its own domain, and with what slack. It reads the kit views of one corner through
``flow/kit_views.tcl`` and ``scripts/read_layout.tcl``, the routed DEF with its SPEF, and the shift constraints, with
propagated clocks. A domain's pins are the ``SE`` pins of the edge-triggered registers of its clock. Only a path
launched and captured by that clock counts, as a setup or hold check. A path under a max delay or a false path, as
the crossings are, does not. The session fails and prints the count when a pin lacks either check, when a slack is
negative, when a flop's ``SE`` pin belongs to no listed domain or to two, or when a domain has no pin.

``make scan-en-check`` runs it at SS and then at FF, one session each, and fails if either does. ``SCAN_EN_DEF``
and ``SCAN_EN_SPEF`` default to ``6_final`` of the layout, and ``SCAN_EN_SDC`` to the patched copy of the shift
constraints (``CONSTRAINTS_DIR``; ``build/eco/src/constraints/`` in release 1.1's checks, Implementation flow note,
section Shift constraints for release 1.1). Each pin's slacks are written to ``se_pins_SS.tsv`` and ``_FF.tsv`` in the
check folder. Release 1.1's ``make signoff`` runs it on the ECO layout with the patched copy.

We ran it on the release layout (``final.def`` and ``6_final.spef``, copied to ``build/scan_en/layout/``),
on the base shift constraints and on the patched copy:

::

    make scan-en-check SCAN_EN_DEF=build/scan_en/layout/final.def SCAN_EN_SPEF=build/scan_en/layout/6_final.spef \
        SCAN_EN_SDC=constraints/shift.sdc SCAN_EN_DIR=build/scan_en/check_base
    make scan-en-check SCAN_EN_DEF=build/scan_en/layout/final.def SCAN_EN_SPEF=build/scan_en/layout/6_final.spef \
        SCAN_EN_DIR=build/scan_en/check_next

On the base file both corners failed with 1,125 pins, the ``SE`` pins of tx0_clk (493), tx1_clk (493) and ref_clk
(139), which have neither check. On the patched copy both corners passed.

.. list-table:: Worst slack of the ``SE`` pins against their own clock, patched shift constraints, ps
   :header-rows: 1

   * - Domain
     - ``SE`` pins
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - core_clk
     - 8,935
     - 6,239.6
     - 52.9
     - 6,423.8
     - 35.9
   * - tx0_clk
     - 493
     - 6,384.1
     - 88.3
     - 6,512.0
     - 55.1
   * - tx1_clk
     - 493
     - 6,384.7
     - 107.0
     - 6,509.1
     - 64.0
   * - ref_clk
     - 139
     - 6,409.2
     - 110.1
     - 6,519.3
     - 67.8

The core_clk figures are the same on both files. No pin misses, so the layout ECO has no hold repair to make on
``scan_en``. Each session took about 80 s with four threads.

The check does not show that the added budgets leave the other domains' pins alone. That rests on the three false
paths of the patch, and on the exception counts in the Implementation flow note.


Release 1.1 checks
------------------

Release 1.1's ``make signoff`` runs the checks above on the ECO layout, with the patched copy of the constraints and
bench (``ECO_CHECK_VARS`` in ``eco/eco.mk``), and these besides:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - What it does
     - Seen failing on
   * - ``release-1.0-check``
     - The rebuilt 1.0 final DEF must have release 1.0's SHA-256 before the ECO starts.
     - a copy of the DEF with one comment line added: ``release-1.0-check: /tmp/bad/final.def has sha256
       5330483a...``, make error
   * - ``underrun-crossing``
     - The unit bench of the underrun toggle's crossing (testbench note).
     - ``HOLD_CYCLES`` at 0 (29,376 checks) and the toggle cleared by the tx reset (4,697)
   * - ``seed-sweep``
     - Every bench case on the RTL from random start states (seeds 1 to 3 in ``make signoff``).
     - the 1.0 bench: ``order`` failed 17 of 200 seeds
   * - ``scan-en-check``
     - Every flop's SE pin has a setup and a hold check against its own clock in shift (section Scan enable timing).
     - release 1.0's shift constraints: 1,125 pins without either check
   * - ``eco-edge-report``
     - Wires of the 1.0 and 1.1 layouts within 0.4 um of the east edge on M3, M4 and M5, and a failure if any 1.1 net
       has M5 there (``eco/edge_clearance.py``).
     - the 1.0 DEF with ``--max-nets 0``: 18 nets on M5, exit 1
   * - ``eco-lef-unchanged``
     - The 1.1 abstract equals release 1.0's but for its generator line.
     - a 1.1 LEF with one pin rectangle moved by 24 nm: the difference printed and FAIL
   * - ``eco-port-diff``
     - Every port's worst setup and hold slack of both releases, as sign-off reads them, by port group
       (``eco/port_slack_diff.py``). A report; it fails only on a missing or unreadable input.
     - 
   * - ``eco-port-compare``
     - After the sign-off command: the worst slack at every endpoint of a port path in the ECO's timing
       (``eco/eco_measure.tcl``) against sign-off's, within 2 ps (``eco/port_slack_compare.py``).
     - the ECO's timing of the 1.0 layout against sign-off's timing of 1.1: 34,405 paths off or missing, FAIL;
       in run S8 it failed on its own fault (section below)

The ECO's stages fail on their own conditions: the patch on a moved start cell, the routing on router violations,
unrouted nets or antennas, and the repair on a start cell moved, resized or removed. In the first runs of the repair
its timing repair moved start cells along late paths, and the stage failed with ``16 start cells moved in
placement``; every start cell is now locked and marked not to be touched through the repair.

In run S8 ``eco-port-compare`` set each of sign-off's rows against the ECO's worst at that endpoint. Sign-off lists
one row for each kind of check at an endpoint, such as a setup row from the core_clk reset and an output setup row
from the register at an AXI output, so shift showed 6,449 differences of up to 3 ns that were not there. It now takes
sign-off's worst per endpoint; on S8's data every one of 103,555 port paths agrees within 0.01 ps. Our exception count
on the 1.1 layout gives 110,424 excepted endpoints, and so does sign-off's report. The 110,420 once quoted for
sign-off was its verdict line's ``1.1042e+05`` (``runs/r12_exception_count.rst``).

Open points
-----------

- Idle power misses its limit by a factor of almost three. In the idle window the shaper's gated clock toggles in
  every cycle, so the shaper draws 1.96 mW there against 1.98 mW under load, while the queues, scheduler and fetch
  gates stay closed. The specification expects that gate to close once a sweep has changed nothing. The clock tree
  still draws 1.8 mW and the register file 0.45 mW, so a closed shaper gate alone would leave the ratio near 30%,
  less the shaper's share of the clock tree.
- The chain file is rewritten by every placement. A check of an older stage against a newer chain file reports
  differing connections and fails the simulation, so the file should be kept with the stage it belongs to.
- A routed stage with shorts is timed on global-route estimates. This happened once, on a ``5_route`` with six nets
  touching another net's metal, where the Gray spreads stayed under 30 ps.
- The reset register list follows a reset only through logic. Registers that a reset clears through another
  register, such as ``u_time.tick_q`` behind the one-cycle ``reset_held`` and the registers behind
  ``u_time.restart_q``, are not listed. 290 bits have a reset pin that is not forced this way, and only 4 registers
  on ``ref_clk`` are listed. Registers kept in arrays and the 4,734 registers without a listed reset are not judged, nor are the
  latches inside the clock gates and the macros' outputs.
- The probe takes the RTL name from the instance name up to the ``$_`` suffix that synthesis appends. A register
  renamed another way drops out of the check without a message, and only a list that matches no register at all
  fails.
- The model comparison reads the models through OpenSTA, as a chip would, and not the tables themselves. A table
  entry away from the operating point (zero input slew, 10 fF load) can be wrong without a failure. The models'
  arcs are compared only in the functional mode, and against the views' netlist and SPEF, not a fresh extraction.
- A model that asks up to 17 ps more than the block at an input passes. The joint input term of that value is
  measured on layout N9, and a new layout must measure it again (``make model-joint-inputs``).
- The hold arc of ``axi_bready`` asks 6.05 ps more at SS than the model writer's own timing of the block, and the
  cause is not known.
- The hand-off figures of port paths under a path delay bound are listed, not checked, because their clocked
  figure is not what the bound asks.
- Not measured here: early arrivals on the Gray buses (the crossings have no hold check), glitch power, power at
  other corners, scan capture and test coverage.
