Timing models: the hold arc of axi_bready (M1)
==============================================

The integration notes (section Pessimism of the timing models) list an excess of the models' hold arc of
``axi_bready`` over the router's own timing of the block with joint inputs, 6.05 ps at SS on release 1.1, with no
cause found. We traced it on the views of the 1 GHz grade and of release 1.1. The excess is joint input switching
in the model writer at a gate that takes ``axi_bready`` on two inputs through different nets. The router's block
timing, with the same joint input setting, joins only inputs on one net, so ``make model-joint-inputs`` measures
nothing on this port. OpenSTA joins no inputs at all.

Views and runs
--------------

Three sets of views were used, copied from the main build:

- the grade's views on the final DEF with SHA-256 ``15f53a19...``, which has the ``axi_clk`` delay buffer behind
  the divider (``axi_clk_delay_0``), run M1,
- the grade's earlier views on ``57dced00...``, without that buffer,
- release 1.1's views on ``1942e96a...``.

::

    make BUILD=build/grade_1g_b VIEWS_DIR=build/grade_1g_b/views COMPARE_DIR=build/grade_1g_b/compare \
        COMPARE_JOBS=3 views-compare
    make BUILD=build/grade_1g_b VIEWS_DIR=build/grade_1g_b/views COMPARE_DIR=build/grade_1g_b/compare \
        JOINT_DIR=build/grade_1g_b/joint_inputs model-joint-inputs
    make BUILD=build/grade_1g_b VIEWS_DIR=build/grade_1g_b/views WRITER_DIR=build/grade_1g_b/model_writer \
        model-writer-joint
    make BUILD=build/grade_1g_b VIEWS_DIR=build/grade_1g_b/views WRITER_DIR=build/grade_1g_b/model_writer_cut \
        WRITER_CUT="_073477_/A2 _074248_/A2" model-writer-joint

The first two targets ran the same way on the other two sets. ``views-compare`` passed on all three (6.5 and 6.6
minutes with three jobs on the grade, 12.1 with two on release 1.1). ``make model-writer-joint`` writes every
corner's model again as ``flow/views.tcl`` writes it, once with joint inputs at 1 and once at 0. The first write
equals the model of the views at all three corners (``1281 arcs, 0 changed`` and the same file but for its
generator line), so the run is the writer's. On the other two sets the same run was made by hand at each corner.

Figures
-------

The hold figures of ``axi_bready`` in ps, at SS / TT / FF. The block figures are the worst over the capture registers,
counted from ``core_clk`` as the model's arc is.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade, ``15f53a19``
     - grade, ``57dced00``
     - release 1.1
   * - model as written
     - 161.09 / 124.65 / 109.02
     - 138.25 / 113.01 / 101.11
     - 133.05 / 113.12 / 102.46
   * - block, OpenSTA
     - 157.09 / 121.83 / 106.59
     - 133.95 / 109.91 / 98.54
     - 126.31 / 106.93 / 99.38
   * - block, router with joint inputs
     - 157.04 / 121.75 / 106.58
     - 133.88 / 109.86 / 98.53
     - 127.00 / 109.33 / 99.58
   * - block, router without
     - 157.04 / 121.75 / 106.58
     - 133.88 / 109.86 / 98.53
     - 126.31 / 106.93 / 99.38
   * - model less router block with joint inputs
     - +4.05 / +2.90 / +2.44
     - +4.37 / +3.15 / +2.58
     - +6.05 / +3.79 / +2.88
   * - model written with joint inputs at 0
     - 157.04 / 121.75 / 106.58
     - 133.88 / 109.86 / 98.53
     - 126.31 / 106.93 / 99.38
   * - model with the second input cut, and the block so cut
     - 157.04 / 121.75 / 106.58, the same
     - 133.88 / 109.86 / 98.53, the same
     - 132.49 / 112.94 / 102.20, the same

The release 1.1 row reproduces the 6.05, 3.79 and 2.88 ps of the integration notes exactly.

Cause
-----

On the grade the worst hold path runs from the port through two hold buffers and ``input396`` into input B of the
``OAI21x1`` ``_073477_``, and from its output through A3 of the ``AO33x2`` ``_073720_`` to D of
``write_abort_q``. The same net ``net396`` also drives input A of the ``AND3x1`` ``_068536_``, whose output reaches
A2 of ``_073477_`` 32.8 ps after B at SS. The router's report of the path on the earlier grade views (SS, derated)::

    65.424 ^ _073477_/B (OAI21x1_ASAP7_75t_L)
    76.941 v _073477_/Y (OAI21x1_ASAP7_75t_L)        11.518
   109.042 v _073720_/Y (AO33x2_ASAP7_75t_L)        31.762
   109.085 v u_axi.write_abort_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

There the block's figure is the capture latency from ``core_clk`` less the data delay plus the library hold time,
237.921 - 109.097 + 5.058 = 133.883 ps in the router (OpenSTA: 237.969 - 109.085 + 5.062 = 133.946 ps). The model
gives 138.25 ps. With the same clock and hold time that is a data delay of 104.73 ps, 4.37 ps shorter than any path
the block timer reports. Three runs place all of it at ``_073477_``:

- with joint inputs at 0 the writer's arc equals the block figure at every corner, and all 643 input setup and hold
  figures of the SS model match the router's block within 0.024 ps,
- with joint inputs at 1 every other port's arc matches the router's block with joint inputs within 0.01 ps, and
  only ``axi_bready`` and ``axi_rready`` (+3.23 ps on the earlier views, at the ``OA22x2`` ``_074248_``, inputs B1
  and A2) differ,
- with A2 of ``_073477_`` taken off its net the block's path is unchanged (109.097 ps) and the model's arc falls to
  the block figure at all three corners.

On release 1.1 the gate is the ``OA332x1`` ``_072613_``, which takes the port at B3 from the ``AO21x1`` ``_072192_``
and at A1, B1 and C1 through an inverter and an ``AND2x2``. Taking B3 off its net makes model and block equal
again. The ``AO32x1`` ``_072614_``, whose A1 and B1 share one net, is joined in both timers and adds nothing to the
difference. The grade's delay buffer moves both sides alike (the block by +23.16 ps at SS), and the excess went from 4.37
to 4.05 ps, which we did not take apart.

Ruled out
---------

Each of these gave the same model arc or the same figure on both sides:

- the ``core_clk`` to ``axi_clk`` latency through the divider gate, with the kit's clock gate condition or without
  it, and the source latency of 0 that the writer sets (the writer's own block timing and OpenSTA's agree within
  0.05 ps),
- a common path credit (none, because the input shares no clock path with its capture),
- the slews at the port and at ``core_clk`` (0 on both sides, the first table entry),
- the capture register and edge (``write_abort_q`` on the rising ``axi_clk`` edge in both),
- the setup arc of ``axi_bready``, which matches the router's block within 0.01 ps.

Open
----

- The writer's own amount at ``_073477_`` is not in any report. The router's delay report shows the joint term only
  for inputs on one net, and putting A2 onto ``net396`` changes its parasitics and its loads, so the 4.37 ps were
  not rebuilt by hand from the cell tables.
- Other ports have such gates on their worst hold paths (``axi_awvalid`` at ``_074356_``, ``axi_wvalid``,
  ``fetch_req_ready``, ``fetch_rsp_valid``, ``gate_req_data[56]``) and show no excess. We have not found which
  gates the writer joins.
- On the ``15f53a19`` views the same effect appears on a late arc. The setup arc of ``axi_rready`` asks +4.32 /
  +2.96 / +2.30 ps more than the router's block with joint inputs, and the model written at 0 matches the block. It
  was not traced to a gate.
- ``make model-joint-inputs`` still measures only the joint term that the block timing sees. The excess found here
  is at most 6.05 ps on any layout so far, on a port whose figure is far inside the tolerance. No term of the
  tolerance covers it.
