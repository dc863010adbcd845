1 GHz grade: power grid below M9 (W0 to W4, P8)
===============================================

The grade's static drop limit is 18.9 mV per rail (2.7% of the power corner's 0.7 V), with the macro powers at 1 GHz.
No layout of the grade exists yet, so the grid was designed on release 1.1's final placement: ``make grid-study``
strips its supply wiring, draws a grid from a settings include with OpenROAD's grid generator, checks that every
shape of both nets is connected and that the M9 pins are unchanged, and writes a DEF. Sign-off's drop check then ran
alone on that DEF, with a configuration kept under ``build/`` that includes the grade's locked limits, reads release
1.1's functional constraints with core_clk at 1.0 ns and takes the workload at ``+period_ns=1.0``. Total power is
103 mW, 88 mW of it in the macros (each gets its Liberty power and the limits' figure, so a two-port macro draws 7.4
to 9.3 mW). ``make grid-drop`` splits each node's drop by layer from sign-off's segment currents, and reproduces
sign-off's worst figure within 1% (21.60 mV against 21.60 mV) or fails.

With the released grid (W0) the worst point is the committed-rate table, a two-port macro, at 21.60 mV on VDD::

    M4 bar 2.50  V4 2.89  M5 0.94  V5 1.41  M6 4.04  V6 0.50  M7 4.62  V7 0.87  M8 3.62  V8 0.21 (mV)

The drop sits around the two-port macros, mostly in the path from M6 through M7 to M8. Each step below was derived
from that split before it ran (Implementation flow note, section Power grid of the 1 GHz grade).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Worst place
   * - W0
     - released
     - 21.6 mV (3.09%)
     - 20.9 mV (2.98%)
     - ``u_committed``, ``u_peak``
   * - W1
     - M8 at 10.8 um pitch in place of 21.6 um
     - 16.9 mV
     - 16.5 mV
     - ``u_gate_queue``
   * - W2
     - W1 and three M5 pairs at 2.7 um over each two-port macro
     - 14.3 mV
     - 14.4 mV
     - ``u_gate_queue``
   * - W3
     - W2 and one M7 pair over each two-port macro (the grade's grid)
     - 9.0 mV (1.29%)
     - 10.6 mV (1.51%)
     - ``u_groups``
   * - W4
     - W3 with 0.216 um M5 over the two-port macros (not taken)
     - 7.0 mV
     - 8.7 mV
     - ``u_peak``

W4 gains 2 mV but takes another 7% of the M5 tracks over the two-port macros, where the AXI pin routes cross, so W3
is the grade's grid (``grade_1g/pdn.mk``, ``grade_1g/pdn_extra.tcl``). It takes M5 from 8.9% to 9.4% of the core's
tracks and M7 from 12.9% to 13.6%, and over the two-port macros M5 from 9.8% to 16.8% and M7 from 6.8% to 14.4%.

P8 is run P7 (``runs/r12_grade_placement.rst``) with W3 in the grade's flow. The grid check passed (every shape of
VDD and VSS connected), placement read -42.2 ps at SS in func and +1,283.5 ps in shift, and after the tree +8.3 ps at
SS and +11.3 ps of hold at FF. Global routing used 24.2% of the resources with an overflow of 24 (4 with the released
grid on P6), the tightest area at 101% of what detailed routing can fill. On P8 the input-to-output check passes (the
forwarded clock alone), the placed netlist is equivalent to the RTL, and the early sign-off passes lock, placement,
exceptions, constrained and sdc (54,255 timed endpoints, 38 exceptions).

Not run: the drop on the grade's own layout, which needs its routed DEF; spacing of the new straps to signal wires,
which the study DEF overlaps; the LEF comparison with release 1.1. The W runs rest on release 1.1's cells and
activity, and on the drop check's model of each macro's current at the middle of its bars.
