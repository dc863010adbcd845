{
 "top": "harwich_dss",
 "files": [
  "rtl/dss_axi_slave.sv",
  "rtl/dss_channel_tx.sv",
  "rtl/dss_clock_gate.sv",
  "rtl/dss_clock_reset.sv",
  "rtl/dss_decision.sv",
  "rtl/dss_decision_ctrl.sv",
  "rtl/dss_event_sync.sv",
  "rtl/dss_fetch.sv",
  "rtl/dss_frame_fifo.sv",
  "rtl/dss_free_list.sv",
  "rtl/dss_gate_queue.sv",
  "rtl/dss_grant_xfer.sv",
  "rtl/dss_llid_state.sv",
  "rtl/dss_mpcp_time.sv",
  "rtl/dss_queue_mgr.sv",
  "rtl/dss_regfile.sv",
  "rtl/dss_reset_sync.sv",
  "rtl/dss_rf_128x64.sv",
  "rtl/dss_rf_64x64.sv",
  "rtl/dss_rf_64x64_2clk.sv",
  "rtl/dss_rr_pick16.sv",
  "rtl/dss_sched_pick.sv",
  "rtl/dss_shaper.sv",
  "rtl/dss_shaper_channel.sv",
  "rtl/dss_shaper_group_pipe.sv",
  "rtl/dss_shaper_llid_pipe.sv",
  "rtl/dss_shaper_sweep.sv",
  "rtl/dss_shaper_update.sv",
  "rtl/dss_sram_256x64.sv",
  "rtl/dss_sync.sv",
  "rtl/dss_test_mux.sv",
  "rtl/dss_time_rx.sv",
  "rtl/harwich_dss.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "tx0_clk",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "tx1_clk",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "ref_clk",
   "period_ns": 6.4,
   "target_ns": 6.4
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ref_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "harwich_dss_tb",
  "files": [
   "tb/tb_pkg.sv",
   "tb/tb_clock_reset.sv",
   "tb/tb_desc_source.sv",
   "tb/tb_packet_buffer.sv",
   "tb/tb_grant_source.sv",
   "tb/tb_axi_master.sv",
   "tb/tb_channel_monitor.sv",
   "tb/tb_mpcp_time.sv",
   "tb/tb_gate_checker.sv",
   "tb/tb_scoreboard.sv",
   "tb/tb_reset_timing.sv",
   "tb/harwich_dss_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=reset_core",
   "+test=reset_tx",
   "+test=reset_ref_axi",
   "+test=order,class_order,round_robin",
   "+test=shaping",
   "+test=capacity",
   "+test=gate,start_crc,gate_queue",
   "+test=latency,zero_latency,shared_ready,shared_ready_deadline",
   "+test=ready_reset",
   "+test=regs,config_hold"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/harwich_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_decision_cycles",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}