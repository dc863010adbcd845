Release 1.3: metal-only trial on layout L7 (run M1)
===================================================

Release 1.3 carries 38 groups of 15 spare cells in its base layers, with the gates' inputs on the group's tie nets and
their outputs open. We wired two of them into a live net of a copy of the routed layout L7 by metal alone, to see
whether a later functional fix can go in that way. The change is a buffer built of spares, so the function stays as
it is and equivalence can judge it. The release itself is not changed.

Run M1 is ``make r13-metal-trial`` at commit e6a7060 with ``R13_METAL_START`` set to L7's layout folder (final DEF
sha256 79026537...), on four threads. ``r13/metal_trial.tcl`` runs through the stock flow's ``run`` target on a copy
of L7's ``6_final.odb`` and writes ``6_1_fill.odb``. The final report and the GDS merge then run as the ``gds`` rule
runs them, and the sign-off command judges the copy with ``r13/metal_trial.toml`` in three ``--only`` runs, each with
its own ``--out``. The trial's final DEF has sha256 b2fadd11..., and every figure below is from run M1. Commit
601c5b4 changes only the target's prerequisites, and ``make r13-metal-trial-layout`` there gave the same final DEF
and a GDS that differs only in the time stamps of its library and cell records.

The change
----------

The script takes the spare groups in the order of the spare map and, in each, the candidate nets nearest to the
group's centre. A candidate has one driver and one to seven loads, all on standard cells that lie within 8 um of the
centre in x and y. It has no port, macro, clock, clock gate enable, SI or SE pin, no clock, reset or scan name, and no
reset synchronizer, reset port, scan input or scan_en behind it through buffers and inverters. Of the
net-and-group pairs near the groups, 4,303 were left out on a clock, gate or scan pin, 73 as no plain signal net, 44
on their names, 35 on a macro, physical or spare cell, 20 behind a reset synchronizer or its bypass and 12 behind
the scan inputs or scan_en.

The first group, queues_0, had a free NAND2 and inverter. Its four nearest candidates were timed in functional mode at
SS and FF on the router's extraction of the copy, and the fourth was the first with at least 200 ps of setup and
40 ps of hold slack at both corners:

.. list-table:: Candidates of group queues_0 (slack in ps)
   :header-rows: 1

   * - Net
     - Distance (um)
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``_052461_``
     - 0.1
     - 119.5
     - 486.4
     - 233.9
     - 122.9
   * - ``_043413_``
     - 0.5
     - 155.5
     - 524.9
     - 250.5
     - 132.7
   * - ``_043415_``
     - 0.6
     - 197.1
     - 548.1
     - 119.4
     - 54.5
   * - ``_043383_`` (chosen)
     - 0.6
     - 263.0
     - 587.5
     - 261.8
     - 141.8

The chosen net ``_043383_`` is driven by ``_086505_/Y`` (``INVx1_ASAP7_75t_L``) into ``_096287_/A3``
(``AO331x1_ASAP7_75t_L``) and ``_095472_/A1`` (``AO32x1_ASAP7_75t_L``). The driver now feeds input A of the group's
first NAND2, whose input B stays on the group's tie-high, and the group's first inverter drives the two loads:

.. list-table:: Spares used (group queues_0, centre at 39.47, 56.20 um)
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Before
     - After
   * - ``spare_queues_0_nand2_0``
     - ``NAND2x1_ASAP7_75t_L``
     - 39.042, 55.890 (MX)
     - A and B on ``spare_queues_0_high``, Y open
     - A on ``_043383_``, B on ``spare_queues_0_high``, Y on ``spare_queues_0_nand2_0_y``
   * - ``spare_queues_0_invx1_0``
     - ``INVx1_ASAP7_75t_L``
     - 40.176, 56.430 (MX)
     - A on ``spare_queues_0_low``, Y open
     - A on ``spare_queues_0_nand2_0_y``, Y on ``spare_queues_0_invx1_0_y`` (the former loads)

Routing
-------

The rewiring runs between ``global_route -start_incremental`` and ``-end_incremental``. The wires of the five
changed nets are destroyed there, and the detailed router routes them again with the rest of the layout in place.
Fill is not removed, since no cell is placed. The detailed route took 2 s and the whole script 20 s. The router left
no violation, the antenna check found none and every net is routed. No cell was added, removed, resized or moved,
fill included, and no other net's wire changed in length, shape count or box.

.. list-table:: Nets routed again
   :header-rows: 1

   * - Net
     - Wire before (um)
     - Wire after (um)
   * - ``_043383_``
     - 0.70
     - 1.21
   * - ``spare_queues_0_nand2_0_y`` (new)
     - 0
     - 1.49
   * - ``spare_queues_0_invx1_0_y`` (new)
     - 0
     - 1.06
   * - ``spare_queues_0_high``
     - 1.44
     - 1.30
   * - ``spare_queues_0_low``
     - 4.41
     - 4.67

The two spares cost the net 32.1 ps of setup at SS, and the whole design's worst slacks did not move:

.. list-table:: Slack in functional mode (ps), the router's extraction before and after
   :header-rows: 1

   * - Paths
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - Through ``_086505_/Y``, before
     - 263.0
     - 587.5
     - 261.8
     - 141.8
   * - Through ``_086505_/Y``, after
     - 230.9
     - 570.8
     - 282.0
     - 152.7
   * - Whole design, before and after
     - 32.1
     - 159.6
     - 21.1
     - 8.0

Sign-off on the copy
--------------------

``r13/metal_trial.toml`` is no release configuration. It includes the grade's locked limits and has release 1.3's
design, modes, macros and ``[[inserted]]``, the trial's DEF and GDS, and a ``[frozen]`` table that holds the base
layers and placement to the start's final DEF, given by make as ``-D start``.

.. list-table:: Sign-off runs of M1
   :header-rows: 1

   * - Run
     - Check
     - Result
     - Figures
     - Time
   * - ``--only frozen``
     - frozen
     - PASS, 2 of 2 items (base_layers, placement: 0 changes)
     - cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5
     - 78 s
   * - ``--only drc,lvs``
     - drc
     - PASS, 3 of 3 items (GDS wires and cells equal the database's, deck)
     - drc_violations 0, 44,048 markers in 16 rules that stock blocks break too, 56 of the die's 280 windows
     - 541 s
   * - ``--only drc,lvs``
     - lvs
     - PASS, 7 of 7 items
     - metal and vias traced to the cells' pins, macros as their LEF pins
     - 91 s
   * - ``--only equiv``
     - equiv
     - PASS, 6 of 6 items
     - compared with scan_en = 0, scan outputs not compared
     - 34 s

The whole target took 11 minutes 47 s on four threads: 47 s for the copy, its routing, final report and GDS, and
the rest in sign-off.

What the trial showed
---------------------

A metal-only change can use the spares of release 1.3, as M1 shows for one group. The router reached both spare
gates and the tie nets beside them, the two new nets took 2.6 um of wire, and sign-off's frozen check found the base
layers and placement of L7 unchanged, with nets_rerouted equal to the five nets that the change touched.

Nothing in the spare design stopped the change, but two things must be known to whoever writes the next one:

- The spare gates and both tie nets of every group carry ``dont_touch`` in the routed database, and that stops every
  edit of their connections. On L7's database, before the flag was cleared, connecting the NAND2's A gave
  ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_queues_0_nand2_0`` and disconnecting it
  ``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_queues_0_nand2_0``. With the cell's
  flag cleared, the tie net still refused:
  ``[ERROR ODB-0372] Attempt to disconnect iterm spare_queues_0_nand2_0/A of dont_touch net spare_queues_0_high``.
  The flag must therefore be cleared on the tie nets as well as on the cells used. The script sets it again on the
  tie nets after the rewiring.
- The gates' inputs are not all tied low. ``r13/spares.tcl`` ties the NAND2 and OAI21 inputs to the group's
  tie-high and every other input to the tie-low, so a NAND2 used as an inverter or a buffer keeps one input where it
  is. Each tie net serves the whole group (the tie-high 7 inputs, the tie-low 15), so every input moved off it makes
  the tie net a changed net. Here both were routed again with no trouble.

The integration notes' section on spare cells now gives both, with the sequence of this trial.

Run M2 on the release's layout L8
---------------------------------

Run M2 is ``make r13-metal-trial`` at commit 42b4f37 on layout L8 (final DEF sha256 6b156c31...), the release's
layout, on four threads. It chose net ``_043415_`` in group queues_0 (``_086537_/Y`` to ``_095473_/A1``, setup
205.3 ps at SS and hold 53.6 ps at FF before, 170.1 ps and 67.6 ps after), used the same NAND2 and inverter, and
rerouted five nets (the net, the two new ones and both tie nets) with no router violation and no other net moved.
Sign-off on the copy, each run with its own ``--out``:

.. list-table:: Sign-off of the trial copy of L8 (run M2)
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``frozen`` (base_layers, placement)
     - PASS, 2 of 2; no cell added, removed, resized or moved; 5 nets rerouted
     - 106 s
   * - ``drc``
     - PASS, 3 of 3
     - 712 s
   * - ``lvs``
     - PASS, 7 of 7
     - 119 s
   * - ``equiv``
     - PASS, 6 of 6
     - 48 s

The trial's final DEF has sha256 0731d225... The spare design of L8 serves a metal-only change as L7's did.

Not tried or not checked
------------------------

- Only one group (queues_0) and two cell types (NAND2, INV) were used. The other groups' output pins, and the XOR2,
  AOI21, OAI21, NOR2 and BUFx2 spares, have not been wired by a change.
- The spare flop was not used. Its data input sits on the group's tie-low with the gates' inputs, so it is moved off
  in the same way. Its QN drives the next SI of its chain, and a functional load on it was not tried.
- Sign-off's DRC ran its deck on 56 of the die's 280 windows, and its summary does not say whether the trial's window
  was among them. The change's own wires rest on the router's check (0 violations) and on the GDS being equal to the
  database.
- The net was timed in functional mode only, on the router's extraction. Sign-off's timing was not run on the copy.
- The router moved no other net here. A change in a busier place may move neighbours' wires, which nets_rerouted
  would count.
- M1 started from L7, and M2 repeats it on the release's layout L8.
