# EQUIVALENCE CHECK
EQUIV_DIR       ?= $(BUILD)/equiv
EQUIV_THREADS   ?= 4
EQUIV_WALL_S    ?= 1800
EQUIV_CLOCKS     = core_clk tx0_clk tx1_clk ref_clk
EQUIV_CUT_PORTS  = scan_out
EQUIV_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS       = $(foreach vt,$(SYNTH_VT),$(foreach family,INVBUF SIMPLE AO OA SEQ, \
                     $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*))) \
                   $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)

comma := ,
space := $() $()
equiv_list = $(subst '$(space)','$(comma)$(space)',$(patsubst %,'%',$(1)))

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real path of
# the work folder with the netlist, the reference and the hints below it. Only exit 0 passes.
define equiv_check
@rm -rf $(2)
@mkdir -p $(2)/inputs
DB_IN=$(1) NETLIST_OUT=$(2)/$(TOP).v NETLIST_CUT=$(2)/inputs/net.v CUT_PORTS='$(EQUIV_CUT_PORTS)' \
$(ROUTER_EXE) -no_init -no_splash -exit tools/equiv_netlist.tcl > $(2)/netlist.log 2>&1 || { cat $(2)/netlist.log; exit 1; }
$(SYNTH_EXE) ref --top $(TOP) -G NUM_LLID=$(NUM_LLID) $(addprefix --lib ,$(EQUIV_LIBS)) \
    $(addprefix --remove-port ,$(EQUIV_CUT_PORTS)) --findings $(2)/inputs/findings.txt -o $(2)/inputs/ref.v \
    $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
cp -r $(3) $(2)/inputs/stages
sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(call equiv_list,$(EQUIV_LIBS))|" -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))|" \
    -e "s|@HINTS@|inputs/stages|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    tools/equiv_job.yaml > $(2)/job.yaml
cd "$$(realpath $(2))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { grep -E 'Verdict|Found difference|diagnosis' run.log; tail -3 run.log; exit 1; }
grep -E 'Verdict' $(2)/run.log
endef
