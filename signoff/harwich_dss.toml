include = "signoff/harwich_dss.limits.toml"
design = "design.json"
patience = 2

[vars]
build = "build"

[files]
synth = "$build/synth/harwich_dss.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties the scan outputs low"

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["fetch_req_address[0]", "fetch_req_address[1]", "fetch_req_address[2]", "fetch_req_address[3]"]
reason = "reads start on a 16-byte beat, so the low four address bits are always zero (interface note, packet buffer read port)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]"]
reason = "registers are whole words, so the AXI address bits 1:0 are ignored; descriptor bits 3:0 of the pointer, 47:43 and 55:50 are ignored by the interface note's descriptor word"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo0.publish_gray_q", "u_fifo0.rd_gray_q", "u_fifo1.publish_gray_q", "u_fifo1.rd_gray_q",
        "u_grant0.request_q", "u_grant0.acknowledge_q", "u_grant1.request_q", "u_grant1.acknowledge_q",
        "u_regfile.ctrl_q", "u_regfile.time_load_toggle", "u_time.gray_q", "u_time.ready_q"]
reason = "Gray-coded FIFO pointers and MPCP time, four-phase grant hand-over, the time load toggle and the channel enables, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan0.underrun_toggle_q", "u_chan1.underrun_toggle_q"]
to = ["u_regfile.u_underrun0.u_sync.stage1_q", "u_regfile.u_underrun1.u_sync.stage1_q"]
reason = "each channel's underrun toggle, one flip per cut frame and at least a frame apart, into a two-flop synchronizer on core_clk; a flip is counted once, and not during a core reset or the 15 cycles after it (interface note, Packet buffer read port)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_rst_core.stage1_q", "u_clock_reset.u_rst_core.stage2_q",
      "u_clock_reset.u_rst_core.g_port_copy.stage2_copy_q",
      "u_clock_reset.u_rst_core_axi.stage1_q", "u_clock_reset.u_rst_core_axi.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion, released by its synchronizers on core_clk and on axi_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_reset.u_rst_axi.stage1_q", "u_clock_reset.u_rst_axi.stage2_q",
      "u_clock_reset.u_rst_axi_core.stage1_q", "u_clock_reset.u_rst_axi_core.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion, released on axi_clk and, for the divider, on core_clk"

[[crossing]]
scheme = "reset"
from = ["tx0_rst_n"]
to = ["u_clock_reset.u_rst_tx0.stage1_q", "u_clock_reset.u_rst_tx0.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion, released on tx0_clk"

[[crossing]]
scheme = "reset"
from = ["tx1_rst_n"]
to = ["u_clock_reset.u_rst_tx1.stage1_q", "u_clock_reset.u_rst_tx1.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion, released on tx1_clk"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_clock_reset.u_rst_ref.stage1_q", "u_clock_reset.u_rst_ref.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion, released on ref_clk"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_rst_core.stage2_q", "u_clock_reset.u_rst_ref.stage2_q",
        "u_clock_reset.u_rst_tx0.stage2_q", "u_clock_reset.u_rst_tx1.stage2_q"]
modes = ["func"]
reason = "each side of a crossing sees the other side's synchronized reset through a two-flop synchronizer and flushes its half"

[[crossing]]
scheme = "other"
from = ["axi_rst_n", "core_rst_n", "ref_rst_n", "tx0_rst_n", "tx1_rst_n"]
modes = ["shift"]
reason = "in test mode each reset port bypasses its synchronizer and drives the resets of every domain directly; the tester changes a reset port only while the clocks are stopped"

[[crossing]]
scheme = "qualified"
from = ["u_time.base_q"]
to = ["u_time_rx0.base_q", "u_time_rx1.base_q", "u_time_rx_core.base_q"]
reason = "the time base is held data, taken only once the synchronized time_ready is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.time_load_value"]
to = ["u_time.load_value_q"]
reason = "the load value is held while its toggle crosses, and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_grant0.held_data_q", "u_grant1.held_data_q"]
to = ["u_grant0.grant_data_q", "u_grant1.grant_data_q"]
reason = "the grant word is held while the request crosses, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.sync_time_q", "u_regfile.phy_offset_q", "u_regfile.olt_mac_q"]
to = ["u_chan0.sync_time_q", "u_chan0.phy_offset_q", "u_chan0.olt_mac_q",
      "u_chan1.sync_time_q", "u_chan1.phy_offset_q", "u_chan1.olt_mac_q"]
reason = "quasi-static settings, copied by a channel only while its synchronized enable is low and it is idle"

# CLOCK GATE BENCH
# The main bench with a probe on every clock gate. The probes reach inside the design, so they stand in a bench of
# their own, and the idle run judges the gates only here.
[[extra_bench]]
top = "harwich_dss_gate_tb"
files = ["tb/tb_pkg.sv", "tb/tb_clock_reset.sv", "tb/tb_desc_source.sv", "tb/tb_packet_buffer.sv", "tb/tb_grant_source.sv",
         "tb/tb_axi_master.sv", "tb/tb_channel_monitor.sv", "tb/tb_mpcp_time.sv", "tb/tb_gate_checker.sv", "tb/tb_reset_timing.sv",
         "tb/tb_scoreboard.sv", "tb/harwich_dss_tb.sv", "tb/harwich_dss_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle"]

# HAND-OFF VIEWS
# make views-renew copies them from the views just built.
[[rebuilt]]
committed = "views/harwich_dss.lef"
built = "$build/views/harwich_dss.lef"

[[rebuilt]]
committed = "views/harwich_dss_*.lib"
built = "$build/views/harwich_dss_*.lib"
