TOP       := harwich_dss
NUM_LLID  ?= 240
BUILD     ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR  := $(BUILD)/synth
NETLIST    := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := $(BUILD)/layout
RESULTS    := $(LAYOUT_DIR)/results/asap7/$(TOP)/base
FLOORPLAN_RESULT := $(RESULTS)/2_floorplan.def
PLACE_RESULT     := $(RESULTS)/3_place.def
CTS_RESULT       := $(RESULTS)/4_cts.def
ROUTE_RESULT     := $(RESULTS)/5_route.def
ECO_RESULT       := $(RESULTS)/5_4_eco.def
ECO_REPORT       := $(LAYOUT_DIR)/reports/asap7/$(TOP)/base/5_4_eco.rpt
FINAL_DEF        := $(LAYOUT_DIR)/final.def
FINAL_GDS        := $(LAYOUT_DIR)/final.gds
PICTURE          := $(LAYOUT_DIR)/$(TOP).png

# Inputs of the checks and views, which a release's ECO points at its own copies (see eco/eco.mk). The layout stages
# read constraints/ and tb/ as released.
CONSTRAINTS_DIR ?= constraints
BENCH_LIST      ?= tb/bench.f
FINAL_PREREQ    ?= $(LAYOUT_DIR)/final.sha
TRUNK_PREREQ    ?= $(CTS_RESULT)
FLOORPLAN_CHECK_FLOORPLAN ?= $(FLOORPLAN_RESULT)
FLOORPLAN_CHECK_PLACED    ?= $(PLACE_RESULT)

# The flow's configuration and the constraints that the layout stages read. A later grade of the block points them at
# its own; the defaults are the released ones.
FLOW_CONFIG        ?= flow/config.mk
FLOW_CONFIG_FILES  ?= flow/config.mk
LAYOUT_CONSTRAINTS ?= constraints
SYNTH_CONSTRAINTS  ?= constraints/func.sdc
SIGNOFF_CONFIG     ?= signoff/$(TOP).toml

FLOORPLAN_SCRIPTS := $(FLOW_CONFIG_FILES) flow/read_constraints.tcl flow/pins.tcl flow/scan_swap.tcl \
                     flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl
PLACE_SCRIPTS     := $(FLOW_CONFIG_FILES) flow/check_place.tcl flow/layer_rc.tcl flow/clock_gates.tcl \
                     flow/global_place_post.tcl flow/scan_stitch.tcl
CTS_SCRIPTS       := $(FLOW_CONFIG_FILES) flow/layer_rc.tcl flow/clock_trunk.tcl flow/cts_post.tcl $(LAYOUT_CONSTRAINTS)/func.sdc
ROUTE_SCRIPTS     := $(FLOW_CONFIG_FILES) flow/layer_rc.tcl flow/route_pre.tcl
ECO_SCRIPTS       := $(FLOW_CONFIG_FILES) flow/layer_rc.tcl flow/eco.tcl $(LAYOUT_CONSTRAINTS)/func.sdc $(LAYOUT_CONSTRAINTS)/shift.sdc

.PHONY: all synth floorplan place cts route gds views picture floorplan-check trunk-report early equiv xprop placed-timing clean FORCE
all: place

include tools/tools.mk

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes, so a stage is redone
# on new content and not on a new time stamp.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: STAMP_SETTINGS = NUM_LLID=$(NUM_LLID) $(SYNTH_SETTINGS)
$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPT) FORCE
	$(stamp)

# LAYOUT
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(abspath $(LAYOUT_DIR)) $(LAYOUT_TOOL_SETTINGS)

floorplan: $(FLOORPLAN_RESULT)

$(LAYOUT_DIR)/floorplan.sha: $(NETLIST) $(LAYOUT_CONSTRAINTS)/func.sdc $(LAYOUT_CONSTRAINTS)/shift.sdc $(FLOORPLAN_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(FLOORPLAN_RESULT): $(LAYOUT_DIR)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(LAYOUT_CONSTRAINTS)/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call read_constraints,$(RESULTS)/1_synth.odb,$(LAYOUT_CONSTRAINTS)/func.sdc)
	$(call read_constraints,$(RESULTS)/1_synth.odb,$(LAYOUT_CONSTRAINTS)/shift.sdc)
	$(ORFS) do-floorplan
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

place: $(PLACE_RESULT)

$(LAYOUT_DIR)/place.sha: $(FLOORPLAN_RESULT) $(PLACE_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(PLACE_RESULT): $(LAYOUT_DIR)/place.sha
	$(ORFS) do-place
	$(call write_def,$(RESULTS)/3_place.odb,$@)

cts: $(CTS_RESULT) trunk-report

$(LAYOUT_DIR)/cts.sha: $(PLACE_RESULT) $(CTS_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(CTS_RESULT): $(LAYOUT_DIR)/cts.sha
	$(ORFS) do-cts
	$(call write_def,$(RESULTS)/4_cts.odb,$@)

route: $(ROUTE_RESULT)

$(LAYOUT_DIR)/route.sha: $(CTS_RESULT) $(ROUTE_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(ROUTE_RESULT): $(LAYOUT_DIR)/route.sha
	$(ORFS) do-route
	$(call write_def,$(RESULTS)/5_route.odb,$@)

# The ECO repairs the routed database in both modes and reroutes only the nets that it changed. It fails when the
# router leaves violations or a check ends below its margin and worse than before.
.PHONY: eco
eco: $(ECO_RESULT)

$(LAYOUT_DIR)/eco.sha: $(ROUTE_RESULT) $(ECO_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(ECO_RESULT): $(LAYOUT_DIR)/eco.sha
	rm -f $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > $(LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/eco.log; exit 1; }
	sed -n '/^Post-route ECO/,/^Router violations/p;/^Hold endpoints under the margin after/,/^$$/p' $(ECO_REPORT)
	grep -E '^(Cells|Nets) ' $(ECO_REPORT)
	$(call write_def,$(RESULTS)/5_4_eco.odb,$@)

# The final stage starts from the ECO's database. It takes the place of 6_1_fill, which on this platform only copies
# 5_route.odb. The final report writes 6_final.def, and KLayout merges the cell layouts into 6_final.gds.
gds: $(FINAL_DEF) $(FINAL_GDS)

$(LAYOUT_DIR)/final.sha: $(ECO_RESULT) $(ROUTE_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(FINAL_GDS): $(FINAL_PREREQ)
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $@

$(FINAL_DEF): $(FINAL_GDS)

picture: $(PICTURE)

# The cells, the clock tree, the trunk and the region names are drawn at twice the size, laid over each other and
# halved: the tree in grey, the trunk with its buffers and gates in red, the cells darkened beneath them. Only the
# coloured pixels of the tree and trunk drawings are kept, which drops the grey outlines of the rows.
PICTURE_STEM := $(LAYOUT_DIR)/picture
PICTURE_MASK  = -alpha off -colorspace HSL -channel G -separate +channel -threshold 50%

# Cells named by PICTURE_HIGHLIGHT are laid over the rest in yellow.
PICTURE_HIGHLIGHT ?=

$(PICTURE): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_STEM=$(PICTURE_STEM) PICTURE_WIDTH=1440 PICTURE_LABEL_SIZE=34 \
	PICTURE_HIGHLIGHT='$(PICTURE_HIGHLIGHT)' \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	convert $(PICTURE_STEM)_cells.png -alpha off -modulate 75 \
	    \( $(PICTURE_STEM)_tree.png $(PICTURE_MASK) -fill '#d0d0d0' -opaque white \) -compose lighten -composite \
	    \( $(PICTURE_STEM)_trunk.png $(PICTURE_MASK) -morphology Dilate Disk:3.5 -colorspace sRGB -fill '#ff3030' \
	        -opaque white -transparent black \) -compose over -composite \
	    $(if $(strip $(PICTURE_HIGHLIGHT)),\( $(PICTURE_STEM)_patch.png $(PICTURE_MASK) -morphology Dilate Disk:2.5 \
	        -colorspace sRGB -fill '#ffe000' -opaque white -transparent black \) -compose over -composite) \
	    \( $(PICTURE_STEM)_names.png -alpha off -colorspace gray -threshold 50% -morphology Dilate Disk:3 -negate \) \
	        -compose multiply -composite \
	    \( $(PICTURE_STEM)_names.png -alpha off -colorspace gray -threshold 50% \) -compose lighten -composite \
	    -resize 720x -colors 128 -set comment 'make picture, flow/picture.tcl$(if $(strip $(PICTURE_HIGHLIGHT)), with $(PICTURE_HIGHLIGHT) highlighted)' -define png:exclude-chunks=date,time \
	    PNG8:$@

# HAND-OFF VIEWS
# Abstract, netlist, timing models at the slow, typical and fast corners (each in a session of its own), the routed
# database as .odb and DEF, the GDS, the parasitics and both modes' hand-off constraints. The constraints and the
# parasitics are written by OpenROAD from the final DEF, as sign-off reads it, and source nothing of this machine.
VIEWS_DIR          := $(BUILD)/views
VIEW_CORNERS       := slow typ fast
VIEW_MODES         := func shift
VIEW_LEF           := $(VIEWS_DIR)/$(TOP).lef
KIT_LIBERTY_DIR    := $(BUILD)/kit_liberty
PORT_BUDGET_SCRIPT := /opt/signoff/sdc.tcl
SEQ_LIBERTY        := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: views-readback views-compare views-compare-bad-model views-renew

views: $(VIEW_LEF)
	$(MAKE) --no-print-directory views-readback

$(VIEWS_DIR)/views.sha: $(FINAL_DEF) $(FINAL_GDS) $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc flow/views.tcl \
                        flow/handoff_sdc.tcl flow/kit_views.tcl tools/tools.mk FORCE
	$(stamp)

# Each sequential library has exactly ten clock gate arcs with the condition, see flow/kit_views.tcl.
$(KIT_LIBERTY_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk 'last ~ /timing_type : combinational_fall;/ && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { last = $$0; next } \
	    { print; last = $$0 }' $< > $@.new
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq 10 || { echo "$<: not ten clock gate conditions"; exit 1; }
	mv $@.new $@

KIT_LIBERTY := $(addprefix $(KIT_LIBERTY_DIR)/,$(SEQ_LIBERTY))

$(VIEW_LEF): $(VIEWS_DIR)/views.sha $(KIT_LIBERTY)
	find $(VIEWS_DIR) -maxdepth 1 -type f ! -name views.sha -delete
	for mode in $(VIEW_MODES); do \
	    extract=$$([ $$mode = $(firstword $(VIEW_MODES)) ] && echo 1 || echo 0); \
	    FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) HANDOFF_DEF=$(FINAL_DEF) \
	        HANDOFF_SPEF=$(VIEWS_DIR)/$(TOP).spef HANDOFF_EXTRACT=$$extract HANDOFF_CONSTRAINTS=$(CONSTRAINTS_DIR)/$$mode.sdc \
	        PORT_BUDGET_SCRIPT=$(PORT_BUDGET_SCRIPT) HANDOFF_DIR=$(VIEWS_DIR) DESIGN_NAME=$(TOP) \
	        openroad -no_init -no_splash -threads 4 -exit flow/handoff_sdc.tcl \
	        > $(VIEWS_DIR)/handoff_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/handoff_$$mode.log; exit 1; }; \
	    grep '^handoff_sdc: ' $(VIEWS_DIR)/handoff_$$mode.log || exit 1; \
	done
	grep -v set_driving_cell $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_DIR)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	        WORK_HOME=$(abspath $(LAYOUT_DIR)) $(LAYOUT_TOOL_SETTINGS) run RUN_SCRIPT=$(abspath flow/views.tcl) \
	        RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	        VIEWS_SDC=$(abspath $(VIEWS_DIR))/views.sdc VIEWS_SPEF=$(abspath $(VIEWS_DIR))/$(TOP).spef \
	        VIEWS_LEF=$(abspath $@).new \
	        > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	    test -s $(VIEWS_DIR)/$(TOP)_$$corner.lib || { echo "no timing model at $$corner"; exit 1; }; \
	done
	test -s $@.new && test -s $(VIEWS_DIR)/$(TOP).v
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp $(RESULTS)/6_final.odb $(VIEWS_DIR)/$(TOP).odb
	cp $(FINAL_DEF) $(VIEWS_DIR)/$(TOP).def
	sed -i -E '1s/generated-by: [^*]*[^* ]/generated by make views (flow\/views.tcl) from 6_final.odb/' \
	    $@.new $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	for view in $@.new $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib); do \
	    head -1 $$view | grep -q 'generated by make views' || { echo "$$view: no generator line"; exit 1; }; \
	done
	mv $@.new $@
	ls $(VIEWS_DIR)

# The read-back holds the views to the figures of the sign-off run on the same layout, whose report is
# READBACK_REPORT, at SS and FF. At TT it holds them to a fresh session on READBACK_DEF under the repository's
# constraints, or those of READBACK_CONSTRAINTS (and to the sign-off figure where the report has one).
# The hand-off constraints take one reference register for each clock's port budgets at all corners, and sign-off the
# register nearest the mean clock arrival at each corner. On layout N9 the two lie 1.45 ps (late) and 1.17 ps (early)
# apart at SS in shift mode (the read-back's whole difference there), so the tolerance is 3 ps, about twice that.
READBACK_REPORT    ?= build/signoff/$(TOP)/report.json
READBACK_DEF       ?= $(FINAL_DEF)
READBACK_TOLERANCE ?= 3
READBACK_DIR       ?= $(BUILD)/readback
READBACK_CONSTRAINTS ?=

views-readback: $(KIT_LIBERTY)
	FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) KIT_VIEWS_SCRIPT=flow/kit_views.tcl \
	    python3 scripts/views_readback.py --views $(VIEWS_DIR) --design $(TOP) --report $(READBACK_REPORT) \
	    --def $(READBACK_DEF) --work $(READBACK_DIR) --tolerance-ps $(READBACK_TOLERANCE) \
	    $(if $(READBACK_SPEF),--spef $(READBACK_SPEF)) $(if $(READBACK_CONSTRAINTS),--constraints $(READBACK_CONSTRAINTS))

# The timing models against the block's own timing (the views' netlist and parasitics) at SS, TT and FF, port
# group by port group. A model may ask COMPARE_TOLERANCE ps less than the block and COMPARE_PESSIMISM ps more.
# COMPARE_PESSIMISM is the sum of what the model writer adds at SS, derived in the integration notes (section
# Pessimism of the timing models) and measured by make model-joint-inputs on layout N9: 14.47 ps of joint input
# switching (axi_bready hold), 1.96 ps of load interpolation on the output arcs and 0.30 ps between the two timers,
# rounded up.
COMPARE_MODELS     ?= $(VIEWS_DIR)
COMPARE_CORNERS    ?= SS TT FF
COMPARE_TOLERANCE  ?= 2
COMPARE_PESSIMISM  ?= 17
COMPARE_DIR        ?= $(BUILD)/compare
COMPARE_JOBS       ?= 4

views-compare: $(KIT_LIBERTY)
	FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) KIT_VIEWS_SCRIPT=flow/kit_views.tcl \
	    python3 scripts/views_compare.py --views $(VIEWS_DIR) --design $(TOP) --model-dir $(COMPARE_MODELS) \
	    --corners "$(COMPARE_CORNERS)" --work $(COMPARE_DIR) --tolerance-ps $(COMPARE_TOLERANCE) \
	    --pessimism-ps $(COMPARE_PESSIMISM) --jobs $(COMPARE_JOBS) $(if $(COMPARE_SPEF),--spef $(COMPARE_SPEF))

# A copy of the slow model whose hold arc of gate_req_valid asks 5 ps more than the tolerance allows, compared at
# SS. The target must fail, naming gate_req_valid.
BAD_MODEL_DIR ?= $(BUILD)/compare_bad_model

views-compare-bad-model:
	@mkdir -p $(BAD_MODEL_DIR)/models
	python3 scripts/model_arc_shift.py --liberty $(COMPARE_MODELS)/$(TOP)_slow.lib \
	    --out $(BAD_MODEL_DIR)/models/$(TOP)_slow.lib --pin gate_req_valid --timing-type hold_rising \
	    --ps $$(awk 'BEGIN { print $(COMPARE_PESSIMISM) + 5 }')
	$(MAKE) --no-print-directory views-compare COMPARE_MODELS=$(BAD_MODEL_DIR)/models COMPARE_CORNERS=SS \
	    COMPARE_DIR=$(BAD_MODEL_DIR)/work

# The committed abstract and timing models in views/ are renewed from the views just built.
views-renew: $(VIEW_LEF)
	cp $(VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) views/

# CHECKS
# The clock report reads a saved stage (4_cts unless TRUNK_STAGE names another, such as 6_final) through the stock
# flow's run target, in one session for each corner. Both sessions run, and a miss or a failed session at either
# fails the target.
TRUNK_STAGE   ?= 4_cts
TRUNK_CORNERS := slow fast
TRUNK_FILE     = $(abspath $(LAYOUT_DIR))/trunk_report_$(TRUNK_STAGE)

trunk-report: $(TRUNK_PREREQ) scripts/trunk_report.tcl
	@rm -f $(TRUNK_FILE).txt $(TRUNK_FILE)_*.txt
	@status=0; for corner in $(TRUNK_CORNERS); do \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	        WORK_HOME=$(abspath $(LAYOUT_DIR)) $(LAYOUT_TOOL_SETTINGS) run RUN_SCRIPT=$(abspath scripts/trunk_report.tcl) \
	        RUN_LOG_NAME_STEM=trunk_report_$(TRUNK_STAGE)_$$corner TRUNK_STAGE=$(TRUNK_STAGE) CORNERS=$$corner \
	        TRUNK_CORNER=$$corner TRUNK_REPORT=$(TRUNK_FILE)_$$corner.txt > $(TRUNK_FILE)_$$corner.log 2>&1 \
	        || { tail -5 $(TRUNK_FILE)_$$corner.log; status=1; }; \
	    cat $(TRUNK_FILE)_$$corner.txt >> $(TRUNK_FILE).txt && echo >> $(TRUNK_FILE).txt || status=1; \
	done; \
	cat $(TRUNK_FILE).txt; \
	test $$status = 0 && test $$(grep -c '^trunk_report: .* corner PASS' $(TRUNK_FILE).txt) = $(words $(TRUNK_CORNERS))

floorplan-check: $(FLOORPLAN_CHECK_FLOORPLAN) $(FLOORPLAN_CHECK_PLACED)
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG_FILES) --floorplan $(FLOORPLAN_CHECK_FLOORPLAN) \
	    --placed $(FLOORPLAN_CHECK_PLACED)

early: $(PLACE_RESULT)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_RESULT)

# Setup at SS and hold at FF in both modes on the placed DEF, with ideal clocks and wires estimated from placement,
# each in a session of its own. Where PLACED_SETUP_LIMIT is given (ps), a worse setup slack at SS in either mode fails.
PLACED_TIMING_DIR  ?= $(BUILD)/checks/placed_timing
PLACED_TIMING_RUNS := func:SS shift:SS func:FF shift:FF
PLACED_SETUP_LIMIT ?=

placed-timing: $(PLACE_RESULT) $(KIT_LIBERTY) scripts/placed_timing.tcl scripts/read_layout.tcl
	@mkdir -p $(PLACED_TIMING_DIR)
	@status=0; pids=""; for run in $(PLACED_TIMING_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	    FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) PLACED_CORNER=$$corner PLACED_MODE=$$mode \
	    PLACED_DEF=$(PLACE_RESULT) PLACED_SDC=$(CONSTRAINTS_DIR)/$$mode.sdc PLACED_REPORT=$(PLACED_TIMING_DIR)/$${mode}_$$corner.txt \
	        openroad -no_init -no_splash -threads 2 -exit scripts/placed_timing.tcl > $(PLACED_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(PLACED_TIMING_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	    sed -n '1,/^$$/p' $(PLACED_TIMING_DIR)/$${mode}_$$corner.txt 2>/dev/null \
	        || { tail -3 $(PLACED_TIMING_DIR)/$${mode}_$$corner.log; status=1; }; done; \
	if [ -n "$(PLACED_SETUP_LIMIT)" ]; then for mode in func shift; do \
	    worst=$$(awk 'NR > 2 && NF == 4 && $$2 ~ /^-?[0-9.]+$$/ { if (w == "" || $$2 < w) w = $$2 } END { print w }' \
	        $(PLACED_TIMING_DIR)/$${mode}_SS.txt 2>/dev/null); \
	    if [ -z "$$worst" ]; then echo "placed-timing: no setup slack read for $$mode"; status=1; \
	    elif awk "BEGIN { exit !($$worst < $(PLACED_SETUP_LIMIT)) }"; then \
	        echo "placed-timing: $$mode setup at SS $$worst ps, under $(PLACED_SETUP_LIMIT) ps: FAIL"; status=1; \
	    else echo "placed-timing: $$mode setup at SS $$worst ps, at least $(PLACED_SETUP_LIMIT) ps: PASS"; fi; \
	done; fi; test $$status = 0

# The registers that the RTL resets, by RTL name, for the four-state simulation
RESET_REGISTERS := $(BUILD)/xprop/reset_registers.txt

$(RESET_REGISTERS): $(RTL_FILES) scripts/reset_registers.py
	python3 scripts/reset_registers.py --top $(TOP) --parameter NUM_LLID=$(NUM_LLID) \
	    --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@ $(RTL_FILES)

# The placed netlist against the RTL, and the synthesized netlist from an unknown state through every reset.
equiv: $(PLACE_RESULT)
	$(call equiv_check,$(RESULTS)/3_place.odb,$(EQUIV_DIR),$(SYNTH_DIR)/stages)

xprop: $(NETLIST) $(RESET_REGISTERS)
	$(call xprop_sim,$(XPROP_NETLIST),$(XPROP_DIR))

# The four-state simulation again with each reset left out in turn. Each such run must fail on unknown reset
# registers of that reset's own clock, and the normal run must pass. axi_clk is cut from core_clk, so the axi
# registers are reported under core_clk.
XPROP_SKIPS      := core axi tx0 tx1 ref
XPROP_SKIP_CLOCK  = $(if $(filter tx0 tx1 ref,$(1)),$(1)_clk,core_clk)

.PHONY: xprop-skips $(addprefix xprop-skip-,$(XPROP_SKIPS))

$(addprefix xprop-skip-,$(XPROP_SKIPS)): xprop-skip-%: $(NETLIST) $(RESET_REGISTERS)
	$(call xprop_skip,$(XPROP_NETLIST),$(XPROP_DIR)/skip_$*,$*,$(call XPROP_SKIP_CLOCK,$*))

# The simulator keeps one thread of its own beside those that XPROP_THREADS names, so the skip runs take one
# each and go two at a time, to stay within four cores.
XPROP_SKIP_JOBS    ?= 2
XPROP_SKIP_THREADS ?= 1

xprop-skips:
	@status=0; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory -k -j $(XPROP_SKIP_JOBS) --output-sync=target XPROP_THREADS=$(XPROP_SKIP_THREADS) \
	    $(addprefix xprop-skip-,$(XPROP_SKIPS)) || status=1; \
	if [ $$status = 0 ]; then echo "xprop-skips: normal run passed, all $(words $(XPROP_SKIPS)) skipped resets caught"; \
	else echo "xprop-skips FAILED"; exit 1; fi

# OWN SIGN-OFF SCRIPTS
# These read the newest saved stage of the layout unless CHECK_STAGE names one (3_place, 4_cts, 5_route, 6_final).
# scan-sim takes SCAN_NETLIST in place of the layout's netlist when it is given.
.PHONY: scan-sim gray-skew vt-share idle-power xprop-layout forwarded-clock exceptions scan-en-check reset-paths \
        seed-sweep underrun-crossing hold-buffers

CHECK_DATABASES := $(wildcard $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
CHECK_STAGE     ?= $(if $(CHECK_DATABASES),$(basename $(notdir $(firstword $(shell ls -t $(CHECK_DATABASES))))),none)
CHECK_DIR       ?= $(BUILD)/checks
SCAN_CHAINS     ?= $(LAYOUT_DIR)/scan_chains.tsv

scan-sim:
	$(if $(SCAN_NETLIST),,$(call layout_netlist,$(CHECK_STAGE),$(CHECK_DIR)/scan/layout.v))
	$(call scan_sim,$(or $(SCAN_NETLIST),$(CHECK_DIR)/scan/layout.v),$(SCAN_CHAINS),$(CHECK_DIR)/scan)

# The forwarded axi_clk_out at its pin against the mean arrival of axi_clk at the AXI registers, at SS and at FF,
# with the final stage's parasitics. More than 30 ps apart fails, since the AXI budgets count from that mean.
FORWARD_CORNERS := SS FF

forwarded-clock: $(KIT_LIBERTY)
	@mkdir -p $(CHECK_DIR)/forwarded
	@status=0; for corner in $(FORWARD_CORNERS); do \
	    FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) FORWARD_DEF=$(RESULTS)/6_final.def FORWARD_SPEF=$(RESULTS)/6_final.spef FORWARD_SDC=$(CONSTRAINTS_DIR)/func.sdc \
	    FORWARD_CORNER=$$corner FORWARD_REPORT=$(CHECK_DIR)/forwarded/axi_clk_out_$$corner.txt \
	        openroad -no_init -no_splash -exit scripts/forwarded_clock.tcl > $(CHECK_DIR)/forwarded/$$corner.log 2>&1 \
	        || status=1; \
	    grep '^forwarded_clock:' $(CHECK_DIR)/forwarded/$$corner.log || { tail -5 $(CHECK_DIR)/forwarded/$$corner.log; status=1; }; \
	done; test $$status = 0

# Setup and hold checks of every scan flop's SE pin against its own clock in shift, at SS and FF, one session each.
# A pin with either check missing, or with a negative slack, fails the corner. Both corners run in any case.
SCAN_EN_DEF     ?= $(RESULTS)/6_final.def
SCAN_EN_SPEF    ?= $(RESULTS)/6_final.spef
SCAN_EN_SDC     ?= $(CONSTRAINTS_DIR)/shift.sdc
SCAN_EN_CORNERS := SS FF
SCAN_EN_DIR     ?= $(CHECK_DIR)/scan_en

scan-en-check: $(KIT_LIBERTY) $(SCAN_EN_SDC)
	@mkdir -p $(SCAN_EN_DIR)
	@status=0; for corner in $(SCAN_EN_CORNERS); do \
	    FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) SCAN_EN_DEF=$(SCAN_EN_DEF) SCAN_EN_SPEF=$(SCAN_EN_SPEF) \
	    SCAN_EN_SDC=$(SCAN_EN_SDC) SCAN_EN_CORNER=$$corner SCAN_EN_REPORT=$(SCAN_EN_DIR)/se_pins_$$corner.tsv \
	        openroad -no_init -no_splash -threads 4 -exit scripts/scan_en_check.tcl > $(SCAN_EN_DIR)/$$corner.log 2>&1 \
	        || status=1; \
	    grep -q '^scan_en_check: [A-Z]* corner, ' $(SCAN_EN_DIR)/$$corner.log || { tail -5 $(SCAN_EN_DIR)/$$corner.log; status=1; }; \
	    sed -n '/^domain /,/^scan_en_check: /p' $(SCAN_EN_DIR)/$$corner.log; \
	    grep -q "^scan_en_check: $$corner .*: PASS" $(SCAN_EN_DIR)/$$corner.log || status=1; \
	done; test $$status = 0

# Reset assertion from every reset port through the asynchronous clear of its synchronizers to the readies and the
# AXI responses, in func at SS and FF on the final layout, in two sessions side by side. Each pair is timed against
# the budget and clock of its output, with the reset launched from a chip register on that clock at the clock's mean
# arrival. The input delay is the 0 ps that the constraints give the reset ports, so the slack is what the chip has
# for that register and its wiring. A joined pair without a path, a negative slack, a missing report or a row that
# can't be read fails the corner, and both corners run in any case. RESET_PATHS_CLEAR_ARCS=0 leaves the clear arcs
# untimed, as the timer does by default, and must fail.
RESET_PATHS_DEF         ?= $(RESULTS)/6_final.def
RESET_PATHS_SPEF        ?= $(RESULTS)/6_final.spef
RESET_PATHS_SDC         ?= $(CONSTRAINTS_DIR)/func.sdc
RESET_PATHS_INPUT_DELAY ?= 0
RESET_PATHS_CLEAR_ARCS  ?= 1
RESET_PATHS_CORNERS     := SS FF
RESET_PATHS_DIR         ?= $(CHECK_DIR)/reset_paths
RESET_PATHS_PAIR        := (SS|FF)\t[a-z0-9_]+_rst_n\t[a-z_]+(\[[0-9]+\])?\t[a-z0-9_]+_clk
RESET_PATHS_RESULT      := (-?[0-9]+\.[0-9]\t){3}(met|violated)|-\t-\t-\t(none|missing)

reset-paths: $(KIT_LIBERTY) $(RESET_PATHS_SDC)
	@mkdir -p $(RESET_PATHS_DIR)
	@status=0; pids=""; for corner in $(RESET_PATHS_CORNERS); do \
	    rm -f $(RESET_PATHS_DIR)/pairs_$$corner.tsv; \
	    FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) RESET_PATHS_DEF=$(RESET_PATHS_DEF) \
	    RESET_PATHS_SPEF=$(RESET_PATHS_SPEF) RESET_PATHS_SDC=$(RESET_PATHS_SDC) RESET_PATHS_CORNER=$$corner \
	    RESET_PATHS_INPUT_DELAY=$(RESET_PATHS_INPUT_DELAY) RESET_PATHS_CLEAR_ARCS=$(RESET_PATHS_CLEAR_ARCS) \
	    RESET_PATHS_REPORT=$(RESET_PATHS_DIR)/pairs_$$corner.tsv \
	        openroad -no_init -no_splash -threads 2 -exit scripts/reset_paths.tcl > $(RESET_PATHS_DIR)/$$corner.log 2>&1 & \
	    pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(RESET_PATHS_CORNERS); do \
	    report=$(RESET_PATHS_DIR)/pairs_$$corner.tsv; \
	    if [ -s $$report ]; then \
	        column -t -s "$$(printf '\t')" $$report; \
	        tail -n +2 $$report | grep -Pv '^$(RESET_PATHS_PAIR)\t($(RESET_PATHS_RESULT))$$' | sed 's/^/reset_paths: unread row: /' | grep . && status=1; \
	        grep -Pq "^$$corner\t.*\t(met|violated)$$" $$report || { echo "reset_paths: $$corner: no path found"; status=1; }; \
	    else echo "reset_paths: $$corner: no report $$report"; status=1; fi; \
	    grep '^reset_paths: ' $(RESET_PATHS_DIR)/$$corner.log || { tail -5 $(RESET_PATHS_DIR)/$$corner.log; status=1; }; \
	    grep -q "^reset_paths: $$corner corner, .*: PASS$$" $(RESET_PATHS_DIR)/$$corner.log || status=1; \
	done; test $$status = 0

# Cells that the hold repair inserted (instances hold<N>) and the kit's hold cells in HOLD_BUFFER_DEF, by master. More area than
# HOLD_BUFFER_AREA_LIMIT um2 fails, and so does a DEF that can't be read or holds no cells.
HOLD_BUFFER_DEF        ?= $(RESULTS)/6_final.def
HOLD_BUFFER_AREA_LIMIT ?= 400
HOLD_BUFFER_LOG        := $(CHECK_DIR)/hold_buffers.log

hold-buffers:
	@mkdir -p $(CHECK_DIR)
	@status=0; FLOW_HOME=$(FLOW_HOME) HOLD_BUFFER_DEF=$(HOLD_BUFFER_DEF) HOLD_BUFFER_AREA_LIMIT=$(HOLD_BUFFER_AREA_LIMIT) \
	    openroad -no_init -no_splash -exit scripts/hold_buffers.tcl > $(HOLD_BUFFER_LOG) 2>&1 || status=1; \
	grep -q '^hold_buffers: ' $(HOLD_BUFFER_LOG) || { tail -5 $(HOLD_BUFFER_LOG); status=1; }; \
	sed -n '/^master /,/^hold_buffers: /p;/^hold_buffers: /p' $(HOLD_BUFFER_LOG) | uniq; \
	grep -q '^hold_buffers: .*: PASS$$' $(HOLD_BUFFER_LOG) || status=1; test $$status = 0

# Bench cases on the RTL from random start states (seeds SEED_SWEEP_SEEDS of every case), as gate-level simulation
# starts. Every run must pass.
SEED_SWEEP_SEEDS  ?= 1:3
SEED_SWEEP_DESIGN ?= design.json

seed-sweep:
	FLOW_HOME=$(FLOW_HOME) scripts/seed_sweep.sh -j 4 -s $(SEED_SWEEP_SEEDS) -o $(CHECK_DIR)/seed_sweep \
	    -d $(SEED_SWEEP_DESIGN) -f $(BENCH_LIST)

# Endpoints under each timing exception in each mode on the final layout. A path exception over same-clock register
# paths fails unless a proof or a bench assertion is named for it.
exceptions: $(KIT_LIBERTY)
	FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) python3 scripts/exception_table.py --def $(RESULTS)/6_final.def \
	    --mode func=$(CONSTRAINTS_DIR)/func.sdc --mode shift=$(CONSTRAINTS_DIR)/shift.sdc --out $(CHECK_DIR)/exceptions

# The underrun event crossing in a unit bench on the RTL. CROSSING_CLEAR_ON_TX_RESET=1 makes the bench's channel
# clear its toggle on its own reset too, which must fail.
CROSSING_RTL_DIR           ?= rtl
CROSSING_SEEDS             ?= 1 2 3 4
CROSSING_CLEAR_ON_TX_RESET ?= 0

underrun-crossing:
	$(call underrun_crossing,$(CROSSING_RTL_DIR),$(CHECK_DIR)/underrun_crossing,$(CROSSING_SEEDS))

# The four-state reset simulation again, on the layout's netlist with its scan flops, clock trees and tie cells
xprop-layout: $(RESET_REGISTERS)
	$(call layout_netlist,$(CHECK_STAGE),$(CHECK_DIR)/xprop/layout.v)
	$(call xprop_sim,$(CHECK_DIR)/xprop/layout.v,$(CHECK_DIR)/xprop)

gray-skew:
	$(call gray_skew,$(CHECK_STAGE),$(CHECK_DIR)/gray_skew/gray_skew.txt)

vt-share:
	python3 scripts/vt_share.py $(RESULTS)/$(CHECK_STAGE).def

# The sustained window starts 2 us after the first 1518-byte descriptor, once both channels stream. The idle window
# starts 1 us after the scheduler is enabled.
WORKLOAD_SETTLE_NS ?= 2000
IDLE_SETTLE_NS     ?= 1000
POWER_WINDOW_NS    ?= 4000

idle-power:
	$(call layout_netlist,$(CHECK_STAGE),$(CHECK_DIR)/power/layout.v)
	$(call gate_netlist,$(CHECK_DIR)/power/layout.v,$(CHECK_DIR)/power)
	$(call activity_sim,$(CHECK_DIR)/power,workload,$(WORKLOAD_SETTLE_NS),$(POWER_WINDOW_NS))
	$(call activity_sim,$(CHECK_DIR)/power,idle,$(IDLE_SETTLE_NS),$(POWER_WINDOW_NS))
	$(call idle_power,$(CHECK_STAGE),$(CHECK_DIR)/power)

# SIGN-OFF AND CONTINUOUS INTEGRATION
# ci is the test command: the model's own tests; the sign-off command's lock, design, bench, coverage and mutants
# steps; the four-state reset runs with each reset skipped; the underrun crossing bench; the random-start sweep; the
# block through placement with the floorplan check, the placed timing, the equivalence of the placed netlist and the
# early sign-off; and the abstract checks. make signoff builds the layout and signs it off.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: ci model-test bench signoff own-checks own-checks-run lef-compare ci-prep

model-test:
	python3 -m pytest -p no:cacheprovider -q model

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/bench -j $(SIGNOFF_JOBS)

# The synthesized netlist is made first. The steps then run CI_JOBS at a time and take it as it stands (-o), since two
# makes that rewrite one content stamp at the same time can leave it broken; the same holds for the placed DEF in the
# steps that read it. The sign-off run with mutants is the longest, so it starts first, beside the placement and the
# random-start sweep. A step's whole output is printed when it ends. Every step runs even after one has failed, and ci
# then fails, naming each step that failed or could not start. Each step notes its start and end in CI_DIR.
CI_STEPS = ci-signoff ci-place ci-sweep ci-xprop ci-early ci-placed-timing ci-equiv ci-crossing ci-model ci-abstract
.PHONY: $(CI_STEPS)
CI_DIR          ?= $(BUILD)/ci
CI_JOBS         ?= 4
CI_SIGNOFF_JOBS ?= 4
CI_THREADS      ?= 2
CI_SETTINGS      = SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) SYNTH_THREADS=$(CI_THREADS) NUM_CORES=$(CI_THREADS) \
                   EQUIV_THREADS=$(CI_THREADS)
CI_BUILT         = -o $(NETLIST) -o $(SYNTH_DIR)/inputs.sha
CI_PLACED        = $(CI_BUILT) -o $(PLACE_RESULT) -o $(LAYOUT_DIR)/place.sha -o $(FLOORPLAN_RESULT) \
                   -o $(LAYOUT_DIR)/floorplan.sha

ci_begin = @echo "== $@"; mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/$@.end && date +%s > $(CI_DIR)/$@.begin
ci_end   = @date +%s > $(CI_DIR)/$@.end; \
           echo "== $@ passed in $$(( $$(cat $(CI_DIR)/$@.end) - $$(cat $(CI_DIR)/$@.begin) )) s"

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start
	@status=0; \
	$(MAKE) --no-print-directory SYNTH_THREADS=8 ci-prep || status=1; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=recurse $(CI_SETTINGS) $(CI_BUILT) $(CI_STEPS) \
	    || status=1; \
	start=$$(cat $(CI_DIR)/start); failed=""; \
	echo "ci steps: start and length in seconds"; \
	for step in ci-prep $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/$$step.end ]; then \
	        begin=$$(cat $(CI_DIR)/$$step.begin); end=$$(cat $(CI_DIR)/$$step.end); \
	        printf '  %-22s %5d %5d  passed\n' $$step $$((begin - start)) $$((end - begin)); \
	    elif [ -f $(CI_DIR)/$$step.begin ]; then \
	        printf '  %-22s %5d     -  FAILED\n' $$step $$(($$(cat $(CI_DIR)/$$step.begin) - start)); failed="$$failed $$step"; \
	    else printf '  %-22s     -     -  not started\n' $$step; failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ] || [ $$status != 0 ]; then echo "make ci FAILED:$${failed:- (see the errors above)}"; exit 1; fi; \
	echo "make ci passed: ci-prep and all $(words $(CI_STEPS)) steps"

ci-prep:
	$(ci_begin)
	$(MAKE) --no-print-directory synth
	$(ci_end)

ci-model:
	$(ci_begin)
	$(MAKE) --no-print-directory model-test
	$(ci_end)

ci-signoff:
	$(ci_begin)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(SIGNOFF_JOBS)
	$(ci_end)

ci-xprop:
	$(ci_begin)
	$(MAKE) --no-print-directory $(CI_BUILT) xprop-skips
	$(ci_end)

ci-crossing:
	$(ci_begin)
	$(MAKE) --no-print-directory underrun-crossing
	$(ci_end)

ci-sweep:
	$(ci_begin)
	$(MAKE) --no-print-directory seed-sweep
	$(ci_end)

ci-place:
	$(ci_begin)
	$(MAKE) --no-print-directory $(CI_BUILT) place
	$(MAKE) --no-print-directory $(CI_BUILT) floorplan-check
	$(ci_end)

ci-placed-timing: ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(CI_PLACED) placed-timing
	$(ci_end)

ci-equiv: ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(CI_PLACED) equiv
	$(ci_end)

ci-early: ci-place
	$(ci_begin)
	$(MAKE) --no-print-directory $(CI_PLACED) early
	$(ci_end)

# The committed abstract against release 1.1's, bad copies of that abstract, and the east edge check's own cases
ci-abstract:
	$(ci_begin)
	$(MAKE) --no-print-directory -k lef-compare LEF_CANDIDATE=views/$(TOP).lef g1g-lef-compare-bad east-edge-test
	$(ci_end)

# The block is drop-in for release 1.1: its abstract must have release 1.1's size, pins, pin shapes and M9 supply
# straps (scripts/lef_compare.py). Obstructions are listed, not judged.
LEF_CANDIDATE ?= $(VIEW_LEF)

lef-compare:
	@mkdir -p $(CHECK_DIR)/lef_compare
	$(LEF_COMPARE) --candidate $(LEF_CANDIDATE) --out $(CHECK_DIR)/lef_compare/lef_compare.txt

# Every own script runs, and each one's result is written to own_checks.txt. make signoff fails when one of them or
# the sign-off command fails, and names which. The views are built ahead of the sign-off command, which compares the
# committed ones with them, and the read-back and the model comparison follow it, since the read-back needs that run's
# figures.
OWN_CHECKS ?= floorplan-check trunk-report scan-sim gray-skew vt-share xprop-skips xprop-layout forwarded-clock \
              exceptions idle-power scan-en-check reset-paths underrun-crossing seed-sweep
OWN_RESULTS = $(CHECK_DIR)/own_checks.txt

own-checks: gds
	@$(MAKE) --no-print-directory own-checks-run

# The checks alone, on the final stage as it stands
own-checks-run:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(OWN_RESULTS)
	@for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check CHECK_STAGE=6_final TRUNK_STAGE=6_final; then \
	        echo "PASS $$check" >> $(OWN_RESULTS); \
	    else \
	        echo "FAIL $$check" >> $(OWN_RESULTS); \
	    fi; \
	done
	@cat $(OWN_RESULTS)
	@! grep -q '^FAIL' $(OWN_RESULTS)

signoff: gds picture
	@failed=""; \
	$(MAKE) --no-print-directory own-checks || failed="own-checks ($$(sed -n 's/^FAIL //p' $(OWN_RESULTS) 2>/dev/null | tr '\n' ' '))"; \
	$(MAKE) --no-print-directory $(VIEW_LEF) || failed="$$failed views"; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	mkdir -p $(CHECK_DIR); \
	for check in views-readback views-compare lef-compare; do \
	    if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	    echo "$$result $$check" >> $(OWN_RESULTS); \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff FAILED: $$failed"; exit 1; fi; \
	echo "make signoff passed: every own script, the views' read-back, model comparison and abstract comparison, and the sign-off command"

# The abstract comparison and its bad copies, and the east edge check's cases, are the 1 GHz grade's, which writes
# under G1G_BUILD.
G1G_BUILD ?= $(BUILD)/grade_1g
include grade_1g/lef.mk grade_1g/edge.mk

# GRID STUDY
# flow/pdn.tcl draws the grid again on a finished layout (the block unless GRID_START_DEF names another) with the
# settings of the make include GRID_SETTINGS, read ahead of flow/config.mk as a grade's configuration reads it. The
# result, GRID_DIR/grid.def, keeps the layout's cells and signal wires, which overlap the new straps, so it serves only
# the static drop check and a picture. Without GRID_SETTINGS the grid must come out as the layout has it.
GRID_START_DEF ?= $(FINAL_DEF)
GRID_SETTINGS ?=
GRID_DIR      ?= $(BUILD)/grid/$(if $(GRID_SETTINGS),$(subst /,_,$(basename $(GRID_SETTINGS))),released)

# The picture shows the supply straps on M5 to M8 over the die, and over the east column of two-port macros.
GRID_PICTURE_ZOOM ?= 150 40 175 90

.PHONY: grid-study
grid-study:
	@test -f $(GRID_START_DEF) || { echo "grid-study: no $(GRID_START_DEF)"; exit 1; }
	@mkdir -p $(GRID_DIR)
	MAKEFILES='$(if $(GRID_SETTINGS),$(abspath $(GRID_SETTINGS)))' $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(GRID_DIR))/work OPENROAD_EXE=openroad NUM_CORES=4 run \
	    RUN_SCRIPT=$(abspath scripts/grid_rebuild.tcl) RUN_LOG_NAME_STEM=grid_rebuild \
	    GRID_START_DEF=$(abspath $(GRID_START_DEF)) GRID_DIR=$(abspath $(GRID_DIR)) > $(GRID_DIR)/grid_rebuild.log 2>&1 \
	    || { tail -20 $(GRID_DIR)/grid_rebuild.log; exit 1; }
	grep -E '^grid_rebuild: ' $(GRID_DIR)/grid_rebuild.log
	@if [ -z '$(GRID_SETTINGS)' ]; then \
	    sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(GRID_START_DEF) > $(GRID_DIR)/start_grid.txt; \
	    sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(GRID_DIR)/grid.def > $(GRID_DIR)/new_grid.txt; \
	    cmp $(GRID_DIR)/start_grid.txt $(GRID_DIR)/new_grid.txt \
	        || { echo "grid-study: the released settings do not give the start layout's supply wiring"; exit 1; }; \
	    echo "grid-study: the released settings give the start layout's supply wiring exactly"; \
	fi
	GRID_PICTURE_DB=$(GRID_DIR)/grid.odb GRID_PICTURE_STEM=$(GRID_DIR)/grid GRID_PICTURE_ZOOM='$(GRID_PICTURE_ZOOM)' \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/grid_picture.tcl > $(GRID_DIR)/picture.log 2>&1 \
	    || { tail -5 $(GRID_DIR)/picture.log; exit 1; }
	ls $(GRID_DIR)/grid_die.png $(GRID_DIR)/grid_macros.png

# Drop by layer from a sign-off drop check, whose output folder is GRID_DROP_RUN: at the worst point of each rail
# and at the points GRID_DROP_AT (x,y in um), the share of each layer's wire and via up to M9
GRID_DROP_RUN    ?= $(BUILD)/signoff/$(TOP)
GRID_DROP_DIR    ?= $(GRID_DROP_RUN)_drop
GRID_DROP_AT     ?=
GRID_DROP_SUPPLY ?= 0.7

.PHONY: grid-drop
grid-drop:
	@mkdir -p $(GRID_DROP_DIR)
	GRID_SPICE_DB=$(GRID_DROP_RUN)/layout/final.odb GRID_SPICE_STEM=$(GRID_DROP_DIR)/grid \
	    openroad -no_init -no_splash -exit scripts/grid_spice.tcl > $(GRID_DROP_DIR)/grid_spice.log 2>&1 \
	    || { tail -5 $(GRID_DROP_DIR)/grid_spice.log; exit 1; }
	@status=0; for net in VDD VSS; do \
	    supply=$$([ $$net = VDD ] && echo $(GRID_DROP_SUPPLY) || echo 0); echo "== $$net"; \
	    python3 scripts/grid_drop.py --spice $(GRID_DROP_DIR)/grid_$$net.sp --currents $(GRID_DROP_RUN)/ir/$$net.current.csv \
	        --voltages $(GRID_DROP_RUN)/ir/$$net.voltage.csv --supply $$supply --at $(GRID_DROP_AT) \
	        > $(GRID_DROP_DIR)/$$net.txt || status=1; \
	    cat $(GRID_DROP_DIR)/$$net.txt; \
	done; test $$status = 0

# Signal tracks that the straps take on M5, M6 and M7 over the core and over the macros, for each label=DEF given
GRID_TRACK_DEFS ?= released=$(FINAL_DEF)

.PHONY: grid-tracks
grid-tracks:
	python3 scripts/grid_tracks.py $(GRID_TRACK_DEFS) --core $(shell sed -n 's/^export CORE_AREA *= *//p' flow/config.mk) \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)
