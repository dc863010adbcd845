# RELEASE 1.1: FUNCTIONAL ECO ON THE ROUTED 1.0 LAYOUT
# rtl/, constraints/, tb/ and flow/ stay as released, and make rebuilds the 1.0 layout from them. The final DEF must
# then have release 1.0's digest. The 1.1 changes are patches in eco/patches, applied in name order to a copy of rtl/,
# tb/, constraints/ and tests/ in ECO_SRC. The copy is synthesized like the base; eco/patch_plan.py compares the two
# netlists endpoint by endpoint; the patch goes into the routed 1.0 database (eco/eco_patch.tcl), is proved equal to the
# 1.1 netlist, routed (eco/eco_route.tcl), timed as sign-off times it (eco/eco_measure.tcl), repaired and routed again
# (eco/eco_repair.tcl), and ends as the layout's final stage under ECO_BUILD. Each stage is redone when the content of
# its inputs changes. The checks and views of release 1.1 run with ECO_CHECK_VARS, which point the rules above at the
# copy and the ECO's layout.
RELEASE_1_0_DEF_SHA256 := b0b9cef7bc52cd3ff607c9ea8783bc91747afcdc6fc17674fea59ab7bc206a0b

ECO_BUILD    := $(BUILD)/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED   := rtl tb constraints tests
ECO_WORK     := $(ECO_BUILD)/work
ECO_LAYOUT   := $(ECO_BUILD)/layout
ECO_RESULTS  := $(ECO_LAYOUT)/results/asap7/$(TOP)/base
ECO_REPORTS  := $(ECO_LAYOUT)/reports/asap7/$(TOP)/base
ECO_NETLIST  := $(ECO_BUILD)/synth/$(TOP).v
ECO_FINAL    := $(ECO_LAYOUT)/final.def
ECO_CONFIG   := eco/$(TOP).toml
ECO_NAME     := $(TOP)-1.1
ECO_ORFS      = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(abspath $(ECO_LAYOUT)) $(LAYOUT_TOOL_SETTINGS)
ECO_CORNERS  := SS FF
ECO_MODES    := func shift

# Libraries for the patch plan (slow corner, every Vt that synthesis uses) and the flops kept out of the scan chains,
# as flow/config.mk's SCAN_EXCLUDE
ECO_PLAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
                      $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*)))
ECO_PLAN_MACROS  := $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_SCAN_EXCLUDE := '*.stage1_q*' '*.stage2_q*' 'u_clock_reset.u_rst_*'

# The repair aims ECO_SETUP_MARGIN ps past zero setup slack, so that the patch's own paths, which become the block's
# latest, keep some of the headroom that release 1.0 had.
ECO_SETUP_MARGIN ?= 20

# The east edge keep-out for the nets that the ECO routes again along it (eco/eco_route.tcl)
ECO_EDGE_KEEPOUT ?= 0.4
ECO_EDGE_LAYERS  ?= M5

include tools/eco.mk

.PHONY: release-1.0-check release-1.1-check eco-src eco-synth eco-gds eco-measure eco-checks eco-views eco-picture eco-port-compare \
        eco-frozen-config eco-views-renew eco-ci eco-lef-unchanged eco-port-diff \
        eco-edge-report signoff-1.1

# BASE
# A rebuilt release is that release only with its final DEF's digest.
# release, final DEF, digest
define release_check
@digest=$$(sha256sum $(2) | cut -d' ' -f1); \
if [ "$$digest" != "$(3)" ]; then \
    echo "release-$(1)-check: $(2) has sha256 $$digest, release $(1) has $(3)"; exit 1; fi
echo "$(3)" > $@
@echo "release-$(1)-check: the rebuilt layout is release $(1)'s (final DEF sha256 $(3))"
endef

# The rebuilt 1.0 layout is the ECO's start only if it is release 1.0's layout.
$(LAYOUT_DIR)/release_1_0.ok: $(FINAL_DEF)
	$(call release_check,1.0,$(FINAL_DEF),$(RELEASE_1_0_DEF_SHA256))

release-1.0-check: $(LAYOUT_DIR)/release_1_0.ok

# PATCHED COPY
# func.sdc also sets the clocks of synthesis, which reads constraints/ as released, so no patch may change it.
ECO_SOURCE_FILES := $(sort $(foreach dir,$(ECO_COPIED),$(shell find $(dir) -type f)))

$(ECO_SRC)/inputs.sha: $(ECO_SOURCE_FILES) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; patch -p1 --forward --batch --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cmp -s constraints/func.sdc $(ECO_SRC)/constraints/func.sdc || { echo "eco-src: a patch changes func.sdc"; exit 1; }
	sed 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/bench.f > $(ECO_SRC)/tb/bench_copy.f
	touch $@

eco-src: $(ECO_SRC)/applied

ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# Variables that point the checks, the views and synthesis at release 1.1
ECO_CHECK_VARS = BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" CONSTRAINTS_DIR=$(ECO_SRC)/constraints \
                 BENCH_LIST=$(ECO_SRC)/tb/bench_copy.f FINAL_PREREQ= TRUNK_PREREQ= \
                 FLOORPLAN_CHECK_FLOORPLAN=$(FLOORPLAN_RESULT) FLOORPLAN_CHECK_PLACED=$(ECO_RESULTS)/6_final.def \
                 SEED_SWEEP_DESIGN=eco/design.json ECO_RTL_DIR=$(ECO_SRC)/rtl

# SYNTHESIS of the copy, by the base rules in a build folder of its own
$(ECO_NETLIST): $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" synth

eco-synth: $(ECO_NETLIST)

# PATCH PLAN
$(ECO_WORK)/plan.sha: $(NETLIST) $(ECO_NETLIST) eco/patch_plan.py FORCE
	$(stamp)

$(ECO_WORK)/plan.tcl: $(ECO_WORK)/plan.sha
	python3 eco/patch_plan.py --old $(NETLIST) --new $(ECO_NETLIST) --liberty $(ECO_PLAN_LIBERTY) \
	    --macro-liberty $(ECO_PLAN_MACROS) --exclude $(ECO_SCAN_EXCLUDE) --plan $@.new --report $(ECO_WORK)/plan.rpt
	mv $@.new $@

# PATCH AND PLACEMENT
$(ECO_WORK)/patch.sha: $(LAYOUT_DIR)/release_1_0.ok $(ECO_WORK)/plan.tcl eco/eco_patch.tcl $(LAYOUT_DIR)/scan_chains.tsv FORCE
	$(stamp)

$(ECO_RESULTS)/eco_placed.odb: $(ECO_WORK)/patch.sha
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_START_DB=$(abspath $(RESULTS))/6_final.odb ECO_PLAN=$(abspath $(ECO_WORK))/plan.tcl \
	ECO_CHAIN_IN=$(abspath $(LAYOUT_DIR))/scan_chains.tsv ECO_CHAIN_OUT=$(abspath $(ECO_LAYOUT))/scan_chains.tsv \
	ECO_PATCH_REPORT=$(abspath $(ECO_REPORTS))/eco_patch.rpt ECO_PLACED_DB=$(abspath $@).new \
	ECO_PLACED_NETLIST=$(abspath $(ECO_WORK))/eco_placed.v ECO_TOUCHED=$(abspath $(ECO_WORK))/touched.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_patch.tcl) RUN_LOG_NAME_STEM=eco_patch > $(ECO_WORK)/patch.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/patch.log; exit 1; }
	grep -E '^(Endpoints reconnected|Cells added|Cells removed|Nets to route|Start cells moved)' $(ECO_REPORTS)/eco_patch.rpt
	grep -E '^  chain ' $(ECO_REPORTS)/eco_patch.rpt
	mv $@.new $@

# EQUIVALENCE of the placed patch with the 1.1 netlist, before any routing
$(ECO_WORK)/equiv.ok: $(ECO_RESULTS)/eco_placed.odb
	$(call eco_equiv_check,$(ECO_RESULTS)/eco_placed.odb,$(ECO_WORK)/equiv,$(ECO_NETLIST),$(ECO_BUILD)/synth/stages)
	touch $@

# ROUTING of the patch, and the nets along the east edge
$(ECO_WORK)/edge_nets.txt: $(FINAL_DEF) eco/edge_clearance.py
	@mkdir -p $(@D)
	python3 eco/edge_clearance.py $(FINAL_DEF) --within $(ECO_EDGE_KEEPOUT) --layers $(ECO_EDGE_LAYERS) --nets > $@

$(ECO_WORK)/route.sha: $(ECO_RESULTS)/eco_placed.odb $(ECO_WORK)/equiv.ok $(ECO_WORK)/edge_nets.txt eco/eco_route.tcl FORCE
	$(stamp)

$(ECO_RESULTS)/eco_routed.def: $(ECO_WORK)/route.sha
	ECO_IN_DB=$(abspath $(ECO_RESULTS))/eco_placed.odb ECO_TOUCHED=$(abspath $(ECO_WORK))/touched.txt \
	ECO_EDGE_KEEPOUT=$(ECO_EDGE_KEEPOUT) ECO_EDGE_LAYERS='$(ECO_EDGE_LAYERS)' ECO_EDGE_NETS="$$(cat $(ECO_WORK)/edge_nets.txt)" \
	ECO_ROUTE_DRC=$(abspath $(ECO_REPORTS))/eco_route_drc.rpt ECO_ROUTE_REPORT=$(abspath $(ECO_REPORTS))/eco_route.rpt \
	ECO_ROUTED_DB=$(abspath $(ECO_RESULTS))/eco_routed.odb \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route > $(ECO_WORK)/route.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	head -2 $(ECO_REPORTS)/eco_route.rpt
	$(call write_def,$(ECO_RESULTS)/eco_routed.odb,$@)

# TIMING AS SIGN-OFF READS IT: each mode and corner in a session of its own, on OpenROAD's extraction
# layout DEF, work folder, constraints folder (the 1.1 copy unless given)
define eco_measure
@rm -rf $(2)
@mkdir -p $(2)
FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) MEASURE_CORNER=SS MEASURE_MODE=func MEASURE_OUT=$(2)/func_SS \
MEASURE_DEF=$(1) MEASURE_EXTRACT=1 MEASURE_SPEF=$(2)/layout.spef MEASURE_SDC=$(or $(3),$(ECO_SRC)/constraints)/func.sdc \
    openroad -no_init -no_splash -threads 4 -exit eco/eco_measure.tcl > $(2)/func_SS.log 2>&1 || { tail -5 $(2)/func_SS.log; exit 1; }
status=0; pids=""; for run in func:FF shift:SS shift:FF; do mode=$${run%:*}; corner=$${run#*:}; \
    FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
    MEASURE_OUT=$(2)/$${mode}_$$corner MEASURE_DEF=$(1) MEASURE_EXTRACT=0 MEASURE_SPEF=$(2)/layout.spef \
    MEASURE_SDC=$(or $(3),$(ECO_SRC)/constraints)/$$mode.sdc openroad -no_init -no_splash -threads 2 -exit eco/eco_measure.tcl \
        > $(2)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; done; \
for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0 || { tail -5 $(2)/*.log; exit 1; }
cat $(addprefix $(2)/,func_SS.txt func_FF.txt shift_SS.txt shift_FF.txt)
touch $(2)/done
endef

$(ECO_WORK)/measure_routed/done: $(ECO_RESULTS)/eco_routed.def $(KIT_LIBERTY) eco/eco_measure.tcl $(ECO_SRC)/applied
	$(call eco_measure,$(ECO_RESULTS)/eco_routed.def,$(ECO_WORK)/measure_routed)

# REPAIR
# The margin is written into the stamp by hand: a target-specific setting would reach every stage behind this one.
$(ECO_WORK)/repair.sha: $(ECO_RESULTS)/eco_routed.def $(ECO_WORK)/measure_routed/done eco/eco_repair.tcl \
                        $(ECO_SRC)/constraints/func.sdc $(ECO_SRC)/constraints/shift.sdc FORCE
	@{ sha256sum $(filter-out FORCE,$^); echo 'ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/eco_repaired.odb: $(ECO_WORK)/repair.sha
	ECO_IN_DB=$(abspath $(ECO_RESULTS))/eco_routed.odb ECO_SPEF=$(abspath $(ECO_WORK))/measure_routed/layout.spef \
	ECO_SDC_DIR=$(abspath $(ECO_WORK))/measure_routed ECO_START_DEF=$(abspath $(FINAL_DEF)) \
	KIT_VIEWS_SCRIPT=$(abspath flow/kit_views.tcl) KIT_LIBERTY_DIR=$(abspath $(KIT_LIBERTY_DIR)) \
	ECO_REPAIR_DRC=$(abspath $(ECO_REPORTS))/eco_repair_drc.rpt ECO_REPAIR_REPORT=$(abspath $(ECO_REPORTS))/eco_repair.rpt \
	ECO_REPAIRED_DB=$(abspath $@).new ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_repair.tcl) RUN_LOG_NAME_STEM=eco_repair > $(ECO_WORK)/repair.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/repair.log; exit 1; }
	sed -n '1,/^Router violations/p' $(ECO_REPORTS)/eco_repair.rpt
	grep -E '^(Cells|Nets) ' $(ECO_REPORTS)/eco_repair.rpt
	mv $@.new $@

# FINAL STAGE: the stock flow's report and GDS merge from the repaired database, as for the base
$(ECO_FINAL): $(ECO_RESULTS)/eco_repaired.odb
	cp $(ECO_RESULTS)/eco_repaired.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed > $(ECO_WORK)/final.log 2>&1 || { tail -20 $(ECO_WORK)/final.log; exit 1; }
	$(ECO_ORFS) do-gds >> $(ECO_WORK)/final.log 2>&1 || { tail -20 $(ECO_WORK)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT)/final.gds
	cp $(ECO_RESULTS)/6_final.def $@

eco-gds: $(ECO_FINAL)

# TIMING OF THE FINAL LAYOUT, as sign-off reads it, for the port comparison
$(ECO_WORK)/measure_final/done: $(ECO_FINAL) $(KIT_LIBERTY) $(ECO_SRC)/applied
	$(call eco_measure,$(ECO_FINAL),$(ECO_WORK)/measure_final)

eco-measure: $(ECO_WORK)/measure_final/done

# Every port's slack in the ECO's timing against sign-off's, within ECO_PORT_TOLERANCE ps
ECO_PORT_TOLERANCE ?= 2
ECO_SIGNOFF_DIR    ?= $(BUILD)/signoff/$(ECO_NAME)

eco-port-compare: $(ECO_WORK)/measure_final/done
	python3 eco/port_slack_compare.py --ours $(ECO_WORK)/measure_final --signoff $(ECO_SIGNOFF_DIR)/timing \
	    --tolerance-ps $(ECO_PORT_TOLERANCE) --out $(ECO_WORK)/port_slack.txt

# Wires along the east edge before and after
eco-edge-report: $(ECO_FINAL)
	python3 eco/edge_clearance.py $(FINAL_DEF) --within $(ECO_EDGE_KEEPOUT) --layers M3 M4 M5 > $(ECO_WORK)/edge_1_0.txt
	python3 eco/edge_clearance.py $(ECO_FINAL) --within $(ECO_EDGE_KEEPOUT) --layers M3 M4 M5 > $(ECO_WORK)/edge_1_1.txt
	grep -E '^M[0-9]' $(ECO_WORK)/edge_1_0.txt $(ECO_WORK)/edge_1_1.txt
	python3 eco/edge_clearance.py $(ECO_FINAL) --within $(ECO_EDGE_KEEPOUT) --layers $(ECO_EDGE_LAYERS) --max-nets 0

# The final layout is release 1.1's only with its digest. make signoff-1.1 and every later release that starts from it
# check it, as the ECO checks release 1.0's.
RELEASE_1_1_DEF_SHA256 := 1942e96abe041fe2402fdcce3e1f0999028d0d34c1612a76aa648a163457bd26

$(ECO_LAYOUT)/release_1_1.ok: $(ECO_FINAL)
	$(call release_check,1.1,$(ECO_FINAL),$(RELEASE_1_1_DEF_SHA256))

release-1.1-check: $(ECO_LAYOUT)/release_1_1.ok

# CHECKS AND VIEWS OF RELEASE 1.1
# The base's checks and the 1.1 constraint and bench checks run with ECO_CHECK_VARS; the comparisons with release 1.0
# run here, and all write into one list.
ECO_OWN_CHECKS     := $(OWN_CHECKS) scan-en-check underrun-crossing seed-sweep
ECO_RELEASE_CHECKS := eco-edge-report eco-lef-unchanged eco-port-diff
ECO_VIEW_LEF       := $(ECO_BUILD)/views/$(TOP).lef
ECO_OWN_RESULTS    := $(ECO_BUILD)/checks/own_checks.txt

eco-checks: $(ECO_FINAL)
	@status=0; $(MAKE) --no-print-directory $(ECO_CHECK_VARS) OWN_CHECKS="$(ECO_OWN_CHECKS)" own-checks-run || status=1; \
	for check in $(ECO_RELEASE_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS $$check" >> $(ECO_OWN_RESULTS); \
	    else echo "FAIL $$check" >> $(ECO_OWN_RESULTS); status=1; fi; \
	done; \
	cat $(ECO_OWN_RESULTS); test $$status = 0

eco-views: $(ECO_FINAL)
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(ECO_VIEW_LEF)

eco-picture: $(ECO_FINAL)
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) PICTURE_HIGHLIGHT='eco_* *underrun*' picture

# make signoff-1.1: release 1.1 on the rebuilt 1.0 base, with every own script, the views, the sign-off command with
# the 1.1 configuration, the views' read-back and the port comparison. It fails naming each failure.
signoff-1.1: release-1.1-check eco-gds eco-picture
	@failed=""; \
	$(MAKE) --no-print-directory eco-checks \
	    || failed="own-checks ($$(sed -n 's/^FAIL //p' $(ECO_OWN_RESULTS) 2>/dev/null | tr '\n' ' '))"; \
	$(MAKE) --no-print-directory eco-views || failed="$$failed views"; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if $(MAKE) --no-print-directory $(ECO_CHECK_VARS) READBACK_REPORT=$(ECO_SIGNOFF_DIR)/report.json views-readback; \
	then result=PASS; else result=FAIL; failed="$$failed views-readback"; fi; \
	echo "$$result views-readback" >> $(ECO_OWN_RESULTS); \
	if $(MAKE) --no-print-directory $(ECO_CHECK_VARS) views-compare; then result=PASS; else result=FAIL; failed="$$failed views-compare"; fi; \
	echo "$$result views-compare" >> $(ECO_OWN_RESULTS); \
	if $(MAKE) --no-print-directory eco-port-compare; then result=PASS; else result=FAIL; failed="$$failed eco-port-compare"; fi; \
	echo "$$result eco-port-compare" >> $(ECO_OWN_RESULTS); \
	if [ -n "$$failed" ]; then echo "make signoff-1.1 FAILED: $$failed"; exit 1; fi; \
	echo "make signoff-1.1 passed: release 1.1, every own script, the views' read-back and model comparison, the port comparison and the sign-off command"

# COMMITTED FILES FROM THE ECO
# The [frozen] table and goals (eco/frozen.toml) and the 1.1 views (eco/views) are renewed from a run of the ECO and
# committed; the sign-off command holds the next run to them.
eco-frozen-config: $(ECO_FINAL)
	python3 eco/frozen_config.py --patch-report $(ECO_REPORTS)/eco_patch.rpt --route-report $(ECO_REPORTS)/eco_route.rpt \
	    --repair-report $(ECO_REPORTS)/eco_repair.rpt --start-def $(FINAL_DEF) --final-def $(ECO_FINAL) --out eco/frozen.toml

eco-views-renew: eco-views
	mkdir -p eco/views
	cp $(ECO_VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/$(TOP)_$(corner).lib) eco/views/

# CONTINUOUS INTEGRATION of release 1.1: the patched RTL and bench with the 1.1 configuration, and the four-state reset
# runs and the crossing bench on the 1.1 netlist and RTL. The steps are independent, and make ci runs them side by side.
ECO_CI_STEPS := eco-ci-signoff eco-ci-xprop eco-ci-crossing eco-ci-sweep

.PHONY: $(ECO_CI_STEPS)
eco-ci: $(ECO_CI_STEPS)

eco-ci-signoff: eco-src
	$(ci_begin)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-1.1 -j $(SIGNOFF_JOBS)
	$(ci_end)

eco-ci-xprop: eco-synth
	$(ci_begin)
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) xprop-skips
	$(ci_end)

eco-ci-crossing: eco-src
	$(ci_begin)
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) underrun-crossing
	$(ci_end)

eco-ci-sweep: eco-src
	$(ci_begin)
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) seed-sweep
	$(ci_end)

# The 1.1 abstract is release 1.0's: pins, outline and obstructions, all but the generator line.
eco-lef-unchanged: eco-views
	@tail -n +2 views/$(TOP).lef > $(ECO_WORK)/lef_1_0.txt
	@tail -n +2 $(ECO_VIEW_LEF) > $(ECO_WORK)/lef_1_1.txt
	@if cmp -s $(ECO_WORK)/lef_1_0.txt $(ECO_WORK)/lef_1_1.txt; then \
	    echo "eco-lef-unchanged: $(ECO_VIEW_LEF) equals views/$(TOP).lef but for its first line: PASS"; \
	else diff $(ECO_WORK)/lef_1_0.txt $(ECO_WORK)/lef_1_1.txt | head -20; echo "eco-lef-unchanged: FAIL"; exit 1; fi

# Port slacks of release 1.0 against release 1.1, each read as sign-off reads it
$(ECO_WORK)/measure_1_0/done: $(FINAL_DEF) $(KIT_LIBERTY) eco/eco_measure.tcl
	$(call eco_measure,$(FINAL_DEF),$(ECO_WORK)/measure_1_0,constraints)

eco-port-diff: $(ECO_WORK)/measure_1_0/done $(ECO_WORK)/measure_final/done
	python3 eco/port_slack_diff.py --before $(ECO_WORK)/measure_1_0 --after $(ECO_WORK)/measure_final \
	    --out $(ECO_WORK)/port_slack_diff.txt
