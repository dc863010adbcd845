# RELEASE 1.3: THE 1 GHZ GRADE RECOVERED, WITH SPARE CELLS
# The grade's next full layout: release 1.2's RTL, bench, constraints and synthesized netlist, with this release's
# flow settings (r13/config.mk) and sign-off configuration. The base rules of the Makefile run with R13_VARS, which
# are the grade's G1G_VARS with this release's build folder, flow settings and configuration; release 1.2 keeps its
# own rules and digest (grade_1g/grade.mk).
R13_BUILD   ?= $(BUILD)/r13
R13_CONFIG  := signoff/$(TOP)_1g-1.3.toml
R13_LAYOUT  := $(R13_BUILD)/layout
R13_RESULTS := $(R13_LAYOUT)/results/asap7/$(TOP)/base
R13_FLOW_FILES := $(sort $(wildcard r13/*.mk r13/*.tcl))

R13_OVERRIDES = BUILD=$(R13_BUILD) SYNTH_DIR=$(G1G_BUILD)/synth FLOW_CONFIG=r13/config.mk \
                FLOW_CONFIG_FILES="flow/config.mk grade_1g/config.mk grade_1g/floorplan_pre.tcl grade_1g/cts_post.tcl \
                grade_1g/route_pre.tcl grade_1g/pdn.mk grade_1g/pdn_extra.tcl $(R13_FLOW_FILES)" SIGNOFF_CONFIG=$(R13_CONFIG)
R13_VARS       = $(G1G_VARS) $(R13_OVERRIDES)
R13_CHECK_VARS = $(G1G_CHECK_VARS) $(R13_OVERRIDES)

# LAYOUT STAGES, by the base rules on release 1.2's synthesized netlist
R13_STAGES := floorplan place cts route eco gds equiv early placed-timing scan-sim

.PHONY: $(addprefix r13-,$(R13_STAGES))
$(addprefix r13-,$(R13_STAGES)): r13-%: g1g-synth
	$(MAKE) --no-print-directory $(R13_VARS) $(if $(filter placed-timing,$*),PLACED_SETUP_LIMIT=$(G1G_PLACED_SETUP_LIMIT)) $*
