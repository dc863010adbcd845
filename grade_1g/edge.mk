# EAST EDGE STRIP
# The chip runs its own wires 0.1 um outside the block's east edge, so within that distance of the edge the grade may
# hold only its pin shapes and vias that lie inside a pin shape of their own net (scripts/east_edge.py). The pins are
# release 1.1's M4 rectangles, 0.084 um long, and no via of the kit fits inside one, so a pin is reached by its own M4
# wire, which enters the strip 0.016 um west of the pin. Such a wire in the pin's own track is allowed and reported
# with its area.
EAST_EDGE_WITHIN  ?= 0.1
EAST_EDGE_OPTIONS ?= --allow-pin-stubs
EAST_EDGE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
EAST_EDGE_MACROS  := $(shell sed -n 's/^MACROS *= *//p' flow/config.mk)
EAST_EDGE_LEFS    := $(EAST_EDGE_LEF_DIR)/asap7_tech_1x_201209.lef \
                     $(foreach vt,L R SL,$(EAST_EDGE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(foreach macro,$(EAST_EDGE_MACROS),$(EAST_EDGE_LEF_DIR)/$(macro).lef)

# $(call east_edge,DEF,REPORT) runs the check, prints its table and verdict and leaves its exit code in status
define east_edge
mkdir -p $(dir $(2))
python3 scripts/east_edge.py --def $(1) $(addprefix --lef ,$(EAST_EDGE_LEFS)) --within $(EAST_EDGE_WITHIN) \
    $(EAST_EDGE_OPTIONS) > $(2); \
status=$$?; sed -n '1p; /^Layer/,/^$$/p; /^Pin stubs/p' $(2); sed -n '2,$${/^east_edge:/p}' $(2)
endef

.PHONY: g1g-east-edge release-1.1-east-edge east-edge-test

# THE GRADE
G1G_EAST_EDGE_DEF    ?= $(G1G_BUILD)/layout/final.def
G1G_EAST_EDGE_REPORT := $(G1G_BUILD)/east_edge.txt

g1g-east-edge: $(G1G_EAST_EDGE_DEF) scripts/east_edge.py
	$(call east_edge,$(G1G_EAST_EDGE_DEF),$(G1G_EAST_EDGE_REPORT)); exit $$status

# RELEASE 1.1, SEEN FAILING
# Release 1.1 has M2 and M3 jogs and M4 stubs to the east pins within 0.04 um of the edge. The target passes only when
# the check fails there with exit 1, and not when it cannot run (exit 2) or passes.
R11_EAST_EDGE_DEF    ?= $(ECO_FINAL)
R11_EAST_EDGE_REPORT := $(ECO_WORK)/east_edge.txt

release-1.1-east-edge: $(R11_EAST_EDGE_DEF) scripts/east_edge.py
	$(call east_edge,$(R11_EAST_EDGE_DEF),$(R11_EAST_EDGE_REPORT)); \
	test $$status = 1 || { echo "release-1.1-east-edge: exit $$status, where release 1.1 must fail with 1"; exit 1; }

# SMALL DEFS: a clean block, one fault each, and inputs that must stop the check
east-edge-test: scripts/east_edge.py
	EAST_EDGE_LEF_DIR=$(EAST_EDGE_LEF_DIR) python3 -m pytest -p no:cacheprovider -q tests/east_edge
