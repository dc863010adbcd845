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
           FLOW_CONFIG=grade_1g/config.mk FLOW_CONFIG_FILES="flow/config.mk grade_1g/config.mk grade_1g/floorplan_pre.tcl grade_1g/route_pre.tcl \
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
# equivalence of the placed netlist with the RTL and the early sign-off of the placed DEF
g1g-ci: g1g-synth
	signoff run $(G1G_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-1g -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory grade-bench-files
	$(MAKE) --no-print-directory grade-cases-check
	$(MAKE) --no-print-directory grade-bench-wrong-period
	$(MAKE) --no-print-directory grade-seed-sweep
	$(MAKE) --no-print-directory g1g-port-paths
	$(MAKE) --no-print-directory g1g-placed-timing
	$(MAKE) --no-print-directory g1g-equiv
	$(MAKE) --no-print-directory g1g-early

include grade_1g/bench.mk
