1 GHz grade: first gate-level simulation (G1, G2)
=================================================

Sign-off's gatesim check runs every case of the bench on the synthesized netlist (``[files] synth``) and on the final
netlist, which it writes from the layout named by ``[files] def``, each from three random starts and from all ones.
It had not run on the grade, whose configuration names ``build/grade_1g/layout/final.def``, a layout that part 1 does
not build. We ran it on the grade's synthesized netlist and on its placed DEF, so that the time of the check is known
before the layout of part 2.

The netlist and the placed DEF were built from commit 98f6d06 with ``make g1g-synth SYNTH_THREADS=4`` and ``make
g1g-place NUM_CORES=4`` (sha256 d2d3249f... and 22cd21ef...). The placement check passed 66 of 66 with 57,805 cells,
10,136 scan flops and 8.1% SLVT. The configuration was a copy of ``signoff/harwich_dss_1g.toml`` in
``build/r12/g1g_gatesim.toml``, outside the repository, whose one change is ``def`` pointing at the placed DEF::

    sed 's|^def = "$build/grade_1g/layout/final.def"$|def = "$build/grade_1g/layout/results/asap7/harwich_dss/base/3_place.def"|' \
        signoff/harwich_dss_1g.toml > build/r12/g1g_gatesim.toml
    signoff run build/r12/g1g_gatesim.toml --only gatesim -j 4 --out build/signoff/g1g-gatesim

Result
------

Every case passed on both netlists from every start. The verdict line, and two of the 24 items of ``report.json``::

    PASS  gatesim      24 of 24 items passed, 424 s
    synth/test=shaping   pass   passes from seed1, seed2, seed3, ones
    final/test=shaping   pass   passes from seed1, seed2, seed3, ones

The check took 424.5 s at ``-j 4`` (426.6 s for the command). The placed netlist has the scan flops stitched, and
``scan_en`` was held at 0 as ``[[inserted]]`` states. Before the first run each netlist was flattened (31 s and 30 s),
translated by Verilator (47 s and 52 s) and compiled (43 s and 88 s), so the first simulation started 121 s after the
check wrote its first file. The 96 simulations then ran four at a time for about 300 s. They took 380 s of simulation
on the synthesized netlist and 614 s on the placed one, against 22.5 s for the twelve RTL runs of B15 at ``-j 3``
(``runs/r12_bench_two_periods.rst``). A start of the placed netlist costs about 6.8 times the RTL run.

.. list-table:: Simulation time of each case at 1.0 ns, seconds (G1; RTL from B15 at ``-j 3``)
   :header-rows: 1

   * - Case
     - RTL, one run
     - Synthesized, four starts
     - Placed, four starts
   * - ``workload``
     - 2.0
     - 36.6
     - 53.3
   * - ``idle``
     - 0.9
     - 15.3
     - 27.7
   * - ``reset_core``
     - 1.7
     - 30.3
     - 47.9
   * - ``reset_tx``
     - 2.0
     - 32.5
     - 59.1
   * - ``reset_ref_axi``
     - 1.9
     - 33.0
     - 51.2
   * - ``order``
     - 1.1
     - 21.4
     - 27.5
   * - ``shaping``
     - 7.5
     - 124.6
     - 188.3
   * - ``capacity``
     - 1.3
     - 20.4
     - 31.1
   * - ``gate``
     - 0.7
     - 11.0
     - 17.8
   * - ``latency``
     - 1.8
     - 30.0
     - 57.1
   * - ``ready_reset``
     - 1.3
     - 19.9
     - 42.4
   * - ``regs``
     - 0.3
     - 5.4
     - 10.6
   * - all twelve
     - 22.5
     - 380.4
     - 613.9

The times are the ``Verilator: cpu`` lines of the run logs, summed over the starts. One start of ``shaping`` took 30.4
s to 31.7 s on the synthesized netlist and 45.7 s to 47.9 s on the placed one.

The committed configuration was run too (G2, ``signoff run signoff/harwich_dss_1g.toml --only gatesim -j 2 --out
build/signoff/g1g-gatesim-nodef``). The synthesized netlist passed its 48 starts again, in 450.3 s of simulation, and
the check ended in an error on the missing layout::

    ERROR gatesim      12 of 13 items passed, 377 s
            error final/build: files.def: there is no file build/grade_1g/layout/final.def

Not checked
-----------

- The routed netlist. The placed one has no clock tree, no hold buffers and no post-route repair, so the check must
  run again on the grade's final DEF, and its runs will take longer than these.
- Timing. Cells come from Liberty without delay, so the runs show function and reset behaviour alone.
- The clock gate bench (``[[extra_bench]]``, ``+test=idle``), which reaches inside the design and does not run on a
  netlist, and the scan shift, which this check holds off.
- The grade's own configuration on a final netlist. Its ``gatesim`` fails until ``final.def`` exists (G2).
- The simulator ran none of these netlists.
