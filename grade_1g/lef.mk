# ABSTRACT AGAINST RELEASE 1.1
# The grade is drop-in for release 1.1, so its abstract must have release 1.1's size, pins, pin shapes and M9
# supply straps. Obstructions come from the grade's own layout and are listed, not judged.
G1G_LEF           ?= $(G1G_BUILD)/views/$(TOP).lef
G1G_LEF_REFERENCE := eco/views/$(TOP).lef
G1G_LEF_CHECKS    := $(G1G_BUILD)/checks/lef_compare
G1G_LEF_BAD       := $(G1G_LEF_CHECKS)/bad
LEF_COMPARE        = python3 scripts/lef_compare.py --reference $(G1G_LEF_REFERENCE) --macro $(TOP)

.PHONY: g1g-lef-compare g1g-lef-compare-bad

# The grade's abstract against release 1.1's
g1g-lef-compare:
	@mkdir -p $(G1G_LEF_CHECKS)
	$(LEF_COMPARE) --candidate $(G1G_LEF) --out $(G1G_LEF_CHECKS)/lef_compare.txt

# Bad copies of release 1.1's abstract, each named with the pin that its comparison must fail on: a signal pin one
# M5 track east, a pin shape on M5 instead of M4, a VDD strap 80 nm narrower and a pin removed. A copy whose M3
# obstruction stops short of the east edge must pass, with the change listed.
G1G_LEF_BAD_CASES := moved:axi_araddr[0] layer:desc_data[0] strap:VDD removed:scan_out[0]

g1g-lef-compare-bad:
	@mkdir -p $(G1G_LEF_BAD)
	awk '$$1 == "PIN" { pin = $$2 } pin == "axi_araddr[0]" && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048 } 1' \
	    $(G1G_LEF_REFERENCE) > $(G1G_LEF_BAD)/moved.lef
	awk '$$1 == "PIN" { pin = $$2 } pin == "desc_data[0]" && $$1 == "LAYER" { $$2 = "M5" } 1' \
	    $(G1G_LEF_REFERENCE) > $(G1G_LEF_BAD)/layer.lef
	awk '$$1 == "PIN" { pin = $$2 } pin == "VDD" && $$1 == "RECT" && !narrowed++ { $$4 -= 0.08 } 1' \
	    $(G1G_LEF_REFERENCE) > $(G1G_LEF_BAD)/strap.lef
	awk '$$1 == "PIN" { pin = $$2 } pin != "scan_out[0]" { print } $$1 == "END" && $$2 == pin { pin = "" }' \
	    $(G1G_LEF_REFERENCE) > $(G1G_LEF_BAD)/removed.lef
	awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" { layer = $$2 } obs && layer == "M3" && $$1 == "RECT" { $$4 = 196 } 1' \
	    $(G1G_LEF_REFERENCE) > $(G1G_LEF_BAD)/obstruction.lef
	@status=0; for case in $(G1G_LEF_BAD_CASES); do \
	    name=$${case%%:*}; pin=$${case#*:}; \
	    $(LEF_COMPARE) --candidate $(G1G_LEF_BAD)/$$name.lef --out $(G1G_LEF_BAD)/$$name.txt > $(G1G_LEF_BAD)/$$name.log; \
	    result=$$?; others=$$(grep '^lef_compare: pin ' $(G1G_LEF_BAD)/$$name.log | grep -cvF "pin $$pin "); \
	    if [ $$result = 1 ] && grep -qF "lef_compare: pin $$pin " $(G1G_LEF_BAD)/$$name.log && [ $$others = 0 ]; then \
	        echo "g1g-lef-compare-bad: $$name fails on $$pin as it must"; \
	    else echo "g1g-lef-compare-bad: $$name must fail on $$pin alone, it exits $$result with $$others lines on other pins"; status=1; fi; \
	    grep '^lef_compare: pin ' $(G1G_LEF_BAD)/$$name.log; tail -1 $(G1G_LEF_BAD)/$$name.log; \
	done; \
	$(LEF_COMPARE) --candidate $(G1G_LEF_BAD)/obstruction.lef > $(G1G_LEF_BAD)/obstruction.log; result=$$?; \
	if [ $$result = 0 ] && grep -q '^lef_compare: obstruction M3 shape only in candidate' $(G1G_LEF_BAD)/obstruction.log; then \
	    echo "g1g-lef-compare-bad: obstruction passes with the M3 change listed"; \
	else echo "g1g-lef-compare-bad: obstruction: exit $$result or the M3 change not listed"; status=1; fi; \
	grep '^lef_compare: obstruction M3' $(G1G_LEF_BAD)/obstruction.log; \
	test $$status = 0
