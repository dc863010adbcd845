# RELEASE 1.2: THE 1 GHZ GRADE harwich_dss_1g
# The grade is release 1.1's function in a layout of its own on release 1.1's outline and pins. Its sources are
# release 1.1's patched copy (eco/eco.mk) with the patches in grade_1g/patches applied in name order. The base
# rules of the Makefile run on that copy with G1G_VARS, which point them at the grade's build folder, constraints,
# flow settings and sign-off configuration. Releases 1.0 and 1.1 keep their own rules and digests.
G1G_BUILD   ?= $(BUILD)/grade_1g
G1G_SRC     := $(G1G_BUILD)/src
G1G_PATCHES := $(sort $(wildcard grade_1g/patches/*.patch))
G1G_COPIED  := rtl constraints tests
G1G_CONFIG  := signoff/$(TOP)_1g.toml
G1G_LAYOUT  := $(G1G_BUILD)/layout
G1G_RESULTS := $(G1G_LAYOUT)/results/asap7/$(TOP)/base
G1G_RTL      = $(sort $(wildcard $(G1G_SRC)/rtl/*.sv))

# Vt plan of synthesis: an LVT base with SLVT on the worst paths. RVT is read for the cells that the RTL
# instantiates, and synthesis maps to it nothing else.
G1G_SYNTH_VT       ?= LVT RVT SLVT
G1G_SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R

G1G_VARS = BUILD=$(G1G_BUILD) RTL_FILES="$(G1G_RTL)" SYNTH_CONSTRAINTS=$(G1G_SRC)/constraints/func.sdc \
           LAYOUT_CONSTRAINTS=$(G1G_SRC)/constraints CONSTRAINTS_DIR=$(G1G_SRC)/constraints \
           FLOW_CONFIG=grade_1g/config.mk FLOW_CONFIG_FILES="flow/config.mk grade_1g/config.mk grade_1g/floorplan_pre.tcl grade_1g/cts_post.tcl grade_1g/route_pre.tcl \
           grade_1g/pdn.mk grade_1g/pdn_extra.tcl" \
           SIGNOFF_CONFIG=$(G1G_CONFIG) SYNTH_VT="$(G1G_SYNTH_VT)" \
           SYNTH_DONT_USE="$(G1G_SYNTH_DONT_USE)"

.PHONY: g1g-src g1g-synth g1g-place g1g-placed-timing g1g-cts g1g-route g1g-eco g1g-gds g1g-equiv g1g-early g1g-ci

# PATCHED COPY
$(G1G_SRC)/inputs.sha: $(ECO_SOURCE_FILES) $(ECO_PATCHES) $(G1G_PATCHES) FORCE
	$(stamp)

$(G1G_SRC)/applied: $(G1G_SRC)/inputs.sha $(ECO_SRC)/applied
	rm -rf $(addprefix $(G1G_SRC)/,$(G1G_COPIED))
	mkdir -p $(G1G_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(G1G_COPIED)) $(G1G_SRC)/
	for patch in $(G1G_PATCHES); do \
	    echo "applying $$patch"; patch -p1 --forward --batch --no-backup-if-mismatch -s -d $(G1G_SRC) < $$patch || exit 1; \
	done
	touch $@

g1g-src: $(G1G_SRC)/applied

# SYNTHESIS AND PLACEMENT, by the base rules
g1g-synth: g1g-src
	$(MAKE) --no-print-directory $(G1G_VARS) synth

g1g-place: g1g-synth
	$(MAKE) --no-print-directory $(G1G_VARS) place

g1g-equiv: g1g-place
	$(MAKE) --no-print-directory $(G1G_VARS) equiv

g1g-early: g1g-place
	$(MAKE) --no-print-directory $(G1G_VARS) early

# Placed timing at SS in both modes must be within 5% of the core period.
G1G_PLACED_SETUP_LIMIT ?= -50

g1g-placed-timing: g1g-place
	$(MAKE) --no-print-directory $(G1G_VARS) PLACED_SETUP_LIMIT=$(G1G_PLACED_SETUP_LIMIT) placed-timing

g1g-cts: g1g-place
	$(MAKE) --no-print-directory $(G1G_VARS) cts

g1g-route: g1g-cts
	$(MAKE) --no-print-directory $(G1G_VARS) route

g1g-eco: g1g-route
	$(MAKE) --no-print-directory $(G1G_VARS) eco

g1g-gds: g1g-eco
	$(MAKE) --no-print-directory $(G1G_VARS) gds

# TIMING AFTER GLOBAL ROUTING
# Setup at SS in func on the globally routed stage, by path class (grade_1g/route_classes.tcl). route-classes runs
# with G1G_VARS, so that the layout reads are the grade's.
ROUTE_CLASSES := $(CHECK_DIR)/route_classes/route_classes.txt

.PHONY: g1g-route-classes route-classes
g1g-route-classes: g1g-route
	$(MAKE) --no-print-directory $(G1G_VARS) route-classes

route-classes:
	@mkdir -p $(dir $(ROUTE_CLASSES))
	CHECK_STAGE=5_1_grt ROUTE_CLASS_REPORT=$(abspath $(ROUTE_CLASSES)) \
	    $(call check_run,$(dir $(ROUTE_CLASSES)),grade_1g/route_classes.tcl) > $(ROUTE_CLASSES).log 2>&1 \
	    || { tail -20 $(ROUTE_CLASSES).log; exit 1; }
	cat $(ROUTE_CLASSES)
	@grep -q '^route_classes: .*: PASS' $(ROUTE_CLASSES)

# PATHS FROM INPUT TO OUTPUT
# The grade's netlist may hold no port-to-port path that passes no register, besides the forwarded clock.
G1G_PORT_PATHS_LOG := $(G1G_BUILD)/port_paths.log

.PHONY: g1g-port-paths
g1g-port-paths: g1g-synth $(filter %_SS_nldm_220123.lib,$(KIT_LIBERTY))
	PORT_PATHS_NETLIST=$(G1G_BUILD)/synth/$(TOP).v KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -exit grade_1g/port_paths.tcl > $(G1G_PORT_PATHS_LOG) 2>&1 || { grep -E '^port_paths' $(G1G_PORT_PATHS_LOG) || tail -5 $(G1G_PORT_PATHS_LOG); exit 1; }
	grep -E '^port_paths: (func [^,]|PASS)' $(G1G_PORT_PATHS_LOG)
	@grep -q '^port_paths: PASS' $(G1G_PORT_PATHS_LOG)

# CONTINUOUS INTEGRATION of the grade: the sign-off command's lock, design, bench, coverage and mutants at 1.0 ns,
# the case sets, the bench at the wrong period and from random start states at 1.0 ns, the input-to-output check on
# the synthesized netlist, the flow through placement with its floorplan check and the placed timing limit, the
# equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF, the committed abstract against
# release 1.1's with the comparison's bad copies, and the east edge check's own cases. make ci runs the steps side by
# side, and release 1.3's (r13/ci.mk) with them.
G1G_CI_STEPS := g1g-ci-signoff g1g-ci-place g1g-ci-early g1g-ci-benches g1g-ci-placed-timing g1g-ci-equiv \
                g1g-ci-port-paths g1g-ci-cases g1g-ci-abstract

# The patched copies and the synthesized netlist are made once, ahead of the steps, whose own makes take them as
# they stand (-o): two makes that rewrite one content stamp at the same time can leave it broken. The same holds for
# the placed DEF in the steps that read it.
G1G_CI_BUILT  = -o $(ECO_SRC)/applied -o $(G1G_SRC)/applied -o g1g-src -o g1g-synth -o $(G1G_BUILD)/synth/$(TOP).v
G1G_CI_PLACED = -o $(G1G_RESULTS)/3_place.def

# The wrong-period run and the random-start sweep build the same bench, so the second build takes the first one's
# objects from a compiler cache. The sweep runs when the wrong-period run has failed too, as do the checks that
# share a step with a failed one.
G1G_CI_BENCH_CACHE = OBJCACHE=ccache CCACHE_DIR=$(abspath $(G1G_BUILD))/bench_cache

.PHONY: $(G1G_CI_STEPS)
g1g-ci: $(G1G_CI_STEPS)

g1g-ci-signoff: g1g-src
	$(ci_begin)
	signoff run $(G1G_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-1g -j $(SIGNOFF_JOBS)
	$(ci_end)

g1g-ci-cases: g1g-src
	$(ci_begin)
	$(MAKE) --no-print-directory -k $(G1G_CI_BUILT) grade-bench-files grade-cases-check
	$(ci_end)

g1g-ci-benches: g1g-src
	$(ci_begin)
	@status=0; \
	$(G1G_CI_BENCH_CACHE) $(MAKE) --no-print-directory $(G1G_CI_BUILT) grade-bench-wrong-period || status=1; \
	$(G1G_CI_BENCH_CACHE) $(MAKE) --no-print-directory $(G1G_CI_BUILT) grade-seed-sweep || status=1; \
	test $$status = 0
	$(ci_end)

g1g-ci-port-paths: g1g-synth
	$(ci_begin)
	$(MAKE) --no-print-directory $(G1G_CI_BUILT) g1g-port-paths
	$(ci_end)

g1g-ci-place: g1g-synth
	$(ci_begin)
	$(MAKE) --no-print-directory $(G1G_VARS) $(G1G_CI_BUILT) place
	$(ci_end)

g1g-ci-placed-timing: g1g-ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(G1G_VARS) $(G1G_CI_PLACED) PLACED_SETUP_LIMIT=$(G1G_PLACED_SETUP_LIMIT) placed-timing
	$(ci_end)

g1g-ci-equiv: g1g-ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(G1G_VARS) $(G1G_CI_PLACED) equiv
	$(ci_end)

g1g-ci-early: g1g-ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(G1G_VARS) $(G1G_CI_PLACED) early
	$(ci_end)

g1g-ci-abstract:
	$(ci_begin)
	$(MAKE) --no-print-directory -k G1G_LEF=grade_1g/views/$(TOP).lef g1g-lef-compare g1g-lef-compare-bad east-edge-test
	$(ci_end)

# CHECKS, VIEWS AND SIGN-OFF OF THE GRADE
# The base's own checks and views run on the grade's final layout with G1G_CHECK_VARS, and the grade's own checks
# follow them. Both write into one list.
# The model comparison's tolerance follows the integration notes' derivation with the joint input term measured on
# the grade's layout by make model-joint-inputs: 14.76 ps (fetch_rsp_data[102] hold at SS), 1.96 ps of load
# interpolation and 0.26 ps between the timers, rounded up.
G1G_COMPARE_PESSIMISM := 17

# The hand-off constraints take one reference register for each clock's port budgets at all corners, and sign-off the
# register nearest the mean clock arrival at each corner. On the grade's layout the two lie up to 3.2 ps apart
# (axi_clk_out's setup in shift at SS), so the read-back allows 4 ps where the released layouts kept 2 ps.
G1G_READBACK_TOLERANCE := 4

G1G_CHECK_VARS = $(G1G_VARS) BENCH_LIST=$(GRADE_BENCH_LIST) ECO_RTL_DIR=$(G1G_SRC)/rtl \
                 ACTIVITY_ARGS=+period_ns=$(GRADE_SWEEP_PERIOD) COMPARE_PESSIMISM=$(G1G_COMPARE_PESSIMISM) \
                 READBACK_CONSTRAINTS=$(G1G_SRC)/constraints READBACK_TOLERANCE=$(G1G_READBACK_TOLERANCE)
G1G_OWN_CHECKS     := $(OWN_CHECKS) scan-en-check underrun-crossing
G1G_RELEASE_CHECKS := grade-seed-sweep g1g-port-paths g1g-east-edge g1g-lef-compare
G1G_OWN_RESULTS    := $(G1G_BUILD)/checks/own_checks.txt
G1G_VIEW_LEF       := $(G1G_BUILD)/views/$(TOP).lef
G1G_SIGNOFF_DIR    := $(BUILD)/signoff/$(TOP)_1g

.PHONY: g1g-checks g1g-checks-run g1g-views g1g-views-renew g1g-picture

g1g-checks: g1g-views
	@$(MAKE) --no-print-directory g1g-checks-run

# The checks alone, on the grade's layout as it stands
g1g-checks-run:
	@mkdir -p $(dir $(G1G_OWN_RESULTS))
	@status=0; $(MAKE) --no-print-directory $(G1G_CHECK_VARS) OWN_CHECKS="$(G1G_OWN_CHECKS)" own-checks-run || status=1; \
	for check in $(G1G_RELEASE_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS $$check" >> $(G1G_OWN_RESULTS); \
	    else echo "FAIL $$check" >> $(G1G_OWN_RESULTS); status=1; fi; \
	done; \
	cat $(G1G_OWN_RESULTS); test $$status = 0

g1g-views: g1g-gds
	$(MAKE) --no-print-directory $(G1G_CHECK_VARS) $(G1G_VIEW_LEF)

g1g-views-renew: g1g-views
	mkdir -p grade_1g/views
	cp $(G1G_VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(G1G_BUILD)/views/$(TOP)_$(corner).lib) grade_1g/views/

g1g-picture: g1g-gds
	$(MAKE) --no-print-directory $(G1G_CHECK_VARS) picture

# The grade's final layout is release 1.2's only with its digest (layout L6). make signoff-1.2 and every later
# release checks it, as release 1.1 checks release 1.0's.
RELEASE_1_2_DEF_SHA256 := 1f0763669407581231b9f4f2b4d675491168f2b1fa98b2387e75ca82b1003930

.PHONY: release-1.2-check signoff-1.2
$(G1G_LAYOUT)/release_1_2.ok: g1g-gds
	$(call release_check,1.2,$(G1G_LAYOUT)/final.def,$(RELEASE_1_2_DEF_SHA256))

release-1.2-check: $(G1G_LAYOUT)/release_1_2.ok

# make signoff-1.2: release 1.1 rebuilt with its digest, then the grade with its digest and its views, every own
# script (the abstract comparison reads the views), the sign-off command with the grade's configuration, the views'
# read-back and the model comparison. It fails naming each failure.
signoff-1.2: release-1.1-check release-1.2-check g1g-picture
	@failed=""; \
	$(MAKE) --no-print-directory g1g-views || failed="views"; \
	$(MAKE) --no-print-directory g1g-checks \
	    || failed="$$failed own-checks ($$(sed -n 's/^FAIL //p' $(G1G_OWN_RESULTS) 2>/dev/null | tr '\n' ' '))"; \
	signoff run $(G1G_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if $(MAKE) --no-print-directory $(G1G_CHECK_VARS) READBACK_REPORT=$(G1G_SIGNOFF_DIR)/report.json views-readback; \
	then result=PASS; else result=FAIL; failed="$$failed views-readback"; fi; \
	echo "$$result views-readback" >> $(G1G_OWN_RESULTS); \
	if $(MAKE) --no-print-directory $(G1G_CHECK_VARS) views-compare; then result=PASS; else result=FAIL; failed="$$failed views-compare"; fi; \
	echo "$$result views-compare" >> $(G1G_OWN_RESULTS); \
	if [ -n "$$failed" ]; then echo "make signoff-1.2 FAILED: $$failed"; exit 1; fi; \
	echo "make signoff-1.2 passed: release 1.1 rebuilt, release 1.2 with its digest, every own script, the views' read-back and model comparison and the sign-off command"

include grade_1g/bench.mk grade_1g/lef.mk grade_1g/edge.mk
