// Downstream LLID scheduler and MPCP GATE inserter of one 50G EPON OLT port.
module harwich_dss #(
  parameter int NUM_LLID = 240
) (
  // SOUTH
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // WEST, DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // WEST, PACKET BUFFER READS
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [31:0]  fetch_req_address,
  output logic [7:0]   fetch_req_length,
  output logic         fetch_req_channel,
  input  logic         fetch_rsp_valid,
  output logic         fetch_rsp_ready,
  input  logic [127:0] fetch_rsp_data,
  input  logic         fetch_rsp_channel,

  // WEST, GRANTS
  input  logic         gate_req_valid,
  output logic         gate_req_ready,
  input  logic [63:0]  gate_req_data,

  // EAST, CHANNELS
  input  logic         tx0_clk,
  input  logic         tx0_rst_n,
  output logic [63:0]  ch0_txd,
  output logic [7:0]   ch0_txc,
  input  logic         tx1_clk,
  input  logic         tx1_rst_n,
  output logic [63:0]  ch1_txd,
  output logic [7:0]   ch1_txc,

  // NORTH, AXI4-LITE
  output logic         axi_clk_out,
  input  logic         axi_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // CLOCKS AND RESETS
  logic axi_clk;
  logic queues_clk;
  logic shaper_clk;
  logic sched_clk;
  logic fetch_clk;
  logic core_rst_n_sync;
  logic core_rst_n_ports;
  logic axi_rst_n_sync;
  logic core_rst_n_axi;
  logic tx0_rst_n_sync;
  logic tx1_rst_n_sync;
  logic ref_rst_n_sync;
  logic core_sees_tx0_rst_n;
  logic core_sees_tx1_rst_n;
  logic core_sees_ref_rst_n;
  logic tx0_sees_core_rst_n;
  logic tx1_sees_core_rst_n;
  logic queues_busy;
  logic shaper_busy;
  logic sched_busy;
  logic fetch_busy;
  logic unit_gate_test;      // opens the clock gates inside the units in test mode and scan shift

  assign unit_gate_test = test_mode | scan_en;

  dss_clock_reset u_clock_reset (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .axi_rst_n           (axi_rst_n),
    .tx0_clk             (tx0_clk),
    .tx0_rst_n           (tx0_rst_n),
    .tx1_clk             (tx1_clk),
    .tx1_rst_n           (tx1_rst_n),
    .ref_clk             (ref_clk),
    .ref_rst_n           (ref_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .queues_busy         (queues_busy),
    .shaper_busy         (shaper_busy),
    .sched_busy          (sched_busy),
    .fetch_busy          (fetch_busy),
    .axi_clk             (axi_clk),
    .axi_clk_out         (axi_clk_out),
    .queues_clk          (queues_clk),
    .shaper_clk          (shaper_clk),
    .sched_clk           (sched_clk),
    .fetch_clk           (fetch_clk),
    .core_rst_n_sync     (core_rst_n_sync),
    .core_rst_n_ports    (core_rst_n_ports),
    .axi_rst_n_sync      (axi_rst_n_sync),
    .core_rst_n_axi      (core_rst_n_axi),
    .tx0_rst_n_sync      (tx0_rst_n_sync),
    .tx1_rst_n_sync      (tx1_rst_n_sync),
    .ref_rst_n_sync      (ref_rst_n_sync),
    .core_sees_tx0_rst_n (core_sees_tx0_rst_n),
    .core_sees_tx1_rst_n (core_sees_tx1_rst_n),
    .core_sees_ref_rst_n (core_sees_ref_rst_n),
    .tx0_sees_core_rst_n (tx0_sees_core_rst_n),
    .tx1_sees_core_rst_n (tx1_sees_core_rst_n)
  );

  // SCAN
  // The layout flow swaps the flops and stitches the chains; until then the outputs are tied low.
  assign scan_out = '0;

  // AXI SLAVE AND REGISTER FILE
  logic        reg_req_toggle;
  logic        reg_req_write;
  logic [11:2] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic [3:0]  reg_req_wstrb;
  logic        reg_rsp_toggle;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;

  dss_axi_slave u_axi (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n_sync),
    .core_rst_n     (core_rst_n_sync),
    .core_rst_n_axi (core_rst_n_axi),
    .test_enable    (unit_gate_test),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .awaddr     (axi_awaddr),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .bresp      (axi_bresp),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp),
    .req_toggle (reg_req_toggle),
    .req_write  (reg_req_write),
    .req_addr   (reg_req_addr),
    .req_wdata  (reg_req_wdata),
    .req_wstrb  (reg_req_wstrb),
    .rsp_toggle (reg_rsp_toggle),
    .rsp_rdata  (reg_rsp_rdata),
    .rsp_error  (reg_rsp_error)
  );

  logic        scheduler_enable;
  logic        ch0_enable;
  logic        ch1_enable;
  logic [47:0] olt_mac;
  logic [15:0] phy_offset;
  logic [15:0] sync_time;
  logic [31:0] ch0_rate;
  logic [15:0] ch0_burst;
  logic [31:0] ch1_rate;
  logic [15:0] ch1_burst;
  logic        cfg_llid_valid;
  logic [7:0]  cfg_llid_index;
  logic [5:0]  cfg_llid_group;
  logic [1:0]  cfg_llid_channels;
  logic        cfg_llid_ready;
  logic [7:0]  qstat_llid;
  logic [10:0] qstat_depth;
  logic        decision_init_done;
  logic        tbl_req_valid;
  logic        tbl_req_write;
  logic [1:0]  tbl_req_table;
  logic [7:0]  tbl_req_index;
  logic [63:0] tbl_req_wdata;
  logic        tbl_req_ready;
  logic        tbl_rsp_valid;
  logic [63:0] tbl_rsp_rdata;
  logic        shaper_init_done;
  logic        event_desc_accepted;
  logic        event_desc_dropped;
  logic        event_decision_allow;
  logic        event_decision_deny;
  logic        event_grant_accepted;
  logic [31:0] time_load_value;
  logic        time_load_toggle;
  logic [31:0] core_time_now;
  logic        core_time_valid;

  logic ch0_underrun_toggle;
  logic ch1_underrun_toggle;

  dss_regfile #(
    .NUM_LLID (NUM_LLID)
  ) u_regfile (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .axi_rst_n            (axi_rst_n_sync),
    .core_sees_ref_rst_n  (core_sees_ref_rst_n),
    .test_enable          (unit_gate_test),
    .req_toggle           (reg_req_toggle),
    .req_write            (reg_req_write),
    .req_addr             (reg_req_addr),
    .req_wdata            (reg_req_wdata),
    .req_wstrb            (reg_req_wstrb),
    .rsp_toggle           (reg_rsp_toggle),
    .rsp_rdata            (reg_rsp_rdata),
    .rsp_error            (reg_rsp_error),
    .scheduler_enable     (scheduler_enable),
    .ch0_enable           (ch0_enable),
    .ch1_enable           (ch1_enable),
    .olt_mac              (olt_mac),
    .phy_offset           (phy_offset),
    .sync_time            (sync_time),
    .ch0_rate             (ch0_rate),
    .ch0_burst            (ch0_burst),
    .ch1_rate             (ch1_rate),
    .ch1_burst            (ch1_burst),
    .cfg_llid_valid       (cfg_llid_valid),
    .cfg_llid_index       (cfg_llid_index),
    .cfg_llid_group       (cfg_llid_group),
    .cfg_llid_channels    (cfg_llid_channels),
    .cfg_llid_ready       (cfg_llid_ready),
    .qstat_llid           (qstat_llid),
    .qstat_depth          (qstat_depth),
    .decision_init_done   (decision_init_done),
    .tbl_req_valid        (tbl_req_valid),
    .tbl_req_write        (tbl_req_write),
    .tbl_req_table        (tbl_req_table),
    .tbl_req_index        (tbl_req_index),
    .tbl_req_wdata        (tbl_req_wdata),
    .tbl_req_ready        (tbl_req_ready),
    .tbl_rsp_valid        (tbl_rsp_valid),
    .tbl_rsp_rdata        (tbl_rsp_rdata),
    .shaper_init_done     (shaper_init_done),
    .event_desc_accepted  (event_desc_accepted),
    .event_desc_dropped   (event_desc_dropped),
    .event_decision_allow (event_decision_allow),
    .event_decision_deny  (event_decision_deny),
    .event_grant_accepted (event_grant_accepted),
    .underrun0_toggle     (ch0_underrun_toggle),
    .underrun1_toggle     (ch1_underrun_toggle),
    .time_load_value      (time_load_value),
    .time_load_toggle     (time_load_toggle),
    .time_now             (core_time_now),
    .time_valid           (core_time_valid)
  );

  // DECISION PIPELINE
  logic                decision_desc_ready;
  logic [NUM_LLID-1:0] hint_green;
  logic [NUM_LLID-1:0] hint_yellow;
  logic [1:0]          channel_open;
  logic                charge_valid;
  logic [7:0]          charge_llid;
  logic [5:0]          charge_group;
  logic                charge_channel;
  logic [10:0]         charge_length;
  logic                charge_done;
  logic                charge_allow;
  logic [1:0]          job_room;
  logic                job_valid;
  logic                job_channel;
  logic [7:0]          job_llid;
  logic [31:0]         job_pointer;
  logic [10:0]         job_length;
  logic [1:0]          channel_in_reset;

  dss_decision #(
    .NUM_LLID (NUM_LLID)
  ) u_decision (
    .queues_clk           (queues_clk),
    .sched_clk            (sched_clk),
    .core_rst_n_sync      (core_rst_n_sync),
    .shaper_init_done     (shaper_init_done),
    .desc_valid           (desc_valid),
    .desc_ready           (decision_desc_ready),
    .desc_data            (desc_data),
    .hint_green           (hint_green),
    .hint_yellow          (hint_yellow),
    .channel_open         (channel_open),
    .charge_valid         (charge_valid),
    .charge_llid          (charge_llid),
    .charge_group         (charge_group),
    .charge_channel       (charge_channel),
    .charge_length        (charge_length),
    .charge_done          (charge_done),
    .charge_allow         (charge_allow),
    .job_room             (job_room),
    .job_valid            (job_valid),
    .job_channel          (job_channel),
    .job_llid             (job_llid),
    .job_pointer          (job_pointer),
    .job_length           (job_length),
    .channel_in_reset     (channel_in_reset),
    .cfg_llid_valid       (cfg_llid_valid),
    .cfg_llid_index       (cfg_llid_index),
    .cfg_llid_group       (cfg_llid_group),
    .cfg_llid_channels    (cfg_llid_channels),
    .cfg_llid_ready       (cfg_llid_ready),
    .scheduler_enable     (scheduler_enable),
    .event_desc_accepted  (event_desc_accepted),
    .event_desc_dropped   (event_desc_dropped),
    .event_decision_allow (event_decision_allow),
    .event_decision_deny  (event_decision_deny),
    .init_done            (decision_init_done),
    .qstat_llid           (qstat_llid),
    .qstat_depth          (qstat_depth),
    .queues_busy          (queues_busy),
    .sched_busy           (sched_busy)
  );

  assign desc_ready = decision_desc_ready & core_rst_n_ports;

  // SHAPER
  dss_shaper #(
    .NUM_LLID (NUM_LLID)
  ) u_shaper (
    .shaper_clk      (shaper_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .test_enable     (unit_gate_test),
    .hint_green      (hint_green),
    .hint_yellow     (hint_yellow),
    .channel_open    (channel_open),
    .charge_valid    (charge_valid),
    .charge_llid     (charge_llid),
    .charge_group    (charge_group),
    .charge_channel  (charge_channel),
    .charge_length   (charge_length),
    .charge_done     (charge_done),
    .charge_allow    (charge_allow),
    .tbl_req_valid   (tbl_req_valid),
    .tbl_req_write   (tbl_req_write),
    .tbl_req_table   (tbl_req_table),
    .tbl_req_index   (tbl_req_index),
    .tbl_req_wdata   (tbl_req_wdata),
    .tbl_req_ready   (tbl_req_ready),
    .tbl_rsp_valid   (tbl_rsp_valid),
    .tbl_rsp_rdata   (tbl_rsp_rdata),
    .ch0_rate        (ch0_rate),
    .ch1_rate        (ch1_rate),
    .ch0_burst       (ch0_burst),
    .ch1_burst       (ch1_burst),
    .shaper_busy     (shaper_busy),
    .init_done       (shaper_init_done)
  );

  // FRAME FETCH
  logic             fetch_rsp_ready_unit;
  logic [1:0]       fifo_wr_en;
  logic [1:0][63:0] fifo_wr_data;
  logic [1:0]       fifo_wr_hold;
  logic [1:0][6:0]  fifo_wr_hold_ptr;
  logic [1:0][6:0]  fifo_wr_ptr;
  logic [1:0][6:0]  fifo_wr_read_ptr;
  logic [1:0]       fifo_wr_busy;

  dss_fetch u_fetch (
    .clk               (fetch_clk),
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_sync),
    .channel_rst_n     ({core_sees_tx1_rst_n, core_sees_tx0_rst_n}),
    .job_valid         (job_valid),
    .job_channel       (job_channel),
    .job_llid          (job_llid),
    .job_pointer       (job_pointer),
    .job_length        (job_length),
    .job_room          (job_room),
    .channel_in_reset  (channel_in_reset),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_address (fetch_req_address),
    .fetch_req_length  (fetch_req_length),
    .fetch_req_channel (fetch_req_channel),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_ready   (fetch_rsp_ready_unit),
    .fetch_rsp_data    (fetch_rsp_data),
    .fetch_rsp_channel (fetch_rsp_channel),
    .fifo_wr_en        (fifo_wr_en),
    .fifo_wr_data      (fifo_wr_data),
    .fifo_wr_hold      (fifo_wr_hold),
    .fifo_wr_hold_ptr  (fifo_wr_hold_ptr),
    .fifo_wr_ptr       (fifo_wr_ptr),
    .fifo_wr_read_ptr  (fifo_wr_read_ptr),
    .fifo_wr_busy      (fifo_wr_busy),
    .fetch_busy        (fetch_busy)
  );

  assign fetch_rsp_ready = fetch_rsp_ready_unit & core_rst_n_ports;

  // FRAME FIFOS
  logic        ch0_fifo_rd_en;
  logic [63:0] ch0_fifo_rd_data;
  logic [6:0]  ch0_fifo_words;
  logic        ch1_fifo_rd_en;
  logic [63:0] ch1_fifo_rd_data;
  logic [6:0]  ch1_fifo_words;

  dss_frame_fifo u_fifo0 (
    .wr_clk           (fetch_clk),
    .wr_rst_n         (core_rst_n_sync),
    .wr_sees_rd_rst_n (core_sees_tx0_rst_n),
    .wr_en            (fifo_wr_en[0]),
    .wr_data          (fifo_wr_data[0]),
    .wr_hold          (fifo_wr_hold[0]),
    .wr_hold_ptr      (fifo_wr_hold_ptr[0]),
    .wr_ptr           (fifo_wr_ptr[0]),
    .wr_read_ptr      (fifo_wr_read_ptr[0]),
    .wr_busy          (fifo_wr_busy[0]),
    .rd_clk           (tx0_clk),
    .rd_rst_n         (tx0_rst_n_sync),
    .rd_sees_wr_rst_n (tx0_sees_core_rst_n),
    .fifo_rd_en       (ch0_fifo_rd_en),
    .fifo_rd_data     (ch0_fifo_rd_data),
    .fifo_words       (ch0_fifo_words)
  );

  dss_frame_fifo u_fifo1 (
    .wr_clk           (fetch_clk),
    .wr_rst_n         (core_rst_n_sync),
    .wr_sees_rd_rst_n (core_sees_tx1_rst_n),
    .wr_en            (fifo_wr_en[1]),
    .wr_data          (fifo_wr_data[1]),
    .wr_hold          (fifo_wr_hold[1]),
    .wr_hold_ptr      (fifo_wr_hold_ptr[1]),
    .wr_ptr           (fifo_wr_ptr[1]),
    .wr_read_ptr      (fifo_wr_read_ptr[1]),
    .wr_busy          (fifo_wr_busy[1]),
    .rd_clk           (tx1_clk),
    .rd_rst_n         (tx1_rst_n_sync),
    .rd_sees_wr_rst_n (tx1_sees_core_rst_n),
    .fifo_rd_en       (ch1_fifo_rd_en),
    .fifo_rd_data     (ch1_fifo_rd_data),
    .fifo_words       (ch1_fifo_words)
  );

  // GATE QUEUE AND HAND-OVER
  logic        gate_req_ready_unit;
  logic [1:0]  grant_load;
  logic [63:0] grant_load_data;
  logic [1:0]  grant_load_ready;
  logic        ch0_grant_valid;
  logic [63:0] ch0_grant_data;
  logic        ch0_grant_take;
  logic        ch1_grant_valid;
  logic [63:0] ch1_grant_data;
  logic        ch1_grant_take;

  dss_gate_queue u_gate_queue (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .gate_req_valid       (gate_req_valid),
    .gate_req_ready       (gate_req_ready_unit),
    .gate_req_data        (gate_req_data),
    .event_grant_accepted (event_grant_accepted),
    .grant_load           (grant_load),
    .grant_load_data      (grant_load_data),
    .grant_load_ready     (grant_load_ready)
  );

  assign gate_req_ready = gate_req_ready_unit & core_rst_n_ports;

  dss_grant_xfer u_grant0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_sync),
    .core_sees_tx_rst_n (core_sees_tx0_rst_n),
    .test_enable        (unit_gate_test),
    .load               (grant_load[0]),
    .load_data          (grant_load_data),
    .load_ready         (grant_load_ready[0]),
    .tx_clk             (tx0_clk),
    .tx_rst_n           (tx0_rst_n_sync),
    .tx_sees_core_rst_n (tx0_sees_core_rst_n),
    .grant_valid        (ch0_grant_valid),
    .grant_data         (ch0_grant_data),
    .grant_take         (ch0_grant_take)
  );

  dss_grant_xfer u_grant1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_sync),
    .core_sees_tx_rst_n (core_sees_tx1_rst_n),
    .test_enable        (unit_gate_test),
    .load               (grant_load[1]),
    .load_data          (grant_load_data),
    .load_ready         (grant_load_ready[1]),
    .tx_clk             (tx1_clk),
    .tx_rst_n           (tx1_rst_n_sync),
    .tx_sees_core_rst_n (tx1_sees_core_rst_n),
    .grant_valid        (ch1_grant_valid),
    .grant_data         (ch1_grant_data),
    .grant_take         (ch1_grant_take)
  );

  // MPCP TIME
  logic [31:0] time_gray;
  logic [31:0] time_base;
  logic        time_ready;
  logic [31:0] ch0_time_now;
  logic        ch0_time_valid;
  logic [31:0] ch1_time_now;
  logic        ch1_time_valid;

  dss_mpcp_time u_time (
    .clk         (ref_clk),
    .rst_n       (ref_rst_n_sync),
    .load_toggle (time_load_toggle),
    .load_value  (time_load_value),
    .time_gray   (time_gray),
    .time_base   (time_base),
    .time_ready  (time_ready)
  );

  dss_time_rx u_time_rx0 (
    .clk         (tx0_clk),
    .rst_n       (tx0_rst_n_sync),
    .test_enable (unit_gate_test),
    .time_gray   (time_gray),
    .time_base   (time_base),
    .time_ready  (time_ready),
    .time_now    (ch0_time_now),
    .time_valid  (ch0_time_valid)
  );

  dss_time_rx u_time_rx1 (
    .clk         (tx1_clk),
    .rst_n       (tx1_rst_n_sync),
    .test_enable (unit_gate_test),
    .time_gray   (time_gray),
    .time_base   (time_base),
    .time_ready  (time_ready),
    .time_now    (ch1_time_now),
    .time_valid  (ch1_time_valid)
  );

  dss_time_rx #(
    .REGISTER_COUNT (1'b1)
  ) u_time_rx_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_enable (unit_gate_test),
    .time_gray   (time_gray),
    .time_base   (time_base),
    .time_ready  (time_ready),
    .time_now    (core_time_now),
    .time_valid  (core_time_valid)
  );

  // CHANNELS
  dss_channel_tx u_chan0 (
    .clk          (tx0_clk),
    .rst_n        (tx0_rst_n_sync),
    .core_rst_n   (tx0_sees_core_rst_n),
    .test_enable  (unit_gate_test),
    .enable       (ch0_enable),
    .olt_mac      (olt_mac),
    .phy_offset   (phy_offset),
    .sync_time    (sync_time),
    .fifo_rd_en   (ch0_fifo_rd_en),
    .fifo_rd_data (ch0_fifo_rd_data),
    .fifo_words   (ch0_fifo_words),
    .grant_valid  (ch0_grant_valid),
    .grant_data   (ch0_grant_data),
    .grant_take   (ch0_grant_take),
    .time_now     (ch0_time_now),
    .time_valid   (ch0_time_valid),
    .txd          (ch0_txd),
    .txc          (ch0_txc),
    .underrun_toggle (ch0_underrun_toggle)
  );

  dss_channel_tx u_chan1 (
    .clk          (tx1_clk),
    .rst_n        (tx1_rst_n_sync),
    .core_rst_n   (tx1_sees_core_rst_n),
    .test_enable  (unit_gate_test),
    .enable       (ch1_enable),
    .olt_mac      (olt_mac),
    .phy_offset   (phy_offset),
    .sync_time    (sync_time),
    .fifo_rd_en   (ch1_fifo_rd_en),
    .fifo_rd_data (ch1_fifo_rd_data),
    .fifo_words   (ch1_fifo_words),
    .grant_valid  (ch1_grant_valid),
    .grant_data   (ch1_grant_data),
    .grant_take   (ch1_grant_take),
    .time_now     (ch1_time_now),
    .time_valid   (ch1_time_valid),
    .txd          (ch1_txd),
    .txc          (ch1_txc),
    .underrun_toggle (ch1_underrun_toggle)
  );

endmodule
