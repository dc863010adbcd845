# FOUR-STATE RESET SIMULATION
XPROP_NETLIST ?= $(NETLIST)
XPROP_DIR     ?= $(BUILD)/xprop
XPROP_ARGS    ?=
XPROP_THREADS ?= 2
XPROP_BENCH    = tests/xprop/xprop_tb.sv
XPROP_MODELS   = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
                 $(sort $(wildcard tb/models/*.v))

# The kit models only the RVT cells. LVT and SLVT cells have the same function, so a copy of the netlist is
# simulated with RVT names. Timing checks are off because the cells carry no delays.
define xprop_sim
@mkdir -p $(2)
sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(1) > $(2)/netlist.v
$(SIM_EXE) sim --top xprop_tb --timescale 1ns/1ps -nospecify --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) \
    $(2)/netlist.v $(XPROP_MODELS) $(XPROP_BENCH) $(XPROP_ARGS) > $(2)/xprop.log 2>&1 || { tail -25 $(2)/xprop.log; exit 1; }
grep -E '^XPROP PASS' $(2)/xprop.log
endef
