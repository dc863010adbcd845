# EAST EDGE STRIP
# The chip runs its own wires 0.1 um outside the block's east edge, so within that distance of the edge the grade may
# hold only its pin shapes and vias that lie inside a pin shape of their own net (scripts/east_edge.tcl). The pins are
# release 1.1's M4 rectangles, 0.084 um long, and no via of the kit fits inside one, so a pin is reached by its own M4
# wire, which enters the strip 0.016 um west of the pin. Such a stub in the pin's own track is allowed up to
# EAST_EDGE_STUB_REACH beyond its pin, and the verdict gives their count, reach and area. An empty reach allows none.
EAST_EDGE_WITHIN     ?= 0.1
EAST_EDGE_STUB_REACH ?= 0.016

# $(call east_edge,DEF,REPORT) runs the check, prints its report and leaves its exit code in status: 0 passes, 1
# fails, and anything else means the check could not run.
define east_edge
mkdir -p $(dir $(2))
rm -f $(2)
EAST_EDGE_DEF=$(abspath $(1)) EAST_EDGE_REPORT=$(abspath $(2)) EAST_EDGE_WITHIN=$(EAST_EDGE_WITHIN) \
EAST_EDGE_STUB_REACH=$(EAST_EDGE_STUB_REACH) FLOW_HOME=$(FLOW_HOME) \
    openroad -no_init -no_splash -threads 1 -exit scripts/east_edge.tcl > $(2).log 2>&1; \
status=$$?; cat $(2) 2>/dev/null || tail -5 $(2).log
endef

.PHONY: g1g-east-edge release-1.1-east-edge east-edge-test

# THE GRADE
G1G_EAST_EDGE_DEF    ?= $(G1G_BUILD)/layout/final.def
G1G_EAST_EDGE_REPORT := $(G1G_BUILD)/east_edge.txt

g1g-east-edge: $(G1G_EAST_EDGE_DEF) scripts/east_edge.tcl
	$(call east_edge,$(G1G_EAST_EDGE_DEF),$(G1G_EAST_EDGE_REPORT)); \
	test $$status = 0 && grep -q '^east_edge: .*: PASS$$' $(G1G_EAST_EDGE_REPORT)

# RELEASE 1.1, SEEN FAILING
# Release 1.1 has M2 and M3 jogs and M4 stubs to the east pins within 0.04 um of the edge. The target passes only when
# the check fails there with exit 1 and a FAIL verdict, and not when it cannot run or passes.
R11_EAST_EDGE_DEF    ?= $(ECO_FINAL)
R11_EAST_EDGE_REPORT := $(ECO_WORK)/east_edge.txt

release-1.1-east-edge: $(R11_EAST_EDGE_DEF) scripts/east_edge.tcl
	$(call east_edge,$(R11_EAST_EDGE_DEF),$(R11_EAST_EDGE_REPORT)); \
	test $$status = 1 && grep -q '^east_edge: .*: FAIL$$' $(R11_EAST_EDGE_REPORT) \
	    || { echo "release-1.1-east-edge: exit $$status, where release 1.1 must fail with 1"; exit 1; }

# SMALL DEFS: a clean block, one fault each, and inputs that must stop the check
east-edge-test: scripts/east_edge.tcl
	FLOW_HOME=$(FLOW_HOME) python3 -m pytest -p no:cacheprovider -q tests/east_edge
