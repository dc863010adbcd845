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

FLOORPLAN_SCRIPTS := flow/config.mk flow/read_constraints.tcl flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl \
                     flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl
PLACE_SCRIPTS     := flow/config.mk flow/check_place.tcl

.PHONY: all synth floorplan place floorplan-check early clean FORCE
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
$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) FORCE
	$(stamp)

# LAYOUT
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(abspath $(LAYOUT_DIR)) $(LAYOUT_TOOL_SETTINGS)

floorplan: $(FLOORPLAN_RESULT)

$(LAYOUT_DIR)/floorplan.sha: $(NETLIST) constraints/func.sdc constraints/shift.sdc $(FLOORPLAN_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(FLOORPLAN_RESULT): $(LAYOUT_DIR)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call read_constraints,$(RESULTS)/1_synth.odb,constraints/func.sdc)
	$(call read_constraints,$(RESULTS)/1_synth.odb,constraints/shift.sdc)
	$(ORFS) do-floorplan
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

place: $(PLACE_RESULT) floorplan-check

$(LAYOUT_DIR)/place.sha: $(FLOORPLAN_RESULT) $(PLACE_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(PLACE_RESULT): $(LAYOUT_DIR)/place.sha
	$(ORFS) do-place
	$(call write_def,$(RESULTS)/3_place.odb,$@)

# CHECKS
floorplan-check: $(FLOORPLAN_RESULT) $(PLACE_RESULT)
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_RESULT) --placed $(PLACE_RESULT)

early: $(PLACE_RESULT)
	signoff run signoff/$(TOP).toml --early $(PLACE_RESULT)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)
