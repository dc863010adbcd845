# FUNCTIONAL ECO: equivalence of the placed patch with the resynthesized netlist
# The reference is the 1.1 synthesized netlist itself, read by synthesis as a reference without its scan outputs; the
# check runs like the base one (tools/equiv.mk), with the 1.1 stages as hints.
# placed database, work folder, synthesized netlist, stages
define eco_equiv_check
@rm -rf $(2)
@mkdir -p $(2)/inputs
DB_IN=$(1) NETLIST_OUT=$(2)/$(TOP).v NETLIST_CUT=$(2)/inputs/net.v CUT_PORTS='$(EQUIV_CUT_PORTS)' \
$(ROUTER_EXE) -no_init -no_splash -exit tools/equiv_netlist.tcl > $(2)/netlist.log 2>&1 || { cat $(2)/netlist.log; exit 1; }
$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_CUT_PORTS)) \
    --findings $(2)/inputs/findings.txt -o $(2)/inputs/ref.v $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
cp -r $(4) $(2)/inputs/stages
sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(call equiv_list,$(EQUIV_LIBS))|" -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))|" \
    -e "s|@HINTS@|inputs/stages|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    tools/equiv_job.yaml > $(2)/job.yaml
cd "$$(realpath $(2))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { grep -E 'Verdict|Found difference|diagnosis' run.log; tail -3 run.log; exit 1; }
grep -E 'Verdict' $(2)/run.log
endef
