# SPARE CELLS
# The spare map lists each group of spare cells (r13/spares.tcl) with its region, clock, place and cells, as a table
# for the integration notes, and fails unless every spare lies on a row clear of the east strip, the macro halos, the
# placement blockages and the pin rows, with its inputs tied, its outputs open and its flop on the region's clock and
# in the chains. r13-spare-map reads the final DEF, r13-spare-check the placed one.
R13_SPARES       := spare_*
R13_SPARE_MAP    ?= $(R13_BUILD)/spare_map.rst
R13_SPARE_PLACED ?= $(R13_BUILD)/spare_map_placed.rst

spare_map = mkdir -p $(dir $(2)); \
            FLOW_HOME=$(FLOW_HOME) SPARE_MAP_DEF=$(1) SPARE_MAP_OUT=$(2) SPARE_MAP_TARGET=$(3) \
            openroad -no_init -no_splash -exit scripts/spare_map.tcl > $(2:.rst=.log) 2>&1; status=$$?; \
            grep '^spare_map: ' $(2:.rst=.log) || tail -5 $(2:.rst=.log); \
            test $$status = 0 && grep -q '^spare_map: .*: PASS$$' $(2:.rst=.log)

.PHONY: r13-spare-map r13-spare-check
r13-spare-map: r13-gds
	@$(call spare_map,$(R13_LAYOUT)/final.def,$(R13_SPARE_MAP),r13-spare-map)

r13-spare-check: r13-place
	@$(call spare_map,$(R13_RESULTS)/3_place.def,$(R13_SPARE_PLACED),r13-spare-check)

# The release picture draws the spare groups in yellow. R13_PICTURE_HIGHLIGHT= leaves them out.
R13_PICTURE_HIGHLIGHT ?= $(R13_SPARES)
r13-picture: export PICTURE_HIGHLIGHT = $(R13_PICTURE_HIGHLIGHT)

# The integration notes include the map of the release's final layout.
.PHONY: r13-spare-map-renew
r13-spare-map-renew: r13-spare-map
	cp $(R13_SPARE_MAP) doc/spare_map.rst
