# RELEASE 1.3: THE 1 GHZ GRADE RECOVERED, WITH SPARE CELLS
# The grade's next full layout: release 1.2's RTL, bench, constraints and synthesized netlist, with this release's
# flow settings (r13/config.mk) and sign-off configuration. The base rules of the Makefile run with R13_VARS, which
# are the grade's G1G_VARS with this release's build folder, flow settings and configuration; release 1.2 keeps its
# own rules and digest (grade_1g/grade.mk).
R13_BUILD   ?= $(BUILD)/r13
R13_CONFIG  := signoff/$(TOP)_1g-1.3.toml
R13_LAYOUT  := $(R13_BUILD)/layout
R13_RESULTS := $(R13_LAYOUT)/results/asap7/$(TOP)/base
R13_FLOW_CONFIG ?= r13/config.mk
# The flow settings and hooks, whose content the layout stages' stamps hold; the metal-only trial is not one of them.
R13_FLOW_FILES  := r13/config.mk $(sort $(filter-out r13/metal_trial.tcl,$(wildcard r13/*.tcl)))

R13_OVERRIDES = BUILD=$(R13_BUILD) SYNTH_DIR=$(G1G_BUILD)/synth FLOW_CONFIG=$(R13_FLOW_CONFIG) \
                FLOW_CONFIG_FILES="flow/config.mk grade_1g/config.mk grade_1g/floorplan_pre.tcl grade_1g/cts_post.tcl \
                grade_1g/route_pre.tcl grade_1g/pdn.mk grade_1g/pdn_extra.tcl $(R13_FLOW_FILES)" SIGNOFF_CONFIG=$(R13_CONFIG)
R13_VARS       = $(G1G_VARS) $(R13_OVERRIDES)
R13_CHECK_VARS = $(G1G_CHECK_VARS) $(R13_OVERRIDES) COMPARE_PESSIMISM=$(R13_COMPARE_PESSIMISM)

# The model comparison's tolerance follows the integration notes' derivation with the joint input term measured on
# this release's layout by make r13-check-model-joint-inputs: 12.79 ps (fetch_rsp_data[108] hold at SS, layout L8;
# 13.18 ps on L7), 1.96 ps of load interpolation and 0.26 ps between the timers, rounded up.
R13_COMPARE_PESSIMISM := 16

# LAYOUT STAGES, by the base rules on release 1.2's synthesized netlist
R13_STAGES := floorplan place cts route eco gds equiv early placed-timing scan-sim

.PHONY: $(addprefix r13-,$(R13_STAGES))
$(addprefix r13-,$(R13_STAGES)): r13-%: g1g-synth
	$(MAKE) --no-print-directory $(R13_VARS) $(if $(filter placed-timing,$*),PLACED_SETUP_LIMIT=$(G1G_PLACED_SETUP_LIMIT)) $*

# CHECKS, VIEWS AND SIGN-OFF OF RELEASE 1.3
# The base's own checks run on this release's final layout with R13_CHECK_VARS. The grade's checks of the east strip
# and the abstract run with G1G_BUILD pointed at this release's build, and the checks of release 1.2's netlist and
# bench (input-to-output paths, random start states) run as they stand, since this release shares both. The spare map
# checks every spare cell.
R13_OWN_CHECKS     := $(G1G_OWN_CHECKS) hold-buffers
R13_GRADE_CHECKS   := g1g-east-edge g1g-lef-compare
R13_SHARED_CHECKS  := g1g-port-paths grade-seed-sweep
R13_RELEASE_CHECKS := r13-spare-map
R13_OWN_RESULTS    := $(R13_BUILD)/checks/own_checks.txt
R13_VIEW_LEF       := $(R13_BUILD)/views/$(TOP).lef
R13_SIGNOFF_DIR    := $(BUILD)/signoff/$(TOP)_1g-1.3

# $(call r13_check,TARGET AND VARIABLES,NAME) runs one check and appends its result to the list
r13_check = echo "== $(2)"; if $(MAKE) --no-print-directory $(1); then echo "PASS $(2)" >> $(R13_OWN_RESULTS); \
            else echo "FAIL $(2)" >> $(R13_OWN_RESULTS); status=1; fi

.PHONY: r13-checks r13-checks-run r13-views r13-views-renew r13-picture signoff-1.3

# Any base rule on this release's layout, such as make r13-check-views-compare or r13-check-model-joint-inputs
r13-check-%:
	$(MAKE) --no-print-directory $(R13_CHECK_VARS) $*

r13-checks: r13-views
	@$(MAKE) --no-print-directory r13-checks-run

r13-checks-run:
	@mkdir -p $(dir $(R13_OWN_RESULTS))
	@status=0; $(MAKE) --no-print-directory $(R13_CHECK_VARS) OWN_CHECKS="$(R13_OWN_CHECKS)" own-checks-run || status=1; \
	$(foreach check,$(R13_GRADE_CHECKS),$(call r13_check,G1G_BUILD=$(R13_BUILD) $(check),$(check));) \
	$(foreach check,$(R13_SHARED_CHECKS) $(R13_RELEASE_CHECKS),$(call r13_check,$(check),$(check));) \
	cat $(R13_OWN_RESULTS); test $$status = 0

r13-views: r13-gds
	$(MAKE) --no-print-directory $(R13_CHECK_VARS) $(R13_VIEW_LEF)

r13-views-renew: r13-views
	mkdir -p r13/views
	cp $(R13_VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(R13_BUILD)/views/$(TOP)_$(corner).lib) r13/views/

r13-picture: r13-gds
	$(MAKE) --no-print-directory $(R13_CHECK_VARS) picture

# make signoff-1.3: releases 1.1 and 1.2 rebuilt with their digests, then this release with its views, every own
# script, the sign-off command with its configuration, the views' read-back and the model comparison. It fails naming
# each failure.
signoff-1.3: release-1.1-check release-1.2-check r13-picture
	@failed=""; \
	$(MAKE) --no-print-directory r13-views || failed="views"; \
	$(MAKE) --no-print-directory r13-checks \
	    || failed="$$failed own-checks ($$(sed -n 's/^FAIL //p' $(R13_OWN_RESULTS) 2>/dev/null | tr '\n' ' '))"; \
	signoff run $(R13_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in views-readback views-compare; do \
	    if $(MAKE) --no-print-directory $(R13_CHECK_VARS) READBACK_REPORT=$(R13_SIGNOFF_DIR)/report.json $$check; \
	    then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	    echo "$$result $$check" >> $(R13_OWN_RESULTS); \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-1.3 FAILED: $$failed"; exit 1; fi; \
	echo "make signoff-1.3 passed: releases 1.1 and 1.2 rebuilt with their digests, release 1.3 with every own script, the views' read-back and model comparison and the sign-off command"

# make signoff signs off the current release
.PHONY: signoff
signoff: signoff-1.3

include r13/spares.mk
include r13/metal.mk
include r13/ci.mk
