First synthesis and the choice of NUM_LLID
==========================================

The first synthesis of the whole RTL ran at the slow corner with LVT, RVT and SLVT cells, the functional constraints
and registers kept, before any layout. It was repeated at four values of ``NUM_LLID`` to find the value that comes
nearest the planned 50,000 cells. The logic that scales with the LLID count is the per-LLID state of the decision
pipeline (pickable count, head class, channel mask, hints) and the request vectors of the pick.

.. list-table::
   :header-rows: 1

   * - NUM_LLID
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack, ideal clocks (ps)
   * - 128
     - 42,360
     - 8,907
     - 11,326
     - -397
   * - 192
     - 46,327
     - 9,483
     - 11,834
     - -406
   * - 240
     - 49,944
     - 9,915
     - 12,256
     - -251
   * - 256
     - 50,742
     - 10,059
     -
     -

Each LLID costs about 60 cells. We set ``NUM_LLID`` to 240, which gives 49,944 cells against 50,742 at 256. The value is
a multiple of 3 and of 16, so the refill sweep takes exactly 320 core cycles and the pick's sixteen groups of sixteen
have one group empty. The store then holds 784 descriptors.

The runs were made on the RTL of commit 0cb07ab (the first complete top level) with ``make synth NUM_LLID=N``. The
figures at 128, 192 and 240 come from ``build/countN/synth/reports/results.txt``; the one at 256 from the first
``make synth``. The worst slack is the synthesis estimate before any repair. Two port paths (the AXI readies from a
core_clk register, and ``desc_valid`` into the free-slot counter) were mended in the commit that set the value.
