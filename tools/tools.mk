# COMMANDS
SYNTH_EXE  ?= gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck

# SYNTHESIS
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  ?= 8
SYNTH_VT       ?= LVT RVT SLVT
# gatesyn may take the kit's weak cells (*xp*), which the platform's list bars for the whole flow: they are the
# smallest cells of the kit, and release 1.4's netlist filled the locked outline to 56.9% without them against the
# planned 54% +- 2 (12,186.0 against 13,284.4 um2 with macros, 52.5% by the floorplan check, run A5; layout N9 routes
# them with no violation). The flow's repairs keep the stock list.
SYNTH_DONT_USE ?= *x1p*_ASAP7*
SYNTH_SETTINGS  = SYNTH_VT=$(SYNTH_VT) SYNTH_DONT_USE=$(SYNTH_DONT_USE)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)/reports
	SYNTH_TOP=$(TOP) NUM_LLID=$(NUM_LLID) SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC=$(SYNTH_CONSTRAINTS) \
	SYNTH_VT='$(SYNTH_VT)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.new $@
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# LAYOUT
# The stock flow runs on laypnr, which reads OpenROAD's commands. Its databases are written as DEF for OpenROAD
# and sign-off, which can't read them.
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. 60 ps leaves 20 ps of the 80 ps limit
# for routing.
# In the post-route ECO, laypnr's hold repair also pads endpoints that meet the margin unless -hold_missed_only is
# given, which took 1,203 buffers on the routed layout against 45. Once routed, its new wires left five endpoints up
# to 0.8 ps under the margin, so it aims 2 ps past it.
LAYOUT_TOOL_SETTINGS = OPENROAD_EXE=$(ROUTER_EXE) CTS_TREE_ARGS='-max_skew 60' \
                       ECO_HOLD_ARGS='-hold_missed_only -hold_beyond 2'
write_def = DB_IN=$(1) DEF_OUT=$(2) $(ROUTER_EXE) -no_init -no_splash -exit flow/write_def.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }

# Both modes' constraints are read into the synthesized design, and a name that matches nothing stops the run.
read_constraints = CONSTRAINTS_DB=$(1) CONSTRAINTS_SDC=$(2) $(ROUTER_EXE) -no_init -no_splash --no-guess -exit \
                   flow/read_constraints.tcl > $(1:.odb=)_$(notdir $(2)).log 2>&1 || { grep -E 'ERROR|run ends' $(1:.odb=)_$(notdir $(2)).log; exit 1; }

include tools/equiv.mk tools/xprop.mk tools/checks.mk tools/models.mk
