# JOINT INPUT SWITCHING OF THE MODEL WRITER
# laypnr writes the timing models with its default of set_joint_inputs 1, which times the inputs of a gate that carry
# one signal as switching together: early delays shorter, late ones longer. OpenSTA, like sign-off, times them one by
# one. The block's port paths are timed here by laypnr as views-compare times them, with 1 and with 0, at each corner.
# The first line of each corner is the joint input term of the pessimism tolerance; the second is laypnr with 0
# against OpenSTA's block side of the comparison, so views-compare must have run with the same COMPARE_DIR.
JOINT_CORNERS ?= SS TT FF
JOINT_DIR     ?= $(BUILD)/joint_inputs

.PHONY: model-joint-inputs

model-joint-inputs:
	@test -s $(COMPARE_DIR)/$(TOP)_paths.sdc || { echo "model-joint-inputs: no $(COMPARE_DIR)/$(TOP)_paths.sdc"; exit 1; }
	@mkdir -p $(JOINT_DIR)
	@status=0; for corner in $(JOINT_CORNERS); do \
	    for joint in 0 1; do \
	        FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(KIT_LIBERTY_DIR) KIT_VIEWS_SCRIPT=flow/kit_views.tcl \
	        VIEWS_DIR=$(VIEWS_DIR) DESIGN_NAME=$(TOP) COMPARE_SPEF=$(VIEWS_DIR)/$(TOP).spef \
	        COMPARE_WORK=$(abspath $(JOINT_DIR)) COMPARE_CORNER=$$corner COMPARE_SIDE=block \
	        COMPARE_SDC=$(COMPARE_DIR)/$(TOP)_paths.sdc COMPARE_READ_LEFS=1 COMPARE_HOOK=tools/joint_inputs.tcl \
	        JOINT_INPUTS=$$joint $(ROUTER_EXE) -no_init -no_splash -threads 1 -exit scripts/views_compare.tcl \
	            > $(JOINT_DIR)/block_$${corner}_$$joint.log 2>&1 \
	            || { tail -3 $(JOINT_DIR)/block_$${corner}_$$joint.log; status=1; }; \
	    done; \
	    python3 scripts/figure_change.py --before $(JOINT_DIR)/block_$${corner}_0.log \
	        --after $(JOINT_DIR)/block_$${corner}_1.log --label "$$corner joint inputs" || status=1; \
	    python3 scripts/figure_change.py --before $(COMPARE_DIR)/paths_$$corner.log \
	        --after $(JOINT_DIR)/block_$${corner}_0.log --label "$$corner laypnr against OpenSTA" || status=1; \
	done; test $$status = 0

# MODELS WRITTEN AGAIN WITH JOINT INPUTS AT 0
# Each corner's model is written again by laypnr as flow/views.tcl writes it, twice, with set_joint_inputs 1 and 0. The first
# must equal the model of the views but for its generator line, or the run is not the writer's. The arcs of the
# second are compared with those of the views. WRITER_CUT takes input pins off their nets first (instance/pin).
WRITER_DIR ?= $(BUILD)/model_writer
WRITER_CUT ?=

.PHONY: model-writer-joint

model-writer-joint:
	@mkdir -p $(WRITER_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do \
	    for joint in 1 0; do \
	        FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) DESIGN_NAME=$(TOP) WRITER_CORNER=$$corner JOINT_INPUTS=$$joint \
	        WRITER_CUT="$(WRITER_CUT)" WRITER_MODEL=$(abspath $(WRITER_DIR))/$(TOP)_$${corner}_$$joint.lib \
	        $(ROUTER_EXE) -no_init -no_splash -threads 1 -exit tools/model_writer.tcl \
	            > $(WRITER_DIR)/writer_$${corner}_$$joint.log 2>&1 \
	            || { tail -3 $(WRITER_DIR)/writer_$${corner}_$$joint.log; status=1; }; \
	    done; \
	    python3 scripts/model_arc_change.py --before $(VIEWS_DIR)/$(TOP)_$$corner.lib \
	        --after $(WRITER_DIR)/$(TOP)_$${corner}_1.lib --label "$$corner written again" $(if $(strip $(WRITER_CUT)),,--same) \
	        || status=1; \
	    python3 scripts/model_arc_change.py --before $(VIEWS_DIR)/$(TOP)_$$corner.lib \
	        --after $(WRITER_DIR)/$(TOP)_$${corner}_0.lib --label "$$corner joint inputs 0" || status=1; \
	done; test $$status = 0
