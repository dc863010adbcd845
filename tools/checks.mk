# NETLIST OF A LAYOUT STAGE
define layout_netlist
@test -f $(RESULTS)/$(1).odb || { echo "no layout database '$(RESULTS)/$(1).odb'"; exit 1; }
@mkdir -p $(dir $(2))
DB_IN=$(RESULTS)/$(1).odb NETLIST_OUT=$(2) $(ROUTER_EXE) -no_init -no_splash -exit scripts/write_netlist.tcl \
    > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

# GATE-LEVEL SIMULATION
CHECK_SIM_THREADS ?= 2
GATE_MODEL_DIR     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS        = $(addprefix $(GATE_MODEL_DIR)/, asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                       asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                       asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
                     $(sort $(wildcard tb/models/*.v))
SIM_GATES          = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --threads $(CHECK_SIM_THREADS) \
                       --build-threads $(CHECK_SIM_THREADS)

# The kit models only the RVT cells, so LVT and SLVT cells take their RVT names in a copy of the netlist.
define gate_netlist
@mkdir -p $(2)
sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(1) > $(2)/netlist.v
endef

# SCAN SHIFT SIMULATION
# netlist, chain file, work folder
define scan_sim
@test -s $(2) || { echo "no scan chain file '$(2)'"; exit 1; }
$(call gate_netlist,$(1),$(3))
python3 scripts/scan_chains.py --netlist $(3)/netlist.v --chains $(2) --plusargs $(3)/chains.f > $(3)/chains.txt \
    || { cat $(3)/chains.txt; exit 1; }
cat $(3)/chains.txt
$(SIM_GATES) --top scan_shift_tb $(3)/netlist.v $(GATE_MODELS) tests/scan/scan_shift_tb.sv \
    -f $(3)/chains.f > $(3)/scan_sim.log 2>&1 || { grep -E '^chain|SCAN' $(3)/scan_sim.log || tail -20 $(3)/scan_sim.log; exit 1; }
grep -E '^chain' $(3)/scan_sim.log
grep -E '^SCAN PASS' $(3)/scan_sim.log
endef

# ACTIVITY OF A TESTBENCH RUN
# netlist folder, test, settle time and window in ns. The run ends when the window closes, and a failed bench check
# before then fails the run. ACTIVITY_ARGS gives the bench further plusargs, such as a grade's core period.
ACTIVITY_ARGS ?=

define activity_sim
@rm -f $(1)/$(2).vcd
$(SIM_GATES) --top power_tb $(1)/netlist.v $(GATE_MODELS) -f $(BENCH_LIST) tests/power/power_tb.sv \
    +test=$(2) +activity_vcd=$(1)/$(2).vcd +settle_ns=$(3) +window_ns=$(4) $(ACTIVITY_ARGS) > $(1)/$(2).log 2>&1 \
    || { tail -20 $(1)/$(2).log; exit 1; }
@! grep -E 'CHECK FAILED|BENCH FAIL' $(1)/$(2).log
grep -E '^POWER (MARK|WINDOW)' $(1)/$(2).log
@grep -q '^POWER WINDOW closes' $(1)/$(2).log
endef

# LAYOUT READS
# Scripts that read a saved stage run in the stock flow's run target with both corners' libraries, writing their
# logs under the work folder and leaving the layout's own folders alone.
check_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
            WORK_HOME=$(abspath $(1)) RESULTS_DIR=$(abspath $(RESULTS)) $(LAYOUT_TOOL_SETTINGS) run \
            RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# stage, report
define gray_skew
@test -f $(RESULTS)/$(1).odb || { echo "no layout database '$(RESULTS)/$(1).odb'"; exit 1; }
@mkdir -p $(dir $(2))
@rm -f $(2)
CHECK_STAGE=$(1) GRAY_SKEW_REPORT=$(abspath $(2)) $(call check_run,$(dir $(2)),scripts/gray_skew.tcl) \
    > $(2).log 2>&1 || { tail -25 $(2).log; exit 1; }
sed -n '/^Gray bus bit-to-bit/,$$p' $(2)
@grep -q '^gray_skew: all 7 buses' $(2).log
endef

# stage, folder with workload.vcd and idle.vcd
define idle_power
@test -f $(RESULTS)/$(1).odb || { echo "no layout database '$(RESULTS)/$(1).odb'"; exit 1; }
@rm -f $(2)/idle_power.txt
CHECK_STAGE=$(1) IDLE_POWER_REPORT=$(abspath $(2))/idle_power.txt POWER_SCOPE=power_tb/bench/dut \
ACTIVITY_READER=$(abspath tools/read_activity.tcl) \
POWER_WORKLOAD_VCD=$(abspath $(2))/workload.vcd POWER_IDLE_VCD=$(abspath $(2))/idle.vcd \
    $(call check_run,$(2),scripts/idle_power.tcl) > $(2)/idle_power.log 2>&1 || { tail -25 $(2)/idle_power.log; exit 1; }
cat $(2)/idle_power.txt
@grep -q '^idle_power: .*: PASS' $(2)/idle_power.txt
endef

# UNDERRUN CROSSING
# rtl folder, work folder, seeds. A seed passes only with its closing PASS line, so a bench that did not build or
# run fails too.
CROSSING_BENCH = tests/crossing/underrun_tb.sv

define underrun_crossing
@test -f $(1)/dss_event_sync.sv || { echo "no underrun crossing in '$(1)': dss_event_sync.sv is missing"; exit 1; }
@mkdir -p $(2)
@status=0; for seed in $(3); do \
    $(SIM_EXE) sim --top underrun_tb --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_SIM_THREADS) \
        --seed $$seed -GCLEAR_ON_TX_RESET=$(CROSSING_CLEAR_ON_TX_RESET) $(1)/dss_sync.sv $(1)/dss_event_sync.sv \
        $(CROSSING_BENCH) > $(2)/seed_$$seed.log 2>&1 || status=1; \
    grep -E '^UNDERRUN CROSSING' $(2)/seed_$$seed.log | head -24 | sed "s/^/seed $$seed: /"; \
    grep -q '^UNDERRUN CROSSING PASS' $(2)/seed_$$seed.log || status=1; \
done; test $$status = 0
endef
