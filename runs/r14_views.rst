Release 1.4: the hand-off views on layout N8
============================================

Run S30 (``make signoff SIGNOFF_ARGS=--record`` on layout N8, commit 53d6647) failed two checks of the hand-off
views, and both were listed in ``signoff/pending`` with their cause not traced:

.. code-block:: text

   FAIL SS: desc_valid hold: model 126.29 ps, block 94.07 ps (u_decision.u_queue_mgr.intake_pointer_q[9]$_DFFE_PP_/D)
   FAIL SS: desc_valid setup: model 322.23 ps, block 300.19 ps (u_decision.u_queue_mgr.u_free_list.unclaimed_q[8]$_SDFF_PP1_/D)
   views_compare: FAIL

   FAIL shift SS setup: 1.656397 ns read back, 1.658429 ns in the sign-off timing
   FAIL shift SS hold: 0.022521 ns read back, 0.024628 ns in the sign-off timing
   views_readback: FAIL

Both checks compare against a tolerance that the notes derive from the layout, and both tolerances had been
derived on release 1.0 and 1.1 layouts. The runs below trace each difference to its term and derive the tolerance
on N8, and again on layout N9, which replaced N8 once synthesis took the kit's weak cells (``r14_area.rst``, run
A5). No view, constraint or layout changed for these runs.

Model comparison
----------------

- J1: ``make model-joint-inputs`` on N8's views, after run S30's comparison. The writer's timer of the block with
  and without joint input switching:

  .. code-block:: text

     figure_change SS joint inputs: 1125 figures, at most +32.22 ps more (desc_valid hold +32.22, desc_valid setup +22.04, desc_data[62] setup +21.91)
     figure_change TT joint inputs: 1125 figures, at most +18.54 ps more (desc_valid hold +18.54, ...)
     figure_change FF joint inputs: 1125 figures, at most +13.58 ps more (desc_valid setup +13.58, ...)

  The same target times the block without joint inputs against OpenSTA's side of the comparison: at most 0.31,
  0.34 and 0.16 ps apart at SS, TT and FF. With joint inputs the writer's timer gives the block 126.288 ps of hold
  and 322.220 ps of setup on ``desc_valid`` at SS, the model's figures to 0.01 ps; without them 94.069 and
  300.184 ps, OpenSTA's. The whole excess is the joint input term. The hold path to ``unclaimed_q[8]`` shows where: ``desc_valid`` reaches the full
  adder ``_087833_`` (``FAx1``) in ``u_decision.u_queue_mgr.u_free_list`` at A, through an inverter chain, and at
  CI, through the carry-out of the adder ``_087831_``. With joint inputs the early rise at SN from CI takes
  -22.07 ps; without them the early path runs through A, whose rise takes 13.73 ps.
- The tolerance's derivation (integration notes, section Pessimism of the timing models) with N8's terms: 32.22 ps
  of joint input switching, 1.96 ps of load interpolation (from the kit, unchanged), 0.31 ps between the two timers
  and 0.005 ps of rounding give 34.50 ps, so ``COMPARE_PESSIMISM`` is 35 (21 on the release 1.0 and 1.1 layouts,
  whose joint term was 18.72 ps).
- VC1: ``make views-compare`` with 35 ps on N8's views: ``views_compare: PASS``. Largest pessimistic figures
  32.22 ps (SS), 18.53 ps (TT) and 13.61 ps (FF), all on ``desc_valid``; outside the west inputs at most 5.39 ps
  (``axi_wvalid`` hold at SS).
- VC2: ``make views-compare-bad-model`` (hold arc of ``gate_req_valid`` raised by 40 ps): ``FAIL SS:
  gate_req_valid hold: model 102.68 ps, block 62.96 ps``, ``views_compare: FAIL``, exit 2, as it must.

Read-back
---------

- The hand-off constraints name, for each clock's port budgets, one register clock pin for all corners: the one
  nearest the mean arrival over SS, TT and FF. Sign-off takes the one nearest the mean at each corner. In shift
  mode run S30's sign-off timing took ``u_shaper.u_llid_pipe.compute_peak_q[55]`` at SS,
  ``u_decision.u_llid_state.class_q[171]`` at TT and ``u_fetch.pool_data_q[6][104]`` at FF for core_clk's
  budgets; the hand-off constraints take ``u_fetch.pool_data_q[2][42]``.
- RP1: an OpenSTA session on the views at SS in shift mode gives the clock arrivals of the two pins:

  .. list-table::
     :header-rows: 1

     * - Pin
       - Late (ps)
       - Early (ps)
     * - ``u_fetch.pool_data_q[2][42]`` (hand-off)
       - 251.37
       - 212.30
     * - ``u_shaper.u_llid_pipe.compute_peak_q[55]`` (sign-off at SS)
       - 253.40
       - 210.19

  The differences, 2.03 ps late and 2.11 ps early, are the read-back's differences in setup (``axi_awready``) and
  hold (``axi_clk_out``) to 0.01 ps, both outputs whose budget counts from that pin. Every other mode and corner
  reads back within 0.38 ps.
- The read-back's tolerance is about twice the largest difference that one reference pin per clock gives (flow
  note, section Read-back), and it was 2 ps for the released layouts. On N8 that difference is 2.11 ps, so the
  tolerance is 4 ps, as the 1 GHz grade's has been since its layout gave 3.2 ps.
- RB1: ``make views-readback`` with 4 ps against run S30's report: ``views_readback: PASS``, the same figures
  (shift at SS -2.03 and -2.11 ps; everything else within 0.38 ps), and each model loaded with 610 ports and 1,147
  arc sets.

Layout N9
---------

Layout N9 is a new netlist and placement, so both terms were measured again on its views (commit 7c18220).

- J2: ``make model-joint-inputs``:

  .. code-block:: text

     figure_change SS joint inputs: 1125 figures, at most +14.47 ps more (axi_bready hold +14.47, fetch_req_ready hold +10.86, axi_rready hold +9.56), at most 0.00 ps less (axi_araddr[2] hold)
     figure_change TT joint inputs: 1125 figures, at most +8.26 ps more (axi_bready hold +8.26, ...)
     figure_change FF joint inputs: 1125 figures, at most +6.84 ps more (axi_bready hold +6.84, ...)

  Without joint inputs the writer's timer lies at most 0.30, 0.23 and 0.22 ps above OpenSTA at SS, TT and FF. The
  term sits at the ``AOI321xp33`` ``_083924_``, whose inputs A2 and B2 both carry ``axi_bready`` (through a
  ``NAND2xp33``, and through it and an ``INVxp33``): with joint inputs the early path to ``u_axi.bvalid_q`` runs
  through A2 and arrives at 103.96 ps, without them through B2 at 136.57 ps. The desc_valid full adder of N8 no
  longer sets a port's figure. 14.47 + 1.96 + 0.30 + 0.005 = 16.74 ps, so ``COMPARE_PESSIMISM`` is 17.
- VC3: ``make views-compare`` with 17 ps: ``views_compare: PASS``; largest pessimistic figures 14.51 ps (SS),
  8.31 ps (TT) and 6.77 ps (FF), all ``axi_bready`` hold; the most optimistic 1.34 ps (``scan_en`` setup at SS).
- VC4: ``make views-compare-bad-model`` (22 ps too strict): ``FAIL SS: gate_req_valid hold: model 90.27 ps, block
  68.22 ps``, exit 2.
- S31 (``make signoff SIGNOFF_ARGS=--record`` on N9): the read-back passed with 4 ps, shift at SS 1.45 ps (setup)
  and 1.17 ps (hold) off, the rest within 0.30 ps. RP2, the OpenSTA session of RP1 on N9's views, gives the
  hand-off's reference pin ``u_decision.u_llid_state.channels_q[142]`` at 251.09 / 212.47 ps and sign-off's
  ``u_shaper.u_llid_pipe.compute_config_q[92]`` at 252.54 / 211.29 ps (late / early), the read-back's differences
  to 0.01 ps. The tolerance follows N9: 3 ps, about twice 1.45 ps.
