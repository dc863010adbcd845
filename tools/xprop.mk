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
# simulated with RVT names. Timing checks are off because the cells carry no delays. The bench is told how many
# flip-flops the netlist holds and which registers the RTL resets. A run leaves its log and the simulator's exit
# code in the work folder.
XPROP_FLOPS = '^\s*(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R\s'

# netlist, work folder, plusargs
define xprop_run
@mkdir -p $(2)
@test -s $(RESET_REGISTERS) || { echo "no reset register list '$(RESET_REGISTERS)'"; exit 1; }
sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(1) > $(2)/netlist.v
$(SIM_EXE) sim --top xprop_tb --timescale 1ns/1ps -nospecify --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) \
    $(2)/netlist.v $(XPROP_MODELS) $(XPROP_BENCH) +registers=$$(grep -cE $(XPROP_FLOPS) $(2)/netlist.v) \
    +reset_registers=$(RESET_REGISTERS) $(3) > $(2)/xprop.log 2>&1; echo $$? > $(2)/exit_code
endef

define xprop_sim
$(call xprop_run,$(1),$(2),$(XPROP_ARGS))
@test "$$(cat $(2)/exit_code)" = 0 || { tail -25 $(2)/xprop.log; exit 1; }
grep -E '^XPROP PASS' $(2)/xprop.log
endef

# A run with one reset left out must exit non-zero and name unknown reset registers on that reset's clock.
# netlist, work folder, reset, clock
define xprop_skip
$(call xprop_run,$(1),$(2),+skip_reset=$(3))
@code=$$(cat $(2)/exit_code); \
if [ "$$code" != 0 ] && grep -q '^$(3) reset left high' $(2)/xprop.log \
        && grep -qE '^XPROP FAIL: [0-9]+ reset registers unknown on $(4) ' $(2)/xprop.log; then \
    echo "skip $(3): failed as expected, exit $$code"; grep '^XPROP FAIL' $(2)/xprop.log; \
else \
    echo "skip $(3): NOT CAUGHT, exit $$code, no unknown reset register on $(4)"; tail -25 $(2)/xprop.log; exit 1; \
fi
endef
