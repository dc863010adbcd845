// Register file on core_clk with counters, table access and the MPCP time load.
module dss_regfile #(
  parameter int NUM_LLID = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        core_sees_ref_rst_n,
  input  logic        test_enable,         // test_mode | scan_en

  // AXI SLAVE
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        rsp_toggle,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // CONFIGURATION
  output logic        scheduler_enable,
  output logic        ch0_enable,
  output logic        ch1_enable,
  output logic [47:0] olt_mac,
  output logic [15:0] phy_offset,
  output logic [15:0] sync_time,
  output logic [31:0] ch0_rate,
  output logic [15:0] ch0_burst,
  output logic [31:0] ch1_rate,
  output logic [15:0] ch1_burst,

  // DECISION PIPELINE
  output logic        cfg_llid_valid,
  output logic [7:0]  cfg_llid_index,
  output logic [5:0]  cfg_llid_group,
  output logic [1:0]  cfg_llid_channels,
  input  logic        cfg_llid_ready,
  output logic [7:0]  qstat_llid,
  input  logic [10:0] qstat_depth,
  input  logic        decision_init_done,

  // SHAPER TABLES
  output logic        tbl_req_valid,
  output logic        tbl_req_write,
  output logic [1:0]  tbl_req_table,
  output logic [7:0]  tbl_req_index,
  output logic [63:0] tbl_req_wdata,
  input  logic        tbl_req_ready,
  input  logic        tbl_rsp_valid,
  input  logic [63:0] tbl_rsp_rdata,
  input  logic        shaper_init_done,

  // EVENTS
  input  logic        event_desc_accepted,
  input  logic        event_desc_dropped,
  input  logic        event_decision_allow,
  input  logic        event_decision_deny,
  input  logic        event_grant_accepted,
  input  logic        underrun0_toggle,    // tx0_clk
  input  logic        underrun1_toggle,    // tx1_clk

  // MPCP TIME
  output logic [31:0] time_load_value,
  output logic        time_load_toggle,
  input  logic [31:0] time_now,
  input  logic        time_valid
);

  localparam logic [31:0] BLOCK_ID     = 32'h4844_5353;
  localparam int          SWEEP_PERIOD = (NUM_LLID + 2) / 3;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_PARAMS        = 12'h004;
  localparam logic [11:0] ADDR_CTRL          = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_TIME_NOW      = 12'h010;
  localparam logic [11:0] ADDR_TIME_LOAD     = 12'h014;
  localparam logic [11:0] ADDR_PHY_OFFSET    = 12'h018;
  localparam logic [11:0] ADDR_SYNC_TIME     = 12'h01C;
  localparam logic [11:0] ADDR_OLT_MAC_LO    = 12'h020;
  localparam logic [11:0] ADDR_OLT_MAC_HI    = 12'h024;
  localparam logic [11:0] ADDR_CH0_RATE      = 12'h030;
  localparam logic [11:0] ADDR_CH0_BURST     = 12'h034;
  localparam logic [11:0] ADDR_CH1_RATE      = 12'h038;
  localparam logic [11:0] ADDR_CH1_BURST     = 12'h03C;
  localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h040;
  localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h044;
  localparam logic [11:0] ADDR_TABLE_CMD     = 12'h048;
  localparam logic [11:0] ADDR_CNT_DESC      = 12'h050;
  localparam logic [11:0] ADDR_CNT_ALLOW     = 12'h054;
  localparam logic [11:0] ADDR_CNT_DENY      = 12'h058;
  localparam logic [11:0] ADDR_CNT_GRANT     = 12'h05C;
  localparam logic [11:0] ADDR_CNT_DROP      = 12'h060;
  localparam logic [11:0] ADDR_CNT_UNDERRUN0 = 12'h06C;
  localparam logic [11:0] ADDR_CNT_UNDERRUN1 = 12'h070;
  localparam logic [11:0] ADDR_QSTAT_SEL     = 12'h064;
  localparam logic [11:0] ADDR_QSTAT_DEPTH   = 12'h068;

  logic [2:0]  ctrl_q;
  logic [31:0] time_load_q;
  logic [15:0] phy_offset_q;
  logic [15:0] sync_time_q;
  logic [47:0] olt_mac_q;
  logic [15:0] ch0_rate_q;
  logic [15:0] ch0_burst_q;
  logic [15:0] ch1_rate_q;
  logic [15:0] ch1_burst_q;
  logic [63:0] table_data_q;
  logic [7:0]  table_index_q;
  logic [1:0]  table_select_q;
  logic        table_write_q;
  logic        table_req_q;
  logic        table_rsp_wait_q;
  logic        cfg_llid_valid_q;
  logic [31:0] cnt_desc_q;
  logic [31:0] cnt_allow_q;
  logic [31:0] cnt_deny_q;
  logic [31:0] cnt_grant_q;
  logic [31:0] cnt_drop_q;
  logic [31:0] cnt_underrun0_q;
  logic [31:0] cnt_underrun1_q;
  logic        event_underrun0;
  logic        event_underrun1;
  logic [7:0]  qstat_sel_q;

  // REQUEST DECODE
  logic        access;
  logic        write_access;
  logic [11:0] word_addr;
  logic [31:0] read_value;
  logic        addr_hit;
  logic [31:0] byte_mask;
  logic        table_busy;

  assign access       = (req_toggle != rsp_toggle) & rst_n & axi_rst_n;
  assign write_access = access & req_write;
  assign word_addr    = {req_addr, 2'b00};
  assign byte_mask    = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
  assign table_busy   = table_req_q | table_rsp_wait_q | cfg_llid_valid_q;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [31:0] mask);
    return (old_value & ~mask) | (data & mask);
  endfunction

  always_comb begin
    addr_hit   = 1'b1;
    read_value = '0;
    case (word_addr)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_PARAMS:        read_value = {8'd0, 8'(SWEEP_PERIOD), 7'd0, 9'(NUM_LLID)};
      ADDR_CTRL:          read_value = {29'd0, ctrl_q};
      ADDR_STATUS:        read_value = {29'd0, time_valid, table_busy, decision_init_done & shaper_init_done};
      ADDR_TIME_NOW:      read_value = time_now;
      ADDR_TIME_LOAD:     read_value = time_load_q;
      ADDR_PHY_OFFSET:    read_value = {16'd0, phy_offset_q};
      ADDR_SYNC_TIME:     read_value = {16'd0, sync_time_q};
      ADDR_OLT_MAC_LO:    read_value = olt_mac_q[31:0];
      ADDR_OLT_MAC_HI:    read_value = {16'd0, olt_mac_q[47:32]};
      ADDR_CH0_RATE:      read_value = {16'd0, ch0_rate_q};
      ADDR_CH0_BURST:     read_value = {16'd0, ch0_burst_q};
      ADDR_CH1_RATE:      read_value = {16'd0, ch1_rate_q};
      ADDR_CH1_BURST:     read_value = {16'd0, ch1_burst_q};
      ADDR_TABLE_DATA_LO: read_value = table_data_q[31:0];
      ADDR_TABLE_DATA_HI: read_value = table_data_q[63:32];
      ADDR_TABLE_CMD:     read_value = {table_busy, 14'd0, table_write_q, 6'd0, table_select_q, table_index_q};
      ADDR_CNT_DESC:      read_value = cnt_desc_q;
      ADDR_CNT_ALLOW:     read_value = cnt_allow_q;
      ADDR_CNT_DENY:      read_value = cnt_deny_q;
      ADDR_CNT_GRANT:     read_value = cnt_grant_q;
      ADDR_CNT_DROP:      read_value = cnt_drop_q;
      ADDR_CNT_UNDERRUN0: read_value = cnt_underrun0_q;
      ADDR_CNT_UNDERRUN1: read_value = cnt_underrun1_q;
      ADDR_QSTAT_SEL:     read_value = {24'd0, qstat_sel_q};
      ADDR_QSTAT_DEPTH:   read_value = {21'd0, qstat_depth};
      default:            addr_hit = 1'b0;
    endcase
  end

  // CLOCK GATES
  // Registers that only an access, a table response or a reset can change, and the counters, are clocked only
  // then.
  logic access_clk;
  logic count_clk;
  logic access_clock_on;
  logic count_clock_on;

  assign access_clock_on = access | ~rst_n | ~core_sees_ref_rst_n | (table_rsp_wait_q & tbl_rsp_valid);
  assign count_clock_on = event_desc_accepted | event_decision_allow | event_decision_deny | event_grant_accepted
                          | event_desc_dropped | event_underrun0 | event_underrun1 | ~rst_n;

  dss_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_clock_on),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  dss_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_clock_on),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // RESPONSE
  // The response stays unchanged until the next request, which the slave issues only after taking this one,
  // so it is stable over both core cycles of an axi_clk cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n)
      rsp_toggle <= 1'b0;
    else if (access)
      rsp_toggle <= req_toggle;
  end

  always_ff @(posedge access_clk) begin
    if (access) begin
      rsp_error <= ~addr_hit;
      rsp_rdata <= req_write ? 32'd0 : read_value;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      ctrl_q       <= '0;
      time_load_q  <= '0;
      phy_offset_q <= '0;
      sync_time_q  <= '0;
      olt_mac_q    <= '0;
      ch0_rate_q   <= 16'h0400;
      ch0_burst_q  <= 16'h2000;
      ch1_rate_q   <= 16'h0400;
      ch1_burst_q  <= 16'h2000;
      qstat_sel_q  <= '0;
    end else if (write_access) begin
      case (word_addr)
        ADDR_CTRL:       ctrl_q            <= 3'(merge({29'd0, ctrl_q}, req_wdata, byte_mask));
        ADDR_TIME_LOAD:  time_load_q       <= merge(time_load_q, req_wdata, byte_mask);
        ADDR_PHY_OFFSET: phy_offset_q      <= 16'(merge({16'd0, phy_offset_q}, req_wdata, byte_mask));
        ADDR_SYNC_TIME:  sync_time_q       <= 16'(merge({16'd0, sync_time_q}, req_wdata, byte_mask));
        ADDR_OLT_MAC_LO: olt_mac_q[31:0]   <= merge(olt_mac_q[31:0], req_wdata, byte_mask);
        ADDR_OLT_MAC_HI: olt_mac_q[47:32]  <= 16'(merge({16'd0, olt_mac_q[47:32]}, req_wdata, byte_mask));
        ADDR_CH0_RATE:   ch0_rate_q        <= 16'(merge({16'd0, ch0_rate_q}, req_wdata, byte_mask));
        ADDR_CH0_BURST:  ch0_burst_q       <= 16'(merge({16'd0, ch0_burst_q}, req_wdata, byte_mask));
        ADDR_CH1_RATE:   ch1_rate_q        <= 16'(merge({16'd0, ch1_rate_q}, req_wdata, byte_mask));
        ADDR_CH1_BURST:  ch1_burst_q       <= 16'(merge({16'd0, ch1_burst_q}, req_wdata, byte_mask));
        ADDR_QSTAT_SEL:  qstat_sel_q       <= 8'(merge({24'd0, qstat_sel_q}, req_wdata, byte_mask));
        default:         ;
      endcase
    end
  end

  assign scheduler_enable = ctrl_q[0];
  assign ch0_enable       = ctrl_q[1];
  assign ch1_enable       = ctrl_q[2];
  assign olt_mac          = olt_mac_q;
  assign phy_offset       = phy_offset_q;
  assign sync_time        = sync_time_q;
  assign ch0_rate         = {16'd0, ch0_rate_q};
  assign ch0_burst        = ch0_burst_q;
  assign ch1_rate         = {16'd0, ch1_rate_q};
  assign ch1_burst        = ch1_burst_q;
  assign qstat_llid       = qstat_sel_q;

  // MPCP TIME LOAD
  // The load value and toggle follow the ref reset only. A core reset alone must not flip the toggle, or the
  // time unit would take it as a load.
  always_ff @(posedge access_clk) begin
    if (!core_sees_ref_rst_n) begin
      time_load_value  <= '0;
      time_load_toggle <= 1'b0;
    end else if (write_access && word_addr == ADDR_TIME_LOAD) begin
      time_load_value  <= merge(time_load_q, req_wdata, byte_mask);
      time_load_toggle <= ~time_load_toggle;
    end
  end

  // TABLE ACCESS
  logic        table_start;
  logic [1:0]  start_table;
  logic [7:0]  start_index;
  logic        start_write;
  logic        index_in_range;
  logic        start_shaper;
  logic        start_decision;

  assign table_start     = write_access & (word_addr == ADDR_TABLE_CMD) & ~table_busy;
  assign start_index     = req_wstrb[0] ? req_wdata[7:0] : table_index_q;
  assign start_table     = req_wstrb[1] ? req_wdata[9:8] : table_select_q;
  assign start_write     = req_wstrb[2] ? req_wdata[16]  : table_write_q;
  assign index_in_range  = (start_table == 2'd1) ? (start_index < 8'd64) : (9'(start_index) < 9'(NUM_LLID));

  // Table 2 is read only and table 3 does not exist. Such a command and an index out of range finish at once.
  assign start_shaper   = table_start & index_in_range & (start_table != 2'd3) & ~(start_write & start_table == 2'd2);
  assign start_decision = table_start & index_in_range & start_write & (start_table == 2'd0);

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      table_index_q  <= '0;
      table_select_q <= '0;
      table_write_q  <= 1'b0;
    end else if (table_start) begin
      table_index_q  <= start_index;
      table_select_q <= start_table;
      table_write_q  <= start_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_req_q      <= 1'b0;
      table_rsp_wait_q <= 1'b0;
      cfg_llid_valid_q <= 1'b0;
    end else begin
      if (start_shaper)
        table_req_q <= 1'b1;
      else if (tbl_req_ready)
        table_req_q <= 1'b0;

      if (start_shaper)
        table_rsp_wait_q <= 1'b1;
      else if (tbl_rsp_valid)
        table_rsp_wait_q <= 1'b0;

      if (start_decision)
        cfg_llid_valid_q <= 1'b1;
      else if (cfg_llid_ready)
        cfg_llid_valid_q <= 1'b0;
    end
  end

  // Software writes to the data registers are ignored while an access is busy, so the request data stays stable.
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      table_data_q <= '0;
    end else if (table_rsp_wait_q && tbl_rsp_valid && !table_write_q) begin
      table_data_q <= tbl_rsp_rdata;
    end else if (write_access && !table_busy) begin
      if (word_addr == ADDR_TABLE_DATA_LO)
        table_data_q[31:0] <= merge(table_data_q[31:0], req_wdata, byte_mask);
      if (word_addr == ADDR_TABLE_DATA_HI)
        table_data_q[63:32] <= merge(table_data_q[63:32], req_wdata, byte_mask);
    end
  end

  assign tbl_req_valid     = table_req_q;
  assign tbl_req_write     = table_write_q;
  assign tbl_req_table     = table_select_q;
  assign tbl_req_index     = table_index_q;
  assign tbl_req_wdata     = table_data_q;
  assign cfg_llid_valid    = cfg_llid_valid_q;
  assign cfg_llid_index    = table_index_q;
  assign cfg_llid_group    = table_data_q[61:56];
  assign cfg_llid_channels = table_data_q[63:62];

  // UNDERRUN EVENTS
  dss_event_sync u_underrun0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .toggle      (underrun0_toggle),
    .event_pulse (event_underrun0)
  );

  dss_event_sync u_underrun1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .toggle      (underrun1_toggle),
    .event_pulse (event_underrun1)
  );

  // COUNTERS
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      cnt_desc_q  <= '0;
      cnt_allow_q <= '0;
      cnt_deny_q  <= '0;
      cnt_grant_q <= '0;
      cnt_drop_q  <= '0;
      cnt_underrun0_q <= '0;
      cnt_underrun1_q <= '0;
    end else begin
      cnt_desc_q  <= cnt_desc_q  + 32'(event_desc_accepted);
      cnt_allow_q <= cnt_allow_q + 32'(event_decision_allow);
      cnt_deny_q  <= cnt_deny_q  + 32'(event_decision_deny);
      cnt_grant_q <= cnt_grant_q + 32'(event_grant_accepted);
      cnt_drop_q  <= cnt_drop_q  + 32'(event_desc_dropped);
      if (event_underrun0) begin
        cnt_underrun0_q <= cnt_underrun0_q + 32'd1;
      end
      if (event_underrun1) begin
        cnt_underrun1_q <= cnt_underrun1_q + 32'd1;
      end
    end
  end

endmodule
