# METAL-ONLY TRIAL
# A buffer of two spare gates goes into a net of a copy of a routed layout (r13/metal_trial.tcl), only the changed
# nets are routed again, and the copy is streamed as the gds rule streams. The sign-off command then holds it to the
# start's base layers and placement and runs DRC, LVS and equivalence on it. R13_METAL_START is the layout folder.
R13_METAL_START   ?= $(R13_LAYOUT)
R13_METAL_GROUP   ?=
R13_METAL_JOBS    ?= 4
R13_METAL_DIR     := $(BUILD)/r13_metal_trial
R13_METAL_RESULTS := $(R13_METAL_DIR)/results/asap7/$(TOP)/base
R13_METAL_REPORT  := $(R13_METAL_DIR)/reports/asap7/$(TOP)/base/metal_trial.rpt
R13_METAL_CONFIG  := r13/metal_trial.toml
R13_METAL_SIGNOFF  = signoff run $(R13_METAL_CONFIG) -D build=$(BUILD) -D start=$(R13_METAL_START) -j $(R13_METAL_JOBS)
R13_METAL_ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(CURDIR)/$(R13_FLOW_CONFIG) WORK_HOME=$(abspath $(R13_METAL_DIR)) \
                     LAYOUT_CONSTRAINTS=$(G1G_SRC)/constraints \
                     NUM_CORES=$(R13_METAL_JOBS) $(LAYOUT_TOOL_SETTINGS)

.PHONY: r13-metal-trial r13-metal-trial-layout

# The start is only read, and never built here: make r13-gds builds the release's own layout.
r13-metal-trial-layout: g1g-synth
	@for file in results/asap7/$(TOP)/base/6_final.odb results/asap7/$(TOP)/base/5_route.sdc final.def; do \
	    test -f $(R13_METAL_START)/$$file || { echo "r13-metal-trial: no $$file in $(R13_METAL_START)"; exit 1; }; \
	done
	rm -rf $(R13_METAL_DIR)
	mkdir -p $(R13_METAL_RESULTS)
	cp $(R13_METAL_START)/results/asap7/$(TOP)/base/5_route.sdc $(R13_METAL_RESULTS)/
	METAL_TRIAL_START_DB=$(abspath $(R13_METAL_START))/results/asap7/$(TOP)/base/6_final.odb \
	METAL_TRIAL_GROUP=$(R13_METAL_GROUP) \
	    $(R13_METAL_ORFS) run RUN_SCRIPT=$(abspath r13/metal_trial.tcl) RUN_LOG_NAME_STEM=metal_trial \
	    > $(R13_METAL_DIR)/metal_trial.log 2>&1 || { tail -20 $(R13_METAL_DIR)/metal_trial.log; exit 1; }
	sed -n '/^Metal-only trial/,/^Other nets/p;/^Run time/p' $(R13_METAL_REPORT)
	$(R13_METAL_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed > $(R13_METAL_DIR)/final.log 2>&1 \
	    || { tail -20 $(R13_METAL_DIR)/final.log; exit 1; }
	$(R13_METAL_ORFS) do-gds >> $(R13_METAL_DIR)/final.log 2>&1 || { tail -20 $(R13_METAL_DIR)/final.log; exit 1; }
	cp $(R13_METAL_RESULTS)/6_final.def $(R13_METAL_DIR)/final.def
	cp $(R13_METAL_RESULTS)/6_final.gds $(R13_METAL_DIR)/final.gds

# Each sign-off group writes into a folder of its own, and every one runs before the target fails.
r13-metal-trial: r13-metal-trial-layout
	@failed=""; \
	$(R13_METAL_SIGNOFF) --only frozen --out $(BUILD)/signoff/metal-trial-frozen || failed="frozen"; \
	$(R13_METAL_SIGNOFF) --only drc,lvs --out $(BUILD)/signoff/metal-trial-decks || failed="$$failed drc,lvs"; \
	$(R13_METAL_SIGNOFF) --only equiv --out $(BUILD)/signoff/metal-trial-equiv || failed="$$failed equiv"; \
	if [ -n "$$failed" ]; then echo "make r13-metal-trial FAILED: $$failed"; exit 1; fi; \
	echo "make r13-metal-trial passed: frozen, drc, lvs and equiv on $(R13_METAL_DIR)/final.def"
